// Block-RAM FIFO with a three-entry registered head for one pop per cycle.
module finder_list #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [ADDR_WIDTH:0] write_ptr;
  logic [ADDR_WIDTH:0] read_ptr;
  logic                read_issue;
  logic                bypass;
  logic                read_pending;
  logic [WIDTH-1:0]    read_data;
  logic [1:0]          count;
  logic [1:0]          kept;
  logic [WIDTH-1:0]    spare [2];
  logic [WIDTH-1:0]    incoming;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) memory (
    .wclk(clk),
    .wen(push),
    .waddr(write_ptr[ADDR_WIDTH-1:0]),
    .wdata(push_data),
    .rclk(clk),
    .ren(read_issue),
    .raddr(read_ptr[ADDR_WIDTH-1:0]),
    .rdata(read_data)
  );

  // Reads are issued on the registered count alone, so a pop does not reach
  // the read pointer in the same cycle. A word pushed into an empty list goes
  // straight to the head registers.
  assign kept = count - 2'(pop);
  assign read_issue = read_ptr != write_ptr && 3'(count) + 3'(read_pending) <= 3'd2;
  assign bypass = push && read_ptr == write_ptr && !read_pending && count != 2'd3;
  assign head_valid = count != 2'd0;
  assign incoming = read_pending ? read_data : push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_pending <= 1'b0;
      count <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (read_issue || bypass) read_ptr <= read_ptr + 1'b1;
      read_pending <= read_issue;
      count <= kept + 2'(read_pending) + 2'(bypass);
    end
  end

  always_ff @(posedge clk) begin
    if (kept == 2'd0) head_data <= incoming;
    else if (pop) head_data <= spare[0];
    if (kept == 2'd1) spare[0] <= incoming;
    else if (pop) spare[0] <= spare[1];
    if (kept == 2'd2) spare[1] <= incoming;
  end

endmodule
