// Simple dual-port RAM with one write port and one registered read port.
module ram_sdp #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  parameter bit COLLISION_FREE = 1'b0,  // no read uses a word written in the same cycle
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  wclk,
  input  logic                  wen,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,
  input  logic                  rclk,
  input  logic                  ren,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [WIDTH-1:0]      rdata
);

  if (COLLISION_FREE) begin : g_unchecked
    // Synthesis drops the read-during-write logic of a one-clock RAM here, so
    // a colliding read returns whatever the block RAM gives. Simulation returns
    // the inverted word instead, so that any use of it shows up in the checks.
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wclk) begin
      if (wen) mem[waddr] <= wdata;
    end

    always_ff @(posedge rclk) begin
`ifdef SYNTHESIS
      if (ren) rdata <= mem[raddr];
`else
      if (ren) rdata <= mem[raddr] ^ {WIDTH{wen && waddr == raddr}};
`endif
    end
  end else begin : g_checked
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wclk) begin
      if (wen) mem[waddr] <= wdata;
    end

    always_ff @(posedge rclk) begin
      if (ren) rdata <= mem[raddr];
    end
  end

endmodule
