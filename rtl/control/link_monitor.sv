// Per-link clock and lock supervision with exclusion, rejoin and link resets.
module link_monitor #(
  parameter int TICK_CYCLES = 50,         // control clocks per microsecond tick
  parameter int QUIET_TICKS = 2,          // ticks without a toggle change before a clock is dead
  parameter int RESET_TICKS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  clock_toggle,       // link domains
  input  logic [7:0]  locked,             // link domains
  input  logic [7:0]  enable,
  input  logic [7:0]  host_reset,         // held while the host resets a link
  input  logic [15:0] stable_time,        // microseconds healthy before a rejoin

  output logic [7:0]  included,
  output logic [7:0]  alive,
  output logic [7:0]  locked_status,
  output logic [7:0]  link_reset,         // held while a link is reset
  output logic [7:0][15:0] exclusions
);

  localparam int QUIET_WIDTH = $clog2(QUIET_TICKS + 1);
  localparam int RESET_WIDTH = $clog2(RESET_TICKS + 1);

  logic [7:0] toggle_sync;
  logic [7:0] toggle_last;

  sync_bits #(.WIDTH(8)) sync_toggle (.clk(clk), .rst_n(rst_n), .d(clock_toggle), .q(toggle_sync));
  sync_bits #(.WIDTH(8)) sync_locked (.clk(clk), .rst_n(rst_n), .d(locked), .q(locked_status));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) toggle_last <= '0;
    else toggle_last <= toggle_sync;
  end

  // MICROSECOND TICK
  logic [$clog2(TICK_CYCLES)-1:0] tick_count;
  logic tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick <= tick_count == ($clog2(TICK_CYCLES))'(TICK_CYCLES - 1);
      if (tick_count == ($clog2(TICK_CYCLES))'(TICK_CYCLES - 1)) tick_count <= '0;
      else tick_count <= tick_count + 1'b1;
    end
  end

  // MICROSECOND TIME AND REJOIN DEADLINE
  // A link rejoins when the shared microsecond count reaches the deadline
  // taken at its last unhealthy cycle, which is exactly stable_time ticks
  // later. The deadline counts from the next cycle's time, so a tick in the
  // unhealthy cycle itself does not count.
  logic [15:0] now;
  logic [15:0] now_next;
  logic [15:0] deadline_next;

  assign now_next = now + 16'(tick);
  assign deadline_next = now_next + stable_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else now <= now_next;
  end

  for (genvar k = 0; k < 8; k++) begin : link
    logic [QUIET_WIDTH-1:0] quiet;
    logic [RESET_WIDTH-1:0] reset_left;
    logic [15:0] deadline;
    logic changed;
    logic dies;
    logic healthy;

    // CLOCK ALIVE
    // A clock counts as dead after one to two microseconds without a toggle
    // change. Its death resets the link once, so that the receiver starts
    // clean when the clock returns. The reset is a pulse, because a link held
    // in reset stops its own toggle, and for the same reason the quiet time
    // does not run during a host reset.
    assign changed = toggle_sync[k] != toggle_last[k];
    assign dies = alive[k] && !changed && quiet == QUIET_WIDTH'(QUIET_TICKS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet <= '0;
        alive[k] <= 1'b0;
        reset_left <= '0;
      end else begin
        if (changed) begin
          quiet <= '0;
          alive[k] <= 1'b1;
        end else begin
          if (host_reset[k]) quiet <= '0;
          else if (tick && quiet != QUIET_WIDTH'(QUIET_TICKS)) quiet <= quiet + 1'b1;
          if (dies) alive[k] <= 1'b0;
        end

        if (dies) reset_left <= RESET_WIDTH'(RESET_TICKS);
        else if (tick && reset_left != '0) reset_left <= reset_left - 1'b1;
      end
    end

    assign link_reset[k] = reset_left != '0;
    assign healthy = alive[k] && locked_status[k] && enable[k] && !link_reset[k] && !host_reset[k];

    // EXCLUSION AND REJOIN
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        included[k] <= 1'b0;
        deadline <= '0;
        exclusions[k] <= '0;
      end else if (!healthy) begin
        deadline <= deadline_next;
        if (included[k]) begin
          included[k] <= 1'b0;
          if (exclusions[k] != '1) exclusions[k] <= exclusions[k] + 1'b1;
        end
      end else if (!included[k] && now == deadline) begin
        included[k] <= 1'b1;
      end
    end
  end

endmodule
