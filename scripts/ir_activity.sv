// Row testbench with the activity of one time window written to a SAIF file
module ir_activity;

  timeunit 1ns;
  timeprecision 1ps;

  mesh_row_tb bench ();

  // Without +saif the bench runs to its own end and verdict. With it, the run stops at the end of
  // the window, which a first run has printed as the power figures.
  string saif_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
        $fatal(1, "+saif needs +from_ns and +to_ns");
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("activity window %0.3f to %0.3f ns written to %s", from_ns, to_ns, saif_file);
      $finish;
    end
  end

endmodule
