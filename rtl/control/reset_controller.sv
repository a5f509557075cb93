// Power-up order, host soft resets and per-domain reset synchronizers.
module reset_controller #(
  parameter int STARTUP_CYCLES = 64,
  parameter int SOFT_RESET_CYCLES = 64,
  parameter int PHY_RESET_LOG2 = 19
) (
  input  logic       control_clk,
  input  logic       memory_clk,
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       rx_clk,
  input  logic [7:0] link_clk,
  input  logic       pll_a_locked,
  input  logic       pll_b_locked,

  // Control-domain requests
  input  logic       soft_memory,
  input  logic       soft_core,
  input  logic       soft_ethernet,
  input  logic [7:0] soft_link,
  input  logic [7:0] monitor_link,     // held while the link monitor resets a link

  output logic       control_rst_n,
  output logic       memory_rst_n,
  output logic       core_rst_n,
  output logic       tx_rst_n,
  output logic       rx_rst_n,
  output logic [7:0] link_rst_n,
  output logic       phy_reset_n,
  output logic [7:0] soft_link_active,
  output logic [5:0] request_n          // {links all, rx, tx, core, memory, startup}
);

  // CONTROL DOMAIN
  // Control runs from PLL A, so it leaves reset first, as soon as PLL A locks.
  reset_sync control_sync (.clk(control_clk), .arst_n(pll_a_locked), .rst_n(control_rst_n));

  logic pll_b_locked_sync;

  sync_bits #(.WIDTH(1)) pll_b_sync (
    .clk(control_clk), .rst_n(control_rst_n), .d(pll_b_locked), .q(pll_b_locked_sync)
  );

  // STARTUP DELAY
  logic [$clog2(STARTUP_CYCLES+1)-1:0] startup_count;
  logic startup_done;

  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      startup_count <= '0;
      startup_done <= 1'b0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 1'b1;
      startup_done <= startup_count == ($clog2(STARTUP_CYCLES+1))'(STARTUP_CYCLES - 1);
    end
  end

  // SOFT RESET PULSES
  // Each pulse is timed by a 7-bit LFSR (x^7 + x^6 + 1) instead of a counter,
  // which needs no carry chain. A start loads the state that reaches
  // PULSE_END after exactly SOFT_RESET_CYCLES steps, at most 126.
  localparam int DOMAINS = 11;                 // memory, core, ethernet, eight links
  localparam logic [6:0] PULSE_END = 7'h01;

  function automatic logic [6:0] lfsr_step(input logic [6:0] state);
    return {state[5:0], state[6] ^ state[5]};
  endfunction

  function automatic logic [6:0] pulse_seed(input int cycles);
    logic [6:0] state = PULSE_END;
    for (int i = 0; i < cycles; i++) state = {state[0] ^ state[6], state[6:1]};
    return state;
  endfunction

  localparam logic [6:0] PULSE_SEED = pulse_seed(SOFT_RESET_CYCLES);

  logic [DOMAINS-1:0] soft_start;
  logic [DOMAINS-1:0] soft_active;
  logic [6:0] soft_state [DOMAINS];

  assign soft_start = {soft_link, soft_ethernet, soft_core, soft_memory};

  for (genvar d = 0; d < DOMAINS; d++) begin : soft_pulse
    always_ff @(posedge control_clk or negedge control_rst_n) begin
      if (!control_rst_n) soft_state[d] <= PULSE_END;
      else if (soft_start[d]) soft_state[d] <= PULSE_SEED;
      else if (soft_active[d]) soft_state[d] <= lfsr_step(soft_state[d]);
    end

    assign soft_active[d] = soft_state[d] != PULSE_END;
  end

  // DOMAIN REQUESTS
  // Requests are registered so that the asynchronous reset inputs below see
  // no glitches from the decode.
  logic memory_request_n;
  logic core_request_n;
  logic tx_request_n;
  logic rx_request_n;
  logic [7:0] link_request_n;

  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      memory_request_n <= 1'b0;
      core_request_n <= 1'b0;
      tx_request_n <= 1'b0;
      rx_request_n <= 1'b0;
      link_request_n <= '0;
    end else begin
      memory_request_n <= startup_done && !soft_active[0];
      core_request_n <= startup_done && !soft_active[1];
      tx_request_n <= startup_done && pll_b_locked_sync && !soft_active[2];
      rx_request_n <= startup_done && !soft_active[2];
      link_request_n <= {8{startup_done}} & ~soft_active[10:3] & ~monitor_link;
    end
  end

  assign soft_link_active = soft_active[10:3];
  assign request_n = {&link_request_n, rx_request_n, tx_request_n, core_request_n,
                      memory_request_n, startup_done};

  // DOMAIN SYNCHRONIZERS
  // PLL B lock also enters asynchronously so that its loss stops tx at once.
  reset_sync memory_sync (.clk(memory_clk), .arst_n(memory_request_n), .rst_n(memory_rst_n));
  reset_sync core_sync (.clk(core_clk), .arst_n(core_request_n), .rst_n(core_rst_n));
  reset_sync tx_sync (.clk(tx_clk), .arst_n(tx_request_n & pll_b_locked), .rst_n(tx_rst_n));
  reset_sync rx_sync (.clk(rx_clk), .arst_n(rx_request_n), .rst_n(rx_rst_n));

  for (genvar k = 0; k < 8; k++) begin : link
    reset_sync link_sync (.clk(link_clk[k]), .arst_n(link_request_n[k]), .rst_n(link_rst_n[k]));
  end

  // PHY RESET
  // The PHY drives RXC only after its reset, so it is released early and
  // independently of the Ethernet domain resets.
  logic [PHY_RESET_LOG2:0] phy_count;

  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) phy_count <= '0;
    else if (!phy_count[PHY_RESET_LOG2]) phy_count <= phy_count + 1'b1;
  end

  assign phy_reset_n = phy_count[PHY_RESET_LOG2];

endmodule
