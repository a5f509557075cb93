// Writer of a candidate FIFO that checks its space through the fill flags, for a proof.
module fifo_flags_formal #(
  parameter int CAPACITY = 512
) (
  input logic clk,
  input logic offer,
  input logic pop_request
);

  localparam int DEPTH = 512;

  logic       rst_n = 1'b0;
  logic       checked = 1'b0;
  logic       ready;
  logic       push;
  logic       pop;
  logic       head_valid;
  logic       full;
  logic       nearly_full;
  logic       slots_full;
  logic [9:0] fill;
  logic [9:0] write_ptr;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
    checked <= rst_n;
  end

  assign push = offer && ready;
  assign pop = pop_request && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_ptr <= '0;
    else if (push) write_ptr <= write_ptr + 10'd1;
  end

  finder_fifo #(.WIDTH(1), .DEPTH(DEPTH), .CAPACITY(CAPACITY)) fifo (
    .clk, .rst_n, .push, .push_data(1'b0), .write_ptr, .head_valid, .head_data(), .head_next(), .pop, .fill,
    .full, .nearly_full, .slots_full
  );

  // READY AS IN THE CLUSTER FINDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ready <= 1'b0;
    else ready <= !(slots_full && (full || (nearly_full && push)));
  end

  // FLAGS AND READY AGAINST THE FILL
  always_comb begin
    if (checked) begin
      assert (fill <= 10'(CAPACITY));
      assert (full == (fill == 10'(CAPACITY)));
      assert (nearly_full == (fill >= 10'(CAPACITY - 1)));
      assert (ready == (fill < 10'(CAPACITY)));
    end
  end

  // The registered read state follows the pointers, which the induction needs
  always_comb begin
    if (checked) begin
      assert (fifo.unread == (fifo.read_ptr != write_ptr));
      assert (fifo.read_next == fifo.read_ptr + 10'd1);
    end
  end

endmodule
