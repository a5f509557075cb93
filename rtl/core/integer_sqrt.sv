// Pipelined digit-by-digit integer square root, rounded down.
module integer_sqrt #(
  parameter int ROOT_WIDTH = 11,
  parameter int STEPS_PER_STAGE = 2,
  localparam int STAGES = (ROOT_WIDTH + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE
) (
  input  logic                      clk,
  input  logic                      enable,
  input  logic [2*ROOT_WIDTH-1:0]   radicand,
  output logic [ROOT_WIDTH-1:0]     root
);

  // The remainder never exceeds twice the partial root, so ROOT_WIDTH + 1
  // bits hold it and the trial subtraction needs two more.
  logic [ROOT_WIDTH:0]     remainder [STAGES+1];
  logic [ROOT_WIDTH-1:0]   partial_root [STAGES+1];
  logic [2*ROOT_WIDTH-1:0] pending [STAGES+1];

  assign remainder[0] = '0;
  assign partial_root[0] = '0;
  assign pending[0] = radicand;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * STEPS_PER_STAGE;
    localparam int STEPS = (ROOT_WIDTH - FIRST < STEPS_PER_STAGE) ? ROOT_WIDTH - FIRST
                                                                 : STEPS_PER_STAGE;
    logic [ROOT_WIDTH:0]     remainder_next;
    logic [ROOT_WIDTH-1:0]   root_next;
    logic [2*ROOT_WIDTH-1:0] pending_next;

    always_comb begin
      logic [ROOT_WIDTH+2:0] partial;
      logic [ROOT_WIDTH+2:0] difference;
      remainder_next = remainder[stage];
      root_next = partial_root[stage];
      pending_next = pending[stage];
      for (int step = 0; step < STEPS; step++) begin
        partial = {remainder_next, pending_next[2*ROOT_WIDTH-1 -: 2]};
        pending_next = pending_next << 2;
        difference = partial - {1'b0, root_next, 2'b01};
        root_next = {root_next[ROOT_WIDTH-2:0], ~difference[ROOT_WIDTH+2]};
        remainder_next = difference[ROOT_WIDTH+2] ? partial[ROOT_WIDTH:0] : difference[ROOT_WIDTH:0];
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        remainder[stage+1] <= remainder_next;
        partial_root[stage+1] <= root_next;
        pending[stage+1] <= pending_next;
      end
    end
  end

  assign root = partial_root[STAGES];

endmodule
