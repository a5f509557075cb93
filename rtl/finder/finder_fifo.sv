// Block-RAM FIFO with a two-slot register head for one pop per cycle.
module finder_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  input  logic              pop,
  output logic [ADDR_WIDTH:0] fill
);

  logic [ADDR_WIDTH:0] write_ptr;
  logic [ADDR_WIDTH:0] read_ptr;
  logic                read_issue;
  logic                read_valid;      // read_data holds a word not yet in a slot
  logic [WIDTH-1:0]    read_data;
  logic                move;
  logic [WIDTH-1:0]    slot_even;
  logic [WIDTH-1:0]    slot_odd;
  logic [1:0]          slot_write;
  logic [1:0]          slot_read;
  logic                slots_full;

  // MEMORY
  // The writer never fills the memory, so a read never meets a write to the
  // same address and synthesis need not guard the collision.
  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .COLLISION_FREE(1)) memory (
    .wclk(clk), .wen(push), .waddr(write_ptr[ADDR_WIDTH-1:0]), .wdata(push_data),
    .rclk(clk), .ren(read_issue), .raddr(read_ptr[ADDR_WIDTH-1:0]), .rdata(read_data)
  );

  // The RAM output register is the third place of the head. It holds its word
  // while both slots are full, and every step is decided on registered slot
  // indices, so the pop reaches neither the RAM nor the wide slot enables.
  // The writer checks its space a cycle ahead against fill, which counts the
  // words still in the RAM only.
  assign fill = write_ptr - read_ptr;
  assign slots_full = slot_write == {~slot_read[1], slot_read[0]};
  assign move = read_valid && !slots_full;
  assign read_issue = read_ptr != write_ptr && (!read_valid || move);
  assign head_valid = slot_write != slot_read;
  assign head_data = slot_read[0] ? slot_odd : slot_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_valid <= 1'b0;
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (read_issue) read_ptr <= read_ptr + 1'b1;
      if (read_issue || move) read_valid <= read_issue;
      if (move) slot_write <= slot_write + 2'd1;
      if (pop) slot_read <= slot_read + 2'd1;
    end
  end

  // Two plain registers rather than an array, which synthesis would map to
  // distributed RAM.
  always_ff @(posedge clk) begin
    if (move && !slot_write[0]) slot_even <= read_data;
    if (move && slot_write[0]) slot_odd <= read_data;
  end

endmodule
