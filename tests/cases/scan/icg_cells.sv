// Kit clock gates for simulation. Yosys makes no model of them from Liberty,
// because their function is a state table.

// The latch is open while CLK is low and holds ENA or SE, so a gate passes
// every pulse while scan_en is high.
module scan_icg (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

`define SCAN_ICG_CELL(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule

// Every drive and threshold voltage of the kit
`SCAN_ICG_CELL(ICGx1_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx1_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx1_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx2_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx2_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx2_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx3_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx3_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx3_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx4_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx4_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx4_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx5_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx5_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx5_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx8DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx8DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx8DC_ASAP7_75t_SL)
