`timescale 1ns/1ps

// Runs the bench unchanged and records the netlist's activity over one window of it.
module idle_ratio_harness;

  abaya_xch_tb bench ();

  real from_ns;
  real to_ns;
  string trace_file;
  logic gates_open = 1'b0;                      // read by every clock gate model

  // The window comes from an earlier run of the same build, which printed its bounds, so the
  // traced run stops at the window's end and never reaches the bench's closing checks.
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("trace_file=%s", trace_file))
        trace_file = "activity.vcd";
      #(from_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      gates_open = $test$plusargs("gates_open");
      #(to_ns - from_ns);
      $display("IDLE RATIO TRACE %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
