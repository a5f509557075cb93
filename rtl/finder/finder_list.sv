// Block-RAM FIFO with a four-slot register head for one pop per cycle.
module finder_list #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int KEY_WIDTH = 1,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [ADDR_WIDTH:0] write_ptr,   // pushes so far, kept by the writer
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [KEY_WIDTH-1:0] head_key,
  output logic [KEY_WIDTH-1:0] key_next,   // head key after a pop, or with no head shown
  input  logic             pop
);

  logic [ADDR_WIDTH:0] read_ptr;
  logic                read_issue;
  logic                bypass;
  logic                bypassed;       // the only word went straight to its slot
  logic                read_pending;
  logic [WIDTH-1:0]    read_data;
  logic [WIDTH-1:0]    slot [4];
  logic [2:0]          slot_write;
  logic [2:0]          slot_read;
  logic [1:0]          slot_after;     // slot_read + 1, the slot of the next head
  logic [2:0]          count;
  logic                nonempty;       // count is not zero
  logic                stay_valid;
  logic [KEY_WIDTH-1:0] key_slot [4];
  logic [KEY_WIDTH-1:0] key_stay;
  logic [KEY_WIDTH-1:0] key_pop;
  logic [WIDTH-1:0]    incoming;

  // The memory is never read at the address written in the same cycle, since
  // that would be a push into a full list.
  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .COLLISION_FREE(1)) memory (
    .wclk(clk), .wen(push), .waddr(write_ptr[ADDR_WIDTH-1:0]), .wdata(push_data),
    .rclk(clk), .ren(read_issue), .raddr(read_ptr[ADDR_WIDTH-1:0]), .rdata(read_data)
  );

  // A pop only moves the slot read index, and reads are issued on the
  // registered count, so the walk decision reaches neither the wide slot
  // enables nor the read pointer. A word pushed into an empty list goes
  // straight to a slot.
  assign count = slot_write - slot_read;
  assign read_issue = read_ptr != write_ptr && count + 3'(read_pending) <= 3'd2;
  assign bypass = push && read_ptr == write_ptr && !read_pending && count <= 3'd2;
  assign incoming = read_pending ? read_data : push_data;
  assign head_data = slot[slot_read[1:0]];

  // The head flags are registered from the step's own fill and pop, so the
  // walk sees no count. A word that went straight to an empty head shows a
  // cycle later, which the merge walk needs for the memory it writes a cycle
  // after the push, so a bypass sets only nonempty.
  assign stay_valid = pop ? count >= 3'd2 : nonempty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_pending <= 1'b0;
      bypassed <= 1'b0;
      slot_write <= '0;
      slot_read <= '0;
      slot_after <= 2'd1;
      nonempty <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (read_issue || bypass) read_ptr <= read_ptr + 1'b1;
      read_pending <= read_issue;
      bypassed <= bypass;
      if (read_pending || bypass) slot_write <= slot_write + 3'd1;
      if (pop) begin
        slot_read <= slot_read + 3'd1;
        slot_after <= slot_after + 2'd1;
      end
      nonempty <= read_pending || bypass || stay_valid;
      head_valid <= read_pending || stay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending || bypass) slot[slot_write[1:0]] <= incoming;
  end

  // The low bits of the head are also kept in a register. Both possible next
  // values are prepared beside the walk, and the pop only picks one of them.
  assign key_stay = nonempty ? head_key : incoming[KEY_WIDTH-1:0];
  assign key_pop = count >= 3'd2 ? key_slot[slot_after] : incoming[KEY_WIDTH-1:0];

  // The key that the head takes when it is popped or shown, for compares
  // made a cycle ahead. It reads the memory word where the head takes
  // incoming, because a pushed word that goes straight to the head is hidden
  // for a cycle, in which its key is already the registered one.
  assign key_next = count >= 3'd2 || (nonempty && !head_valid) ? (head_valid ? key_slot[slot_after] : head_key)
                                                              : read_data[KEY_WIDTH-1:0];

  always_ff @(posedge clk) begin
    head_key <= pop ? key_pop : key_stay;
    if (read_pending || bypass) key_slot[slot_write[1:0]] <= incoming[KEY_WIDTH-1:0];
  end

endmodule
