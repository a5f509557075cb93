// Experiment trigger: pulses on trigger_in at a set mean rate, held off while busy.
`timescale 1ns / 1ps
module trigger_source (
  output logic trigger,
  input  logic busy
);

  import "DPI-C" function int tb_triggers_allowed();
  import "DPI-C" function void tb_trigger_fired(input int count);

  int  period_ns = 20000;
  int  width_ns = 100;
  bit  ignore_busy = 1'b0;
  int  fired = 0;
  int unsigned state = 32'h1234_5678;

  // Spacing between 0.5 and 1.5 times the mean period, from a fixed sequence
  function automatic int next_spacing();
    state = state * 1664525 + 1013904223;
    return period_ns / 2 + int'((longint'(state >> 8) * period_ns) >> 24);
  endfunction

  initial begin
    trigger = 1'b0;
    void'($value$plusargs("trigger_period_ns=%d", period_ns));
    void'($value$plusargs("trigger_width_ns=%d", width_ns));
    ignore_busy = $test$plusargs("trigger_ignore_busy");
    forever begin
      #(1000);
      if (fired < tb_triggers_allowed() && (ignore_busy || !busy)) begin
        trigger = 1'b1;
        #(width_ns);
        trigger = 1'b0;
        fired++;
        tb_trigger_fired(fired);
        #(next_spacing());
      end
    end
  end

endmodule
