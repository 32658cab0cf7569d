// Four-state check: no control output of the row is unknown once reset has acted
`timescale 1ns/1ps
module mesh_row_xcheck_tb;
  import mesh_pkg::*;

  localparam int F = FLIT_BITS;

  logic mesh_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic [7:0] north_in_valid, north_in_vc, north_in_ready, north_out_valid, north_out_vc, north_out_ready;
  logic [7:0][F-1:0] north_in_flit, north_out_flit;
  logic [7:0][1:0] north_in_credit, north_out_credit;
  logic [7:0] south_in_valid, south_in_vc, south_in_ready, south_out_valid, south_out_vc, south_out_ready;
  logic [7:0][F-1:0] south_in_flit, south_out_flit;
  logic [7:0][1:0] south_in_credit, south_out_credit;
  logic [7:0] local_in_valid, local_in_vc, local_in_ready, local_out_valid, local_out_vc, local_out_ready;
  logic [7:0][F-1:0] local_in_flit, local_out_flit;
  logic [7:0][1:0] local_in_credit, local_out_credit;
  logic [7:0][7:0] local_discards;
  logic west_in_valid, west_in_vc, west_in_ready, west_out_valid, west_out_vc, west_out_ready;
  logic [F-1:0] west_in_flit, west_out_flit;
  logic [1:0] west_in_credit, west_out_credit;
  logic east_in_valid, east_in_vc, east_in_ready, east_out_valid, east_out_vc, east_out_ready;
  logic [F-1:0] east_in_flit, east_out_flit;
  logic [1:0] east_in_credit, east_out_credit;

  mesh_row dut (.*);

  always #0.4545 mesh_clk = ~mesh_clk;
  always #5 scan_clk = ~scan_clk;

  // Idle partners with unknown payloads
  initial begin
    north_in_valid = '0;
    north_in_vc = 'x;
    north_in_flit = 'x;
    north_out_credit = '0;
    north_out_ready = '1;
    south_in_valid = '0;
    south_in_vc = 'x;
    south_in_flit = 'x;
    south_out_credit = '0;
    south_out_ready = '1;
    local_in_valid = '0;
    local_in_vc = 'x;
    local_in_flit = 'x;
    local_out_credit = '0;
    local_out_ready = '1;
    west_in_valid = 1'b0;
    west_in_vc = 1'bx;
    west_in_flit = 'x;
    west_out_credit = '0;
    west_out_ready = 1'b1;
    east_in_valid = 1'b0;
    east_in_vc = 1'bx;
    east_in_flit = 'x;
    east_out_credit = '0;
    east_out_ready = 1'b1;
  end

  logic [255:0] control;
  assign control = {north_in_credit, north_in_ready, north_out_valid,
                    south_in_credit, south_in_ready, south_out_valid,
                    local_in_credit, local_in_ready, local_out_valid, local_discards,
                    west_in_credit, west_in_ready, west_out_valid,
                    east_in_credit, east_in_ready, east_out_valid,
                    scan_out};

  int unknown_cycles = 0;

  initial begin
    repeat (8) @(posedge mesh_clk);
    rst_n = 1'b1;
    repeat (40) @(posedge mesh_clk);

    // Sample well away from the edge
    repeat (64) begin
      @(negedge mesh_clk);
      if ($isunknown(control)) begin
        unknown_cycles++;
        $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end
endmodule
