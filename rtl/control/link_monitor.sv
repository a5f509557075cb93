// Per-link clock and lock supervision with exclusion, rejoin and link resets.
module link_monitor #(
  parameter int CLOCK_TIMEOUT = 64,       // control cycles without a toggle change
  parameter int RESET_CYCLES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  clock_toggle,       // link domains
  input  logic [7:0]  locked,             // link domains
  input  logic [7:0]  enable,
  input  logic [7:0]  host_reset,         // held while the host resets a link
  input  logic [23:0] stable_time,        // control cycles healthy before a rejoin

  output logic [7:0]  included,
  output logic [7:0]  alive,
  output logic [7:0]  locked_status,
  output logic [7:0]  link_reset,         // held while a link is reset
  output logic [7:0][15:0] exclusions
);

  logic [7:0] toggle_sync;
  logic [7:0] toggle_last;

  sync_bits #(.WIDTH(8)) sync_toggle (.clk(clk), .rst_n(rst_n), .d(clock_toggle), .q(toggle_sync));
  sync_bits #(.WIDTH(8)) sync_locked (.clk(clk), .rst_n(rst_n), .d(locked), .q(locked_status));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) toggle_last <= '0;
    else toggle_last <= toggle_sync;
  end

  for (genvar k = 0; k < 8; k++) begin : link
    logic [$clog2(CLOCK_TIMEOUT+1)-1:0] quiet_count;
    logic [$clog2(RESET_CYCLES+1)-1:0] reset_count;
    logic [23:0] stable_count;
    logic healthy;

    // CLOCK ALIVE
    // A clock that dies resets its link once, so that the receiver starts
    // clean when the clock returns. The reset is a pulse, because a link held
    // in reset stops its own toggle. For the same reason the quiet time does
    // not run during a host reset.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet_count <= '0;
        alive[k] <= 1'b0;
        reset_count <= '0;
      end else begin
        if (toggle_sync[k] != toggle_last[k]) begin
          quiet_count <= '0;
          alive[k] <= 1'b1;
        end else if (host_reset[k]) begin
          quiet_count <= '0;
        end else if (quiet_count != ($clog2(CLOCK_TIMEOUT+1))'(CLOCK_TIMEOUT)) begin
          quiet_count <= quiet_count + 1'b1;
        end else begin
          alive[k] <= 1'b0;
        end

        if (alive[k] && quiet_count == ($clog2(CLOCK_TIMEOUT+1))'(CLOCK_TIMEOUT))
          reset_count <= ($clog2(RESET_CYCLES+1))'(RESET_CYCLES);
        else if (reset_count != '0)
          reset_count <= reset_count - 1'b1;
      end
    end

    assign link_reset[k] = reset_count != '0;
    assign healthy = alive[k] && locked_status[k] && enable[k] && !link_reset[k] && !host_reset[k];

    // EXCLUSION AND REJOIN
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        included[k] <= 1'b0;
        stable_count <= '0;
        exclusions[k] <= '0;
      end else if (!healthy) begin
        stable_count <= '0;
        if (included[k]) begin
          included[k] <= 1'b0;
          if (exclusions[k] != '1) exclusions[k] <= exclusions[k] + 1'b1;
        end
      end else if (!included[k]) begin
        if (stable_count >= stable_time) included[k] <= 1'b1;
        else stable_count <= stable_count + 1'b1;
      end
    end
  end

endmodule
