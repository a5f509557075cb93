// Distributed-RAM FIFO read in place, with a registered copy of the head's low bits.
module finder_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter int KEY_WIDTH = 1,
  parameter bit KEY_ONLY = 1'b0,      // low bits kept in the key memory alone
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WIDTH-1:0]     in_data,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  output logic [KEY_WIDTH-1:0] head_key,
  output logic [KEY_WIDTH-1:0] key_next,   // head key after a pop, or with no head
  input  logic                 pop,
  output logic [ADDR_WIDTH:0]  fill
);

  localparam int BODY_LOW = KEY_ONLY ? KEY_WIDTH : 0;

  logic [KEY_WIDTH-1:0] key_mem [DEPTH];
  logic [ADDR_WIDTH:0]  write_ptr;
  logic [ADDR_WIDTH:0]  read_ptr;
  logic [ADDR_WIDTH:0]  read_next;
  logic                 several;          // fill is two or more
  logic [KEY_WIDTH-1:0] key_stay;
  logic [KEY_WIDTH-1:0] key_pop;
  logic                 room;

  // The writer checks for space a cycle ahead, so a write is never gated here.
  assign fill = write_ptr - read_ptr;
  assign in_ready = room && rst_n;
  assign key_next = key_pop;

  // Head and room flags, the next read address and whether a second word
  // waits are registered from the step's own push and pop, so the reader and
  // the writer see no pointer compare or increment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_next <= (ADDR_WIDTH+1)'(1);
      several <= 1'b0;
      head_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      if (in_valid) write_ptr <= write_ptr + 1'b1;
      if (pop) begin
        read_ptr <= read_next;
        read_next <= read_next + 1'b1;
      end
      head_valid <= in_valid || (pop ? several : head_valid);
      several <= pop ? (in_valid ? several : fill >= (ADDR_WIDTH+1)'(3))
                     : (in_valid ? head_valid : several);
      room <= pop || (in_valid ? fill != (ADDR_WIDTH+1)'(DEPTH - 1) : room);
    end
  end

  // Both possible next heads are prepared beside the reader, and the pop only
  // picks one of them.
  assign key_stay = head_valid ? head_key : in_data[KEY_WIDTH-1:0];
  assign key_pop = several ? key_mem[read_next[ADDR_WIDTH-1:0]] : in_data[KEY_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (in_valid) key_mem[write_ptr[ADDR_WIDTH-1:0]] <= in_data[KEY_WIDTH-1:0];
    head_key <= pop ? key_pop : key_stay;
  end

  // The rest of each word is read in place at the head
  if (BODY_LOW < WIDTH) begin : body
    logic [WIDTH-1:BODY_LOW] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (in_valid) mem[write_ptr[ADDR_WIDTH-1:0]] <= in_data[WIDTH-1:BODY_LOW];
    end

    assign head_data[WIDTH-1:BODY_LOW] = mem[read_ptr[ADDR_WIDTH-1:0]];
  end

  // The head's low bits are read from the registered key only, so the queue
  // holds them once, in the memory read at the next address.
  if (KEY_ONLY) begin : key_head
    assign head_data[KEY_WIDTH-1:0] = head_key;
  end

endmodule
