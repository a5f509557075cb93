// Requests are driven and replies sampled on the falling edge.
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

task automatic expect_read(input logic [23:0] address, input logic [31:0] value);
  access(address, 1'b0, '0, rdata, error);
  check(!error && rdata == value,
        $sformatf("read %06h gave %08h error %0b, expected %08h", address, rdata, error, value));
endtask

task automatic expect_error(input logic [23:0] address, input logic write);
  access(address, write, 32'h5A5A_5A5A, rdata, error);
  check(error, $sformatf("%s %06h did not answer an error", write ? "write" : "read", address));
endtask

task automatic write_register(input logic [23:0] address, input logic [31:0] value);
  access(address, 1'b1, value, rdata, error);
  check(!error, $sformatf("write %06h answered an error", address));
endtask

task automatic read_register(input logic [23:0] address, output logic [31:0] value);
  access(address, 1'b0, '0, value, error);
  check(!error, $sformatf("read %06h answered an error", address));
endtask
