// BUS ACCESS
// Requests are driven and replies sampled on the falling edge. The including
// testbench provides control_clk, the master_* signals, BUS_TIMEOUT and check.
logic [31:0] rdata;
logic error;

task automatic access(input logic [23:0] address, input logic write, input logic [31:0] wdata,
                      output logic [31:0] data, output logic failed);
  int cycles = 0;
  @(negedge control_clk);
  master_req = 1'b1;
  master_addr = address;
  master_write = write;
  master_wdata = wdata;
  @(negedge control_clk);
  master_req = 1'b0;
  while (!master_ack) begin
    @(negedge control_clk);
    cycles++;
    if (cycles > 4 * BUS_TIMEOUT) begin
      check(0, $sformatf("no acknowledge for address %06h", address));
      break;
    end
  end
  data = master_rdata;
  failed = master_error;
endtask

task automatic read_register(input logic [23:0] address, output logic [31:0] value);
  access(address, 1'b0, '0, value, error);
  check(!error, $sformatf("read %06h answered an error", address));
endtask

task automatic wait_cycles(input int cycles);
  repeat (cycles) @(negedge control_clk);
endtask
