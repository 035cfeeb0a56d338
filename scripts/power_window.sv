`timescale 1ns / 1ps

module power_window;

  sector_logic_tb bench ();

  // the cell pins of the netlist, and nothing of the bench, from the start of the
  // window to its end, where the run stops
  initial begin
    real start_ns;
    real end_ns;
    string file;
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)
        || !$value$plusargs("window_vcd=%s", file))
      $fatal(1, "power window: +window_start_ns, +window_end_ns and +window_vcd are needed");
    if (end_ns <= start_ns)
      $fatal(1, "power window: it ends at %0.1f ns, before its start at %0.1f ns", end_ns, start_ns);
    #(start_ns * 1ns);
    $dumpfile(file);
    $dumpvars(2, bench.dut);
    #((end_ns - start_ns) * 1ns);
    $dumpflush;
    $display("power window: %0.1f ns to %0.1f ns in %s", start_ns, end_ns, file);
    $finish;
  end

endmodule
