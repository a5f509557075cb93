// Block-RAM FIFO with a two-slot register head for one pop per cycle.
module finder_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int CAPACITY = DEPTH,       // words the writer may leave in the memory
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic [ADDR_WIDTH:0] write_ptr,  // pushes so far, kept by the writer
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  output logic [WIDTH-1:0]  head_next,    // head_data of the next cycle
  input  logic              pop,
  output logic [ADDR_WIDTH:0] fill,
  output logic              full,         // fill is CAPACITY
  output logic              nearly_full,  // fill is CAPACITY - 1 or more
  output logic              slots_full    // both head slots hold a word
);

  logic [ADDR_WIDTH:0] read_ptr;
  logic [ADDR_WIDTH:0] read_next;       // read_ptr + 1
  logic                unread;          // read_ptr differs from write_ptr
  logic                read_issue;
  logic                read_valid;      // read_data holds a word not yet in a slot
  logic [WIDTH-1:0]    read_data;
  logic                move;
  logic [WIDTH-1:0]    slot_even;
  logic [WIDTH-1:0]    slot_odd;
  logic [1:0]          slot_write;
  logic [1:0]          slot_read;

  // MEMORY
  // The writer never writes into a full memory and the reader never reads an
  // empty one, so a read never meets a write to the same address and
  // synthesis need not guard the collision.
  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .COLLISION_FREE(1)) memory (
    .wclk(clk), .wen(push), .waddr(write_ptr[ADDR_WIDTH-1:0]), .wdata(push_data),
    .rclk(clk), .ren(read_issue), .raddr(read_ptr[ADDR_WIDTH-1:0]), .rdata(read_data)
  );

  // The RAM output register is the third place of the head. It holds its word
  // while both slots are full, and every step is decided on registered slot
  // indices, so the pop reaches neither the RAM nor the wide slot enables.
  // The head flag and whether the RAM holds an unread word are registered as
  // well, from the step's own move, pop, push and read. Fill counts the words
  // still in the RAM only.
  assign fill = write_ptr - read_ptr;
  assign slots_full = slot_write == {~slot_read[1], slot_read[0]};
  assign move = read_valid && !slots_full;
  assign read_issue = unread && (!read_valid || move);
  assign head_data = slot_read[0] ? slot_odd : slot_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_next <= (ADDR_WIDTH+1)'(1);
      unread <= 1'b0;
      read_valid <= 1'b0;
      slot_write <= '0;
      slot_read <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_next;
        read_next <= read_next + 1'b1;
      end
      unread <= push || (read_issue ? write_ptr != read_next : unread);
      if (read_issue || move) read_valid <= read_issue;
      if (move) slot_write <= slot_write + 2'd1;
      if (pop) slot_read <= slot_read + 2'd1;
      head_valid <= move || (pop ? slots_full : head_valid);
    end
  end

  // NEXT HEAD
  // A reader that registers flags of the head computes them from this word.
  // A pop makes the other slot the head, and a move fills the slot that
  // becomes the head when it was empty.
  logic [WIDTH-1:0] head_stay;
  logic [WIDTH-1:0] head_after_pop;

  assign head_stay = move && slot_write[0] == slot_read[0] ? read_data : head_data;
  assign head_after_pop = move && slot_write[0] != slot_read[0] ? read_data
                        : slot_read[0] ? slot_even : slot_odd;
  assign head_next = pop ? head_after_pop : head_stay;

  // Two plain registers rather than an array, which synthesis would map to
  // distributed RAM.
  always_ff @(posedge clk) begin
    if (move && !slot_write[0]) slot_even <= read_data;
    if (move && slot_write[0]) slot_odd <= read_data;
  end

  // FILL FLAGS
  // The writer checks its space a cycle ahead, which a compare on the
  // pointers is too slow for. The flags follow from the fill of the cycle
  // before, kept where it is CAPACITY - 2 or more, and the word written and the
  // word read since, so both are exact and one LUT behind flip-flops. At that
  // fill the memory has not been empty for two cycles, so its output register
  // is loaded and a read was issued exactly when a head slot was free, which
  // is known without the pointer compare of read_issue.
  logic [1:0] top_last;    // fill of the cycle before less CAPACITY - 3, 0 below CAPACITY - 2
  logic       push_last;
  logic       read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_last <= '0;
      push_last <= 1'b0;
      read_last <= 1'b0;
    end else begin
      top_last <= fill >= (ADDR_WIDTH+1)'(CAPACITY - 2) ? 2'(fill - (ADDR_WIDTH+1)'(CAPACITY - 3)) : 2'd0;
      push_last <= push;
      read_last <= !slots_full;
    end
  end

  always_comb begin
    case (top_last)
      2'd3: begin
        full = !read_last;
        nearly_full = 1'b1;
      end
      2'd2: begin
        full = push_last && !read_last;
        nearly_full = push_last || !read_last;
      end
      2'd1: begin
        full = 1'b0;
        nearly_full = push_last && !read_last;
      end
      default: begin
        full = 1'b0;
        nearly_full = 1'b0;
      end
    endcase
  end

endmodule
