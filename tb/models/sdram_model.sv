// Behavioural 32-bit SDR SDRAM (4 banks x 4096 rows x 512 columns) with timing checks.
`timescale 1ns / 1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module sdram_model #(
  parameter real T_RCD = 18.0,             // ns
  parameter real T_RP = 18.0,
  parameter real T_RAS = 42.0,
  parameter real T_RC = 60.0,
  parameter real T_RRD = 12.0,
  parameter real T_RFC = 60.0,
  parameter int  T_WR_CLOCKS = 2,
  parameter int  T_MRD_CLOCKS = 2,
  parameter real T_REFI = 64.0e6 / 4096.0, // average refresh interval
  parameter int  REFRESH_POSTPONE = 8,
  parameter real T_INIT = 100000.0,        // power-up wait before the first command
  parameter real T_AC = 5.4,               // clock to data out
  parameter real T_OH = 2.7,               // data out hold
  parameter real T_INPUT = 1.0,            // board delay of command and write data
  parameter real T_RETURN = 0.0,           // board and input delay of read data
  parameter bit  STOP_ON_ERROR = 1'b0
) (
  input         clk,
  input         cke,
  input         cs_n,
  input         ras_n,
  input         cas_n,
  input         we_n,
  input  [1:0]  ba,
  input  [11:0] a,
  input  [3:0]  dqm,
  inout  [31:0] dq
);

  // INPUT PATH
  // Inputs are seen through a short board delay so that a controller whose
  // outputs change on the same simulated edge as the memory clock is still
  // sampled with the values it set up before that edge.
  wire        cke_in, cs_n_in, ras_n_in, cas_n_in, we_n_in;
  wire [1:0]  ba_in;
  wire [11:0] a_in;
  wire [3:0]  dqm_in;
  wire [31:0] dq_in;
  assign #(T_INPUT) {cke_in, cs_n_in, ras_n_in, cas_n_in, we_n_in} = {cke, cs_n, ras_n, cas_n, we_n};
  assign #(T_INPUT) ba_in = ba;
  assign #(T_INPUT) a_in = a;
  assign #(T_INPUT) dqm_in = dqm;
  assign #(T_INPUT) dq_in = dq;

  // STORAGE
  bit [31:0] memory [0:(1 << 23) - 1];

  // STATE
  bit          trace = 1'b0;
  int unsigned errors = 0;
  int unsigned words_written = 0;
  localparam int RATE_SPAN_US = 1 << 17;
  int unsigned words_written_in_us [RATE_SPAN_US];  // write rate, per microsecond of simulated time
  int unsigned commands = 0;
  int unsigned refreshes = 0;
  int          cycle = 0;
  real         first_edge = -1.0;

  bit          bank_active [4];
  int          bank_row [4];
  real         bank_activated [4];
  real         bank_precharged [4];
  int          bank_last_write [4];
  int          bank_auto_precharge [4];

  real         last_activate = -1.0e9;
  real         last_refresh = -1.0e9;
  real         first_refresh = -1.0;
  int          mode_cycle = -1000;
  bit          mode_set = 1'b0;
  int          init_refreshes = 0;

  int          burst_length = 1;
  bit          burst_interleaved = 1'b0;
  int          cas_latency = 3;
  bit          single_write = 1'b0;

  // Column bursts in progress
  bit          read_burst = 1'b0;
  bit          write_burst = 1'b0;
  int          burst_bank;
  int          burst_start;
  int          burst_index;

  // Read output pipeline, indexed by the clock at which the word is sampled
  bit          pipe_valid [8];
  bit [22:0]   pipe_address [8];
  bit [3:0]    pipe_mask [8];

  logic [3:0]  dq_enable = '0;
  logic [31:0] dq_data = '0;
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign dq[lane*8 +: 8] = dq_enable[lane] ? dq_data[lane*8 +: 8] : 8'hzz;
  end

  // REPORTING
  task automatic violation(input string message);
    errors++;
    $display("%0t %m: ERROR %s", $time, message);
    if (STOP_ON_ERROR) $fatal(1, "%m: SDRAM timing violation");
  endtask

  task automatic check_since(input real since, input real minimum, input string what);
    if ($realtime - since < minimum - 0.001)
      violation($sformatf("%s %.2f ns, needs %.2f ns", what, $realtime - since, minimum));
  endtask

  function automatic logic [2:0] slot_of(input int clock);
    return 3'(clock % 8);
  endfunction

  function automatic bit [22:0] column_address(input int bank, input int row, input int column);
    return 23'((bank * 4096 + row) * 512 + column);
  endfunction

  // Column of the n-th word of a burst, sequential or interleaved within its length
  function automatic int burst_column(input int start, input int index);
    int span;
    span = (burst_length > 8) ? 512 : burst_length;
    if (burst_interleaved && burst_length <= 8)
      return (start & ~(span - 1)) | ((start ^ index) & (span - 1));
    return (start & ~(span - 1)) | ((start + index) & (span - 1));
  endfunction

  task automatic drive_output(input bit [31:0] word, input bit [3:0] mask);
    #(T_OH + T_RETURN) dq_data = 'x;
    #(T_AC - T_OH);
    dq_data = word;
    dq_enable = ~mask;
  endtask

  // INTERNAL PRECHARGE
  task automatic close_bank(input int bank);
    if (bank_active[bank]) begin
      check_since(bank_activated[bank], T_RAS, $sformatf("tRAS bank %0d", bank));
      if (cycle - bank_last_write[bank] < T_WR_CLOCKS)
        violation($sformatf("tWR bank %0d, %0d clocks after the last write data", bank,
                            cycle - bank_last_write[bank]));
      bank_precharged[bank] = $realtime;
    end
    bank_active[bank] = 1'b0;
    bank_auto_precharge[bank] = -1;
    if ((read_burst || write_burst) && burst_bank == bank) begin
      read_burst = 1'b0;
      write_burst = 1'b0;
    end
  endtask

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_active[bank] = 1'b0;
      bank_row[bank] = 0;
      bank_activated[bank] = -1.0e9;
      bank_precharged[bank] = -1.0e9;
      bank_last_write[bank] = -1000;
      bank_auto_precharge[bank] = -1;
    end
    for (int entry = 0; entry < 8; entry++) pipe_valid[entry] = 1'b0;
    trace = $test$plusargs("sdram_trace");
  end

  // CLOCK EDGE
  always @(posedge clk) begin
    int bank;
    bit command_valid;
    bit [2:0] command;
    logic [2:0] slot;

    cycle++;
    if (first_edge < 0.0) first_edge = $realtime;

    // Auto precharge due this clock
    for (int b = 0; b < 4; b++)
      if (bank_auto_precharge[b] == cycle) close_bank(b);

    // Refresh interval
    if (first_refresh >= 0.0 &&
        $realtime - first_refresh > (refreshes + REFRESH_POSTPONE) * T_REFI)
      violation($sformatf("refresh interval, %0d refreshes in %.0f ns", refreshes,
                          $realtime - first_refresh));

    // Data-out mask, two clocks of latency
    pipe_mask[slot_of(cycle + 2)] = dqm_in;

    command_valid = cke_in && !cs_n_in && !(ras_n_in && cas_n_in && we_n_in);
    command = {ras_n_in, cas_n_in, we_n_in};
    bank = int'(ba_in);

    if (!cke_in && first_refresh >= 0.0)
      violation("CKE low after initialisation, power-down and self refresh are not modelled");

    if (command_valid) begin
      commands++;
      if ($realtime - first_edge < T_INIT - 0.001)
        violation($sformatf("command %b before the %.0f ns power-up wait", command, T_INIT));
      if (cycle - mode_cycle < T_MRD_CLOCKS)
        violation($sformatf("tMRD, command %0d clocks after the mode register", cycle - mode_cycle));
      if (command != 3'b001)
        check_since(last_refresh, T_RFC, "tRFC");
    end

    if (command_valid && trace)
      $display("%0t sdram: command %b bank %0d address %h dqm %h", $time, command, bank, a_in, dqm_in);

    if (command_valid) begin
      case (command)

        // ACTIVATE
        3'b011: begin
          if (!mode_set || init_refreshes < 2)
            violation("ACTIVATE before mode register and two refreshes");
          if (bank_active[bank])
            violation($sformatf("ACTIVATE to open bank %0d", bank));
          check_since(bank_precharged[bank], T_RP, $sformatf("tRP bank %0d", bank));
          check_since(bank_activated[bank], T_RC, $sformatf("tRC bank %0d", bank));
          check_since(last_activate, T_RRD, "tRRD");
          bank_active[bank] = 1'b1;
          bank_row[bank] = int'(a_in);
          bank_activated[bank] = $realtime;
          last_activate = $realtime;
        end

        // READ AND WRITE
        3'b101, 3'b100: begin
          if (!bank_active[bank])
            violation($sformatf("%s to closed bank %0d", command[0] ? "READ" : "WRITE", bank));
          else if (bank_auto_precharge[bank] >= 0)
            violation($sformatf("column command to bank %0d during its auto precharge", bank));
          check_since(bank_activated[bank], T_RCD, $sformatf("tRCD bank %0d", bank));
          read_burst = command[0];
          write_burst = !command[0];
          burst_bank = bank;
          burst_start = int'(a_in[8:0]);
          burst_index = 0;
          if (!command[0]) begin
            // Write data from now on would collide with read data still leaving
            if (pipe_valid[slot_of(cycle)] && pipe_mask[slot_of(cycle)] != 4'hF)
              violation("WRITE while read data is driven, DQM must mask it");
            for (int ahead = 0; ahead < 8; ahead++) pipe_valid[slot_of(cycle + ahead)] = 1'b0;
          end
          if (a_in[10] && bank_active[bank])
            bank_auto_precharge[bank] = command[0] ? cycle + burst_length
                                      : cycle + (single_write ? 1 : burst_length) - 1 + T_WR_CLOCKS;
        end

        // BURST TERMINATE
        3'b110: begin
          read_burst = 1'b0;
          write_burst = 1'b0;
        end

        // PRECHARGE
        3'b010: begin
          if (a_in[10]) for (int b = 0; b < 4; b++) close_bank(b);
          else close_bank(bank);
        end

        // AUTO REFRESH
        3'b001: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b]) violation($sformatf("REFRESH with bank %0d open", b));
            check_since(bank_precharged[b], T_RP, $sformatf("tRP before REFRESH, bank %0d", b));
          end
          check_since(last_refresh, T_RFC, "tRFC between refreshes");
          last_refresh = $realtime;
          if (first_refresh < 0.0) first_refresh = $realtime;
          refreshes++;
          if (!mode_set || init_refreshes < 2) init_refreshes++;
        end

        // LOAD MODE REGISTER
        3'b000: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b]) violation($sformatf("LOAD MODE with bank %0d open", b));
            check_since(bank_precharged[b], T_RP, $sformatf("tRP before LOAD MODE, bank %0d", b));
          end
          case (a_in[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = 512;
            default: violation($sformatf("reserved burst length code %0d", a_in[2:0]));
          endcase
          burst_interleaved = a_in[3];
          cas_latency = int'(a_in[6:4]);
          if (cas_latency != 2 && cas_latency != 3)
            violation($sformatf("unsupported CAS latency %0d", cas_latency));
          single_write = a_in[9];
          mode_set = 1'b1;
          mode_cycle = cycle;
        end

        default: ;
      endcase
    end

    // Burst column access this clock
    if (read_burst || write_burst) begin
      bit [22:0] address;
      address = column_address(burst_bank, bank_row[burst_bank], burst_column(burst_start, burst_index));
      if (write_burst) begin
        for (int lane = 0; lane < 4; lane++)
          if (!dqm_in[lane]) memory[address][lane*8 +: 8] = dq_in[lane*8 +: 8];
        bank_last_write[burst_bank] = cycle;
        if (dqm_in != 4'hF) begin
          words_written++;
          if ($realtime / 1000.0 < RATE_SPAN_US) words_written_in_us[int'($realtime / 1000.0)]++;
        end
        if (trace) $display("%0t sdram: write %h = %h mask %h", $time, address, dq_in, dqm_in);
      end else begin
        slot = slot_of(cycle + cas_latency);
        pipe_valid[slot] = 1'b1;
        pipe_address[slot] = address;
      end
      burst_index++;
      if (burst_index >= ((write_burst && single_write) ? 1 : burst_length)) begin
        read_burst = 1'b0;
        write_burst = 1'b0;
      end
    end

    // Data out for the next clock, valid from T_AC after this edge
    slot = slot_of(cycle + 1);
    if (pipe_valid[slot]) begin
      pipe_valid[slot] = 1'b0;
      if (trace) $display("%0t sdram: read %h = %h mask %h", $time, pipe_address[slot],
                          memory[pipe_address[slot]], pipe_mask[slot]);
      fork
        drive_output(memory[pipe_address[slot]], pipe_mask[slot]);
      join_none
    end else if (dq_enable != 4'h0) begin
      fork
        #(T_OH + T_RETURN) dq_enable = 4'h0;
      join_none
    end
  end

  // SUMMARY
  final
    $display("%m: %0d commands, %0d refreshes, %0d timing errors", commands, refreshes, errors);

endmodule
