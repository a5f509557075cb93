// Trigger acceptance, event numbering, time stamps, busy and the front-end message lines.
module trigger_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trigger_in,        // asynchronous, at least two clocks wide
  input  logic        run_enable,
  input  logic        busy_force,
  input  logic        reserve_busy,      // already synchronised
  input  logic        record_ready,      // trigger path to the core out of reset
  input  logic        record_pending,    // previous record not yet acknowledged
  input  logic [15:0] dead_time,
  input  logic        clear_counters,
  input  logic        load_event,
  input  logic [23:0] load_event_value,
  input  logic        command_start,
  input  logic [31:0] command_word,      // {command[7:0], argument[23:0]}

  output logic        record_valid,
  output logic [23:0] record_event,
  output logic [31:0] record_time,

  output logic        busy_out,
  output logic [3:0]  fe_command,
  output logic        command_busy,
  output logic [23:0] next_event,
  output logic [31:0] timestamp,
  output logic [31:0] accepted,
  output logic [31:0] refused_busy,
  output logic [31:0] refused_dead,
  output logic [5:0]  busy_status,       // {dead, record path, reserve, force, stopped, busy}
  output logic        refused_reserve_toggle
);

  localparam int TRIGGER_BITS = 26;
  localparam int COMMAND_BITS = 34;

  // TRIGGER INPUT
  logic trigger_sync;
  logic trigger_last;
  logic trigger_edge;

  sync_bits #(.WIDTH(1)) sync_trigger (.clk(clk), .rst_n(rst_n), .d(trigger_in), .q(trigger_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trigger_last <= 1'b0;
    else trigger_last <= trigger_sync;
  end

  assign trigger_edge = trigger_sync && !trigger_last;

  // BUSY AND DEAD TIME
  logic [15:0] dead_count;
  logic [$clog2(TRIGGER_BITS+1)-1:0] trigger_bits_left;
  logic busy;
  logic dead;
  logic accept;

  assign busy = !run_enable || busy_force || reserve_busy || !record_ready;
  assign dead = dead_count != '0 || trigger_bits_left != '0 || record_pending;
  assign accept = trigger_edge && !busy && !dead;
  assign busy_status = {dead, !record_ready, reserve_busy, busy_force, !run_enable, busy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_count <= '0;
      busy_out <= 1'b1;
    end else begin
      busy_out <= busy || dead || accept;
      if (accept) dead_count <= dead_time;
      else if (dead_count != '0) dead_count <= dead_count - 1'b1;
    end
  end

  // NUMBERING AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
      next_event <= '0;
      accepted <= '0;
      refused_busy <= '0;
      refused_dead <= '0;
      record_valid <= 1'b0;
      record_event <= '0;
      record_time <= '0;
      refused_reserve_toggle <= 1'b0;
    end else begin
      timestamp <= timestamp + 1'b1;
      record_valid <= accept;
      if (trigger_edge && reserve_busy) refused_reserve_toggle <= !refused_reserve_toggle;

      if (accept) begin
        record_event <= next_event;
        record_time <= timestamp;
      end

      if (load_event) next_event <= load_event_value;
      else if (accept) next_event <= next_event + 1'b1;

      if (clear_counters) begin
        accepted <= '0;
        refused_busy <= '0;
        refused_dead <= '0;
      end else if (trigger_edge) begin
        if (busy) refused_busy <= refused_busy + 1'b1;
        else if (dead) refused_dead <= refused_dead + 1'b1;
        else accepted <= accepted + 1'b1;
      end
    end
  end

  // TRIGGER LINES
  // Start bit, event number from its top bit down, odd parity.
  logic [TRIGGER_BITS-1:0] trigger_shift;
  logic [$clog2(COMMAND_BITS+1)-1:0] command_bits_left;
  logic [COMMAND_BITS-1:0] command_shift;

  assign command_busy = command_bits_left != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_shift <= '0;
      trigger_bits_left <= '0;
    end else if (accept) begin
      trigger_shift <= {1'b1, next_event, ~^next_event};
      trigger_bits_left <= ($clog2(TRIGGER_BITS+1))'(TRIGGER_BITS);
    end else if (trigger_bits_left != '0) begin
      trigger_shift <= trigger_shift << 1;
      trigger_bits_left <= trigger_bits_left - 1'b1;
    end
  end

  // COMMAND LINES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_shift <= '0;
      command_bits_left <= '0;
    end else if (command_start && !command_busy) begin
      command_shift <= {1'b1, command_word, ~^command_word};
      command_bits_left <= ($clog2(COMMAND_BITS+1))'(COMMAND_BITS);
    end else if (command_busy) begin
      command_shift <= command_shift << 1;
      command_bits_left <= command_bits_left - 1'b1;
    end
  end

  // LINE OUTPUTS
  // Lines 0 and 2 carry triggers, 1 and 3 commands, one pair per group of four links.
  logic trigger_line;
  logic command_line;

  assign trigger_line = trigger_bits_left != '0 && trigger_shift[TRIGGER_BITS-1];
  assign command_line = command_busy && command_shift[COMMAND_BITS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fe_command <= '0;
    else fe_command <= {command_line, trigger_line, command_line, trigger_line};
  end

endmodule
