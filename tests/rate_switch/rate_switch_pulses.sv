`timescale 1ns/1fs

// Pulse-width monitor for one clock net, measured between successive edges.
module rate_switch_pulses #(
  parameter real LIMIT_NS = 0.470588,
  parameter real WIDE_NS  = 0.7
) (
  input wire clock,
  input wire enable
);

  realtime last_edge;
  logic    last_level;
  logic    started = 1'b0;
  real     width;

  real     min_high = 1.0e9;
  real     min_low  = 1.0e9;
  realtime min_high_at = 0;
  realtime min_low_at  = 0;
  int      high_count = 0;
  int      low_count = 0;
  int      wide_count = 0;
  int      short_count = 0;
  int      unknown_count = 0;

  task automatic report_short(input string kind, input real width_ns);
    short_count++;
    if (short_count <= 10) begin
      $display("ERROR at %0.4f ns: %m %s pulse of %0.4f ns, below %0.4f ns", $realtime, kind, width_ns, LIMIT_NS);
    end
  endtask

  // A change to X or Z restarts the measurement, so the pulse around it is not taken as valid.
  always @(clock) begin
    if (!enable) begin
      started = 1'b0;
    end else if (clock !== 1'b0 && clock !== 1'b1) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("ERROR at %0.4f ns: %m clock is %b", $realtime, clock);
      end
      started = 1'b0;
    end else begin
      if (started) begin
        width = $realtime - last_edge;

        // Two changes in one time step leave the level unchanged, which is a pulse of zero width.
        if (clock == last_level) begin
          report_short("zero-width", 0.0);
        end else if (clock == 1'b0) begin
          high_count++;
          if (width < min_high) begin
            min_high    = width;
            min_high_at = $realtime;
          end
          if (width < LIMIT_NS) begin
            report_short("high", width);
          end
        end else begin
          low_count++;
          if (width < min_low) begin
            min_low    = width;
            min_low_at = $realtime;
          end
          if (width < LIMIT_NS) begin
            report_short("low", width);
          end
        end

        if (width > WIDE_NS) begin
          wide_count++;
        end
      end
      started    = 1'b1;
      last_edge  = $realtime;
      last_level = clock;
    end
  end

endmodule
