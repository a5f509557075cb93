// Dual-clock FIFO with Gray-coded pointers and an optional frame commit.
module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 10,
  parameter bit COMMIT = 1'b0
) (
  input  logic                wclk,
  input  logic                wrst_n,
  input  logic                wvalid,
  output logic                wready,
  input  logic [WIDTH-1:0]    wdata,
  input  logic                wcommit,
  input  logic                wrewind,
  output logic [DEPTH_LOG2:0] wfill,

  input  logic                rclk,
  input  logic                rrst_n,
  output logic                rvalid,
  input  logic                rready,
  output logic [WIDTH-1:0]    rdata,
  output logic [DEPTH_LOG2:0] rfill
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // RESET HANDSHAKE
  // Each side stays in reset until the other side's reset has been seen and
  // released, so neither accepts a transfer while the logic behind it is reset.
  logic wside_rst_n;
  logic rside_rst_n;
  logic r_in_w;
  logic w_in_r;

  reset_sync sync_rrst (.clk(wclk), .arst_n(rrst_n & wrst_n), .rst_n(r_in_w));
  reset_sync sync_wrst (.clk(rclk), .arst_n(wrst_n & rrst_n), .rst_n(w_in_r));
  assign wside_rst_n = r_in_w;
  assign rside_rst_n = w_in_r;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [DEPTH_LOG2:0] read_gray;

  // WRITE SIDE
  logic [DEPTH_LOG2:0] write_ptr;
  logic [DEPTH_LOG2:0] published_ptr;
  logic [DEPTH_LOG2:0] published_gray;
  logic [DEPTH_LOG2:0] read_gray_in_w;
  logic [DEPTH_LOG2:0] read_ptr_in_w;
  logic [DEPTH_LOG2:0] write_next;
  logic wfull;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) sync_read_ptr (
    .clk(wclk), .rst_n(wside_rst_n), .d(read_gray), .q(read_gray_in_w)
  );
  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) read_ptr_in_w <= '0;
    else read_ptr_in_w <= from_gray(read_gray_in_w);
  end

  assign wfill = write_ptr - read_ptr_in_w;
  assign wready = wside_rst_n && !wfull;
  assign write_next = write_ptr + (DEPTH_LOG2 + 1)'(wvalid && wready);

  // The full flag is registered and uses the read pointer as last seen, which
  // only lags, so it may report full one cycle late to free but never early.
  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) wfull <= 1'b0;
    else wfull <= wfill == (DEPTH_LOG2 + 1)'(DEPTH)
                  || (wfill == (DEPTH_LOG2 + 1)'(DEPTH - 1) && wvalid && wready);
  end

  always_ff @(posedge wclk) begin
    if (wvalid && wready) mem[write_ptr[DEPTH_LOG2-1:0]] <= wdata;
  end

  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) begin
      write_ptr <= '0;
      published_ptr <= '0;
      published_gray <= '0;
    end else begin
      if (COMMIT && wrewind) begin
        write_ptr <= published_ptr;
      end else begin
        write_ptr <= write_next;
        if (!COMMIT || wcommit) begin
          published_ptr <= write_next;
          published_gray <= to_gray(write_next);
        end
      end
    end
  end

  // READ SIDE
  logic [DEPTH_LOG2:0] read_ptr;
  logic [DEPTH_LOG2:0] write_gray_in_r;
  logic [DEPTH_LOG2:0] write_ptr_in_r;
  logic fetch;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) sync_write_ptr (
    .clk(rclk), .rst_n(rside_rst_n), .d(published_gray), .q(write_gray_in_r)
  );
  always_ff @(posedge rclk or negedge rside_rst_n) begin
    if (!rside_rst_n) write_ptr_in_r <= '0;
    else write_ptr_in_r <= from_gray(write_gray_in_r);
  end

  assign rfill = write_ptr_in_r - read_ptr + (DEPTH_LOG2 + 1)'(rvalid);
  assign fetch = rside_rst_n && (write_ptr_in_r != read_ptr) && (!rvalid || rready);

  always_ff @(posedge rclk) begin
    if (fetch) rdata <= mem[read_ptr[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rclk or negedge rside_rst_n) begin
    if (!rside_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      rvalid <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
        rvalid <= 1'b1;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

endmodule
