// Four-state check of the Ethernet unit's outputs after reset.
`timescale 1ns / 1ps

module tb_eth_xcheck;

  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic control_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic control_rst_n = 1'b0;

  always #4.1 rx_clk = ~rx_clk;
  always #4 tx_clk = ~tx_clk;
  always #10 control_clk = ~control_clk;

  logic [3:0]  txd_rise;
  logic [3:0]  txd_fall;
  logic        tx_ctl_rise;
  logic        tx_ctl_fall;
  logic        rd_req_valid;
  logic [22:0] rd_req_addr;
  logic [9:0]  rd_req_len;
  logic        rd_ready;
  logic [23:0] ack_ptr;
  logic        master_req;
  logic [23:0] master_addr;
  logic        master_write;
  logic [31:0] master_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_req = 1'b0;
  int          unknown = 0;
  int          samples = 0;
  int          acks = 0;

  ethernet_unit dut (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .rxd_rise(4'h0), .rxd_fall(4'h0),
    .rx_ctl_rise(1'b0), .rx_ctl_fall(1'b0),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n), .txd_rise(txd_rise), .txd_fall(txd_fall),
    .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
    .rd_req_valid(rd_req_valid), .rd_req_ready(1'b1), .rd_req_addr(rd_req_addr),
    .rd_req_len(rd_req_len), .rd_valid(1'b0), .rd_ready(rd_ready), .rd_data(32'h0),
    .wr_ptr(24'h0), .ack_ptr(ack_ptr),
    .control_clk(control_clk), .control_rst_n(control_rst_n),
    .master_req(master_req), .master_addr(master_addr), .master_write(master_write),
    .master_wdata(master_wdata), .master_ack(1'b0), .master_rdata(32'h0), .master_error(1'b0),
    .reg_req(reg_req), .reg_addr(24'h000302), .reg_write(1'b0), .reg_wdata(32'h0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .session_rst_n(control_rst_n), .ack_held(24'h0), .ring_ready(1'b1)
  );

  always @(posedge tx_clk) begin
    if (tx_rst_n) begin
      samples++;
      if ((^{txd_rise, txd_fall, tx_ctl_rise, tx_ctl_fall, rd_req_valid, rd_ready, ack_ptr}) === 1'bx) begin
        if (unknown == 0)
          $display("unknown at %0t: txd %b %b ctl %b %b rd_req %b rd_ready %b ack %h", $time, txd_rise,
                   txd_fall, tx_ctl_rise, tx_ctl_fall, rd_req_valid, rd_ready, ack_ptr);
        unknown++;
      end
    end
  end

  always @(posedge control_clk) begin
    if (control_rst_n) begin
      if ((^{master_req, reg_ack}) === 1'bx) begin
        if (unknown < 3) $display("unknown at %0t: master_req %b reg_ack %b", $time, master_req, reg_ack);
        unknown++;
      end
      if (reg_ack) begin
        acks++;
        if ((^{reg_rdata, reg_error}) === 1'bx || reg_error || reg_rdata != 32'hC0A80114) unknown++;
      end
    end
  end

  initial begin
    #50 control_rst_n = 1'b1;
    #20 tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (50) @(negedge control_clk);
    reg_req = 1'b1;
    @(negedge control_clk);
    reg_req = 1'b0;
    repeat (100) @(negedge control_clk);
    $display("%0d outputs sampled, %0d unknown or wrong, %0d register answers", samples, unknown, acks);
    if (unknown != 0 || acks != 1 || samples == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "unknown output after reset");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
