// Output buffers of a link pair in one block RAM, each link with its own output register.
module pair_buffer #(
  parameter int WIDTH = 98,
  parameter int DEPTH = 32,   // entries per link
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_link,
  input  logic [WIDTH-1:0]      in_data,
  output logic [1:0]            out_valid,
  input  logic [1:0]            out_ready,
  output logic [1:0][WIDTH-1:0] out_data
);

  // The pointers carry a wrap bit, so a link's RAM is empty when they match
  // and full when they differ in the wrap bit only.
  logic [1:0][ADDRESS_WIDTH:0] write_pointer;
  logic [1:0][ADDRESS_WIDTH:0] read_pointer;
  logic [1:0] empty;
  logic [1:0] full;
  logic write;

  for (genvar link = 0; link < 2; link++) begin : g_count
    assign empty[link] = write_pointer[link] == read_pointer[link];
    assign full[link] = write_pointer[link] == {~read_pointer[link][ADDRESS_WIDTH],
                                                read_pointer[link][ADDRESS_WIDTH-1:0]};
  end

  assign in_ready = rst_n && !full[in_link];
  assign write = in_valid && in_ready;

  // READ SCHEDULE
  // A link is read when its output register is free or being emptied and no
  // read for it is still on the way, so each link gets at most one entry
  // every second cycle and the two links can share the read port.
  logic [1:0] wanted;
  logic [1:0] pending;        // RAM output holds the entry of this link
  logic read_link;
  logic last_read;
  logic read;

  for (genvar link = 0; link < 2; link++) begin : g_want
    assign wanted[link] = !empty[link] && !pending[link] && (!out_valid[link] || out_ready[link]);
  end

  assign read_link = &wanted ? ~last_read : wanted[1];
  assign read = |wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pending <= '0;
      last_read <= 1'b0;
    end else begin
      if (write) write_pointer[in_link] <= write_pointer[in_link] + 1'b1;
      if (read) begin
        read_pointer[read_link] <= read_pointer[read_link] + 1'b1;
        last_read <= read_link;
      end
      pending <= read ? 2'b01 << read_link : 2'b00;
    end
  end

  // STORAGE
  logic [WIDTH-1:0] read_data;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(2 * DEPTH), .COLLISION_FREE(1)) memory (
    .wclk(clk), .wen(write), .waddr({in_link, write_pointer[in_link][ADDRESS_WIDTH-1:0]}),
    .wdata(in_data),
    .rclk(clk), .ren(read), .raddr({read_link, read_pointer[read_link][ADDRESS_WIDTH-1:0]}),
    .rdata(read_data)
  );

  // OUTPUT REGISTERS
  for (genvar link = 0; link < 2; link++) begin : g_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) out_valid[link] <= 1'b0;
      else if (pending[link]) out_valid[link] <= 1'b1;
      else if (out_ready[link]) out_valid[link] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (pending[link]) out_data[link] <= read_data;
    end
  end

endmodule
