// Distributed-RAM FIFO with a four-slot register head.
module finder_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter int KEY_WIDTH = 1,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  output logic [KEY_WIDTH-1:0] head_key,
  input  logic                pop,
  output logic [ADDR_WIDTH:0] fill
);

  logic             fifo_valid;
  logic             fifo_ready;
  logic [WIDTH-1:0] fifo_data;
  logic [WIDTH-1:0] slot [4];
  logic [2:0]       slot_write;
  logic [2:0]       slot_read;
  logic [2:0]       count;
  logic [KEY_WIDTH-1:0] key_slot [4];
  logic [KEY_WIDTH-1:0] key_stay;
  logic [KEY_WIDTH-1:0] key_pop;

  sync_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) fifo (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(fifo_valid),
    .out_ready(fifo_ready),
    .out_data(fifo_data),
    .fill(fill)
  );

  // The FIFO is read on the registered count alone and a pop only moves the
  // slot read index.
  assign count = slot_write - slot_read;
  assign fifo_ready = count <= 3'd2;
  assign head_valid = count != 3'd0;
  assign head_data = slot[slot_read[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      if (fifo_ready && fifo_valid) slot_write <= slot_write + 3'd1;
      if (pop) slot_read <= slot_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ready && fifo_valid) slot[slot_write[1:0]] <= fifo_data;
  end

  // The low bits of the head are also kept in a register. Both possible next
  // values are prepared beside the walk, and the pop only picks one of them.
  assign key_stay = count == 3'd0 ? fifo_data[KEY_WIDTH-1:0] : head_key;
  assign key_pop = count >= 3'd2 ? key_slot[2'(slot_read + 3'd1)] : fifo_data[KEY_WIDTH-1:0];

  always_ff @(posedge clk) begin
    head_key <= pop ? key_pop : key_stay;
    if (fifo_ready && fifo_valid) key_slot[slot_write[1:0]] <= fifo_data[KEY_WIDTH-1:0];
  end

endmodule
