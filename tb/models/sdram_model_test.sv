// Directed check of the SDRAM model: data path, and one planted violation per fault code.
`timescale 1ns / 1ps
module sdram_model_test;

  // +fault=N plants one violation: 1 tRCD, 2 tRP, 3 tWR, 4 refresh interval, 5 tRRD
  int fault = 0;

  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [11:0] a = '0;
  logic [3:0]  dqm = 4'hF;
  logic [31:0] dq_out = '0;
  logic        dq_oe = 1'b0;
  wire  [31:0] dq;
  logic [31:0] captured [$];
  int          mismatches = 0;

  assign dq = dq_oe ? dq_out : 'z;

  always #5 clk = ~clk;

  sdram_model device (.clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq);

  // COMMANDS, DRIVEN ON THE RISING EDGE AS A REGISTERED CONTROLLER DOES
  task automatic issue(input logic [2:0] command, input logic [1:0] bank, input logic [11:0] address);
    @(posedge clk);
    {ras_n, cas_n, we_n} <= command;
    cs_n <= 1'b0;
    ba <= bank;
    a <= address;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) begin
      @(posedge clk);
      {cs_n, ras_n, cas_n, we_n} <= 4'b0111;
    end
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault));

    // POWER-UP
    #(100_010);
    cke <= 1'b1;
    issue(3'b010, 2'd0, 12'h400);
    idle(2);
    issue(3'b001, 2'd0, 12'h000);
    idle(6);
    issue(3'b001, 2'd0, 12'h000);
    idle(6);
    issue(3'b000, 2'd0, 12'h033);           // CL 3, sequential, burst of 8
    idle(2);

    // WRITE A BURST OF EIGHT
    issue(3'b011, 2'd1, 12'h123);
    idle(fault == 1 || fault == 5 ? 0 : 1);
    if (fault == 5) issue(3'b011, 2'd2, 12'h001);
    @(posedge clk);
    {cs_n, ras_n, cas_n, we_n} <= 4'b0100;
    ba <= 2'd1;
    a <= 12'h010;
    dqm <= 4'h0;
    dq_oe <= 1'b1;
    dq_out <= 32'hA000_0000;
    for (int word = 1; word < 8; word++) begin
      @(posedge clk);
      {cs_n, ras_n, cas_n, we_n} <= 4'b0111;
      dq_out <= 32'hA000_0000 + word;
    end
    if (fault != 3) @(posedge clk);
    {cs_n, ras_n, cas_n, we_n} <= 4'b0111;
    dq_oe <= 1'b0;
    dqm <= 4'hF;
    idle(fault == 3 ? 0 : 1);
    issue(3'b010, 2'd1, 12'h000);
    idle(fault == 2 ? 0 : 2);

    // READ IT BACK
    issue(3'b011, 2'd1, 12'h123);
    idle(2);
    @(posedge clk);
    {cs_n, ras_n, cas_n, we_n} <= 4'b0101;
    ba <= 2'd1;
    a <= 12'h410;                           // auto precharge
    dqm <= 4'h0;
    fork
      idle(12);
      begin
        // The command is seen on the next edge, data CAS latency later
        repeat (4) @(posedge clk);
        repeat (8) begin
          #1 captured.push_back(dq);
          @(posedge clk);
        end
      end
    join
    dqm <= 4'hF;

    // REFRESH UNTIL THE END, OR STARVE IT
    repeat (fault == 4 ? 12 : 3) #(15_625);
    if (fault != 4) issue(3'b001, 2'd0, 12'h000);
    idle(4);

    for (int word = 0; word < 8; word++)
      if (word >= captured.size() || captured[word] !== 32'hA000_0000 + word) begin
        mismatches++;
        $display("read word %0d: %h", word, word < captured.size() ? captured[word] : 'x);
      end
    if (captured.size() != 8) begin
      mismatches++;
      $display("read %0d words, expected 8", captured.size());
    end
    if (device.errors != 0 || mismatches != 0) begin
      $display("FAIL: %0d timing errors, %0d data mismatches", device.errors, mismatches);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
