// Register bus, identification, run control, resets, trigger, busy, link supervision, flash and PHY management.
module control_unit #(
  parameter int PHY_RESET_LOG2 = 19,
  parameter int BUS_TIMEOUT = 4096
) (
  // CLOCKS
  input  logic        control_clk,
  input  logic        memory_clk,
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        rx_clk,
  input  logic [7:0]  link_clk,
  input  logic        pll_a_locked,
  input  logic        pll_b_locked,
  input  logic [7:0]  image_variant,      // constant from the core

  // RESETS
  output logic        control_rst_n,
  output logic        memory_rst_n,
  output logic        core_rst_n,
  output logic        tx_rst_n,
  output logic        rx_rst_n,
  output logic [7:0]  link_rst_n,
  output logic        phy_reset_n,

  // BUS MASTER (ETHERNET, CONTROL DOMAIN)
  input  logic        master_req,
  input  logic [23:0] master_addr,
  input  logic        master_write,
  input  logic [31:0] master_wdata,
  output logic        master_ack,
  output logic [31:0] master_rdata,
  output logic        master_error,

  // ETHERNET SLAVE (CONTROL DOMAIN)
  output logic        eth_reg_req,
  output logic [23:0] eth_reg_addr,
  output logic        eth_reg_write,
  output logic [31:0] eth_reg_wdata,
  input  logic        eth_reg_ack,
  input  logic [31:0] eth_reg_rdata,
  input  logic        eth_reg_error,

  // READOUT CORE SLAVE (CORE DOMAIN)
  output logic        core_reg_req,
  output logic [23:0] core_reg_addr,
  output logic        core_reg_write,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic [31:0] core_reg_rdata,
  input  logic        core_reg_error,

  // EVENT BUILDER SLAVE (CORE DOMAIN)
  output logic        builder_reg_req,
  output logic [23:0] builder_reg_addr,
  output logic        builder_reg_write,
  output logic [31:0] builder_reg_wdata,
  input  logic        builder_reg_ack,
  input  logic [31:0] builder_reg_rdata,
  input  logic        builder_reg_error,

  // BUFFER MANAGER SLAVE (MEMORY DOMAIN)
  output logic        buffer_reg_req,
  output logic [7:0]  buffer_reg_addr,
  output logic        buffer_reg_write,
  output logic [31:0] buffer_reg_wdata,
  input  logic        buffer_reg_ack,
  input  logic [31:0] buffer_reg_rdata,
  input  logic        buffer_reg_error,

  // TRIGGER AND BUSY
  input  logic        trigger_in,
  output logic        busy_out,
  output logic [3:0]  fe_command,
  output logic        trigger_valid,      // core domain
  output logic [23:0] trigger_event,
  output logic [31:0] trigger_time,
  input  logic        reserve_busy,       // core domain
  output logic        refused_reserve_toggle,

  // LINKS
  input  logic [7:0]  link_locked,        // link domains
  input  logic [7:0]  link_clock_toggle,  // link domains
  output logic [7:0]  link_included,      // core domain

  // FLASH, RELOAD AND STATUS
  output logic        flash_clock,
  output logic        flash_clock_tristate,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        programn_out,
  output logic [3:0]  status_led,

  // PHY MANAGEMENT
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  import tpc_pkg::*;

  // REGISTER ADDRESSES
  // Offsets in the local window, 0x000000 to 0x0001FF
  localparam logic [8:0] REG_ID = 9'h000;
  localparam logic [8:0] REG_RUN_CONTROL = 9'h001;
  localparam logic [8:0] REG_RESET = 9'h002;
  localparam logic [8:0] REG_STATUS = 9'h003;
  localparam logic [8:0] REG_SCRATCH = 9'h004;
  localparam logic [8:0] REG_MDIO_COMMAND = 9'h010;
  localparam logic [8:0] REG_MDIO_DATA = 9'h011;
  localparam logic [8:0] REG_DEAD_TIME = 9'h100;
  localparam logic [8:0] REG_NEXT_EVENT = 9'h101;
  localparam logic [8:0] REG_ACCEPTED = 9'h102;
  localparam logic [8:0] REG_REFUSED_BUSY = 9'h103;
  localparam logic [8:0] REG_REFUSED_DEAD = 9'h104;
  localparam logic [8:0] REG_TIMESTAMP = 9'h105;
  localparam logic [8:0] REG_COMMAND = 9'h106;
  localparam logic [8:0] REG_BUSY_STATUS = 9'h107;
  localparam logic [8:0] REG_LINK_STATUS = 9'h110;
  localparam logic [8:0] REG_LINK_ENABLE = 9'h111;
  localparam logic [8:0] REG_STABLE_TIME = 9'h112;
  localparam logic [8:0] REG_EXCLUSIONS = 9'h118;   // eight registers

  // RESETS
  logic soft_memory;
  logic soft_core;
  logic soft_ethernet;
  logic [7:0] soft_link;
  logic [7:0] monitor_reset;
  logic [5:0] reset_request_n;
  logic [7:0] soft_link_active;

  reset_controller #(.PHY_RESET_LOG2(PHY_RESET_LOG2)) resets (
    .control_clk, .memory_clk, .core_clk, .tx_clk, .rx_clk, .link_clk,
    .pll_a_locked, .pll_b_locked,
    .soft_memory, .soft_core, .soft_ethernet, .soft_link,
    .monitor_link(monitor_reset),
    .control_rst_n, .memory_rst_n, .core_rst_n, .tx_rst_n, .rx_rst_n, .link_rst_n,
    .phy_reset_n, .soft_link_active, .request_n(reset_request_n)
  );

  // CONFIGURATION REGISTERS
  logic        run_enable;
  logic        busy_force;
  logic [31:0] scratch;
  logic [15:0] dead_time;
  logic [7:0]  link_enable;
  logic [15:0] stable_time;
  logic        clear_counters;
  logic        load_event;
  logic        command_start;
  logic        mdio_start;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  // TRIGGER
  logic reserve_busy_sync;
  logic record_ready;
  logic record_valid;
  logic [23:0] record_event;
  logic [31:0] record_time;
  logic command_busy;
  logic [23:0] next_event;
  logic [31:0] timestamp;
  logic [31:0] accepted;
  logic [31:0] refused_busy;
  logic [31:0] refused_dead;
  logic [5:0] busy_status;

  logic trigger_up;
  logic trigger_core_up;
  logic record_pending;
  logic record_arrived;
  logic record_delayed;
  logic record_ack;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_reserve (
    .clk(control_clk), .rst_n(control_rst_n), .d(reserve_busy), .q(reserve_busy_sync)
  );

  trigger_unit trigger (
    .clk(control_clk), .rst_n(control_rst_n),
    .trigger_in, .run_enable, .busy_force,
    .reserve_busy(reserve_busy_sync), .record_ready, .record_pending,
    .dead_time, .clear_counters,
    .load_event, .load_event_value(master_wdata[23:0]),
    .command_start, .command_word(master_wdata),
    .record_valid, .record_event, .record_time,
    .busy_out, .fe_command, .command_busy,
    .next_event, .timestamp, .accepted, .refused_busy, .refused_dead, .busy_status,
    .refused_reserve_toggle
  );

  // TRIGGER CROSSING
  // A record crosses to the core domain as a pulse and comes back as an
  // acknowledge. The record registers hold their value for the 26 clocks of
  // the trigger message, far longer than the round trip, so the core side
  // samples them directly. Both sides restart on either reset, and the path
  // counts as busy until both are out of reset.
  reset_sync trigger_control_reset (.clk(control_clk), .arst_n(control_rst_n & core_rst_n), .rst_n(trigger_up));
  reset_sync trigger_core_reset (.clk(core_clk), .arst_n(control_rst_n & core_rst_n), .rst_n(trigger_core_up));

  pulse_sync record_crossing (
    .src_clk(control_clk), .src_rst_n(trigger_up), .src_pulse(record_valid),
    .dst_clk(core_clk), .dst_rst_n(trigger_core_up), .dst_pulse(record_arrived)
  );
  pulse_sync record_ack_crossing (
    .src_clk(core_clk), .src_rst_n(trigger_core_up), .src_pulse(trigger_valid),
    .dst_clk(control_clk), .dst_rst_n(trigger_up), .dst_pulse(record_ack)
  );

  assign record_ready = trigger_up;

  always_ff @(posedge control_clk or negedge trigger_up) begin
    if (!trigger_up) record_pending <= 1'b0;
    else if (record_valid) record_pending <= 1'b1;
    else if (record_ack) record_pending <= 1'b0;
  end

  // Two registers behind the pulse keep trigger_valid four core clocks after
  // the record, the latency of a dual-clock FIFO.
  always_ff @(posedge core_clk or negedge trigger_core_up) begin
    if (!trigger_core_up) begin
      record_delayed <= 1'b0;
      trigger_valid <= 1'b0;
    end else begin
      record_delayed <= record_arrived;
      trigger_valid <= record_delayed;
    end
  end

  assign trigger_event = record_event;
  assign trigger_time = record_time;

  // LINK MONITOR
  logic [7:0] included;
  logic [7:0] alive;
  logic [7:0] locked_status;
  logic [7:0][15:0] exclusions;

  link_monitor monitor (
    .clk(control_clk), .rst_n(control_rst_n),
    .clock_toggle(link_clock_toggle), .locked(link_locked),
    .enable(link_enable), .host_reset(soft_link_active), .stable_time,
    .included, .alive, .locked_status,
    .link_reset(monitor_reset), .exclusions
  );

  logic core_side_rst_n;

  reset_copy core_side_reset (.clk(core_clk), .rst_n(core_rst_n), .unit_rst_n(core_side_rst_n));

  sync_bits #(.WIDTH(8), .RESET_VALUE('1)) sync_included (
    .clk(core_clk), .rst_n(core_side_rst_n), .d(included), .q(link_included)
  );

  // BUS DECODE
  typedef enum logic [2:0] {
    TARGET_LOCAL, TARGET_ETHERNET, TARGET_CORE, TARGET_BUFFER, TARGET_FLASH, TARGET_NONE
  } target_t;

  function automatic target_t decode(input logic [23:8] page);
    if (page[23:9] == '0) return TARGET_LOCAL;                          // 0x000000-0x0001FF
    if (page == 16'h0002) return TARGET_BUFFER;
    if (page == 16'h0003) return TARGET_ETHERNET;
    if (page == 16'h0004) return TARGET_FLASH;
    if (page[23:12] == 12'h001 && page[11:8] <= 4'h8) return TARGET_CORE;
    if (page[23:15] == 9'h001) return TARGET_CORE;                      // 0x008000-0x00FFFF
    return TARGET_NONE;
  endfunction

  logic        bus_busy;
  target_t     target;
  logic [23:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic [$clog2(BUS_TIMEOUT+1)-1:0] bus_timer;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        local_error;
  logic        cross_req;
  logic        cross_cancel;
  logic        issue;
  logic        bus_timeout;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;
  logic        buffer_req;
  logic        buffer_cancel;
  logic        buffer_ack;
  logic [31:0] buffer_rdata;
  logic        buffer_error;
  logic        flash_select;
  logic        flash_ack;
  logic [31:0] flash_rdata;
  logic        flash_error;
  logic        slave_ack;
  logic [31:0] slave_rdata;
  logic        slave_error;

  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      bus_busy <= 1'b0;
      target <= TARGET_NONE;
      bus_addr <= '0;
      bus_write <= 1'b0;
      bus_wdata <= '0;
      bus_timer <= '0;
      master_ack <= 1'b0;
      master_rdata <= '0;
      master_error <= 1'b0;
    end else begin
      master_ack <= 1'b0;
      if (!bus_busy) begin
        bus_timer <= '0;
        if (master_req) begin
          bus_busy <= 1'b1;
          target <= decode(master_addr[23:8]);
          bus_addr <= master_addr;
          bus_write <= master_write;
          bus_wdata <= master_wdata;
        end
      end else begin
        bus_timer <= bus_timer + 1'b1;
        if (target == TARGET_NONE) begin
          bus_busy <= 1'b0;
          master_ack <= 1'b1;
          master_rdata <= '0;
          master_error <= 1'b1;
        end else if (slave_ack) begin
          bus_busy <= 1'b0;
          master_ack <= 1'b1;
          master_rdata <= slave_rdata;
          master_error <= slave_error;
        end else if (bus_timeout) begin
          bus_busy <= 1'b0;
          master_ack <= 1'b1;
          master_rdata <= '0;
          master_error <= 1'b1;
        end
      end
    end
  end

  assign slave_ack = local_ack || flash_ack || cross_ack || buffer_ack || (target == TARGET_ETHERNET && eth_reg_ack);
  assign slave_rdata = local_ack ? local_rdata : flash_ack ? flash_rdata : cross_ack ? cross_rdata :
                       buffer_ack ? buffer_rdata : eth_reg_rdata;
  assign slave_error = local_ack ? local_error : flash_ack ? flash_error : cross_ack ? cross_error :
                       buffer_ack ? buffer_error : eth_reg_error;

  // One request pulse per access, in the cycle after the decode.
  assign bus_timeout = bus_timer == ($clog2(BUS_TIMEOUT+1))'(BUS_TIMEOUT);
  assign cross_cancel = bus_busy && bus_timeout && target == TARGET_CORE;
  assign buffer_cancel = bus_busy && bus_timeout && target == TARGET_BUFFER;

  assign issue = bus_busy && bus_timer == '0;
  assign eth_reg_req = issue && target == TARGET_ETHERNET;
  assign eth_reg_addr = bus_addr;
  assign eth_reg_write = bus_write;
  assign eth_reg_wdata = bus_wdata;
  assign cross_req = issue && target == TARGET_CORE;
  assign buffer_req = issue && target == TARGET_BUFFER;
  assign flash_select = issue && target == TARGET_FLASH;

  // LOCAL REGISTERS
  logic       local_select;
  logic [8:0] local_addr;

  assign local_select = issue && target == TARGET_LOCAL;
  assign local_addr = bus_addr[8:0];

  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      local_ack <= 1'b0;
      local_rdata <= '0;
      local_error <= 1'b0;
      run_enable <= 1'b0;
      busy_force <= 1'b0;
      scratch <= '0;
      dead_time <= 16'd50;
      link_enable <= '1;
      stable_time <= 16'd1;
      clear_counters <= 1'b0;
      load_event <= 1'b0;
      command_start <= 1'b0;
      mdio_start <= 1'b0;
      {soft_link, soft_ethernet, soft_core, soft_memory} <= '0;
    end else begin
      local_ack <= local_select;
      local_rdata <= '0;
      local_error <= 1'b0;
      clear_counters <= 1'b0;
      load_event <= 1'b0;
      command_start <= 1'b0;
      mdio_start <= 1'b0;
      {soft_link, soft_ethernet, soft_core, soft_memory} <= '0;

      if (local_select) begin
        if (bus_write) begin
          unique case (local_addr)
            REG_RUN_CONTROL: begin
              run_enable <= bus_wdata[0];
              busy_force <= bus_wdata[1];
              clear_counters <= bus_wdata[0] && !run_enable;
            end
            REG_RESET: begin
              soft_memory <= bus_wdata[0];
              soft_core <= bus_wdata[1];
              soft_ethernet <= bus_wdata[2];
              soft_link <= bus_wdata[15:8];
            end
            REG_SCRATCH: scratch <= bus_wdata;
            REG_MDIO_COMMAND: begin
              if (mdio_busy) local_error <= 1'b1;
              else mdio_start <= 1'b1;
            end
            REG_DEAD_TIME: dead_time <= bus_wdata[15:0];
            REG_NEXT_EVENT: load_event <= 1'b1;
            REG_COMMAND: begin
              if (command_busy) local_error <= 1'b1;
              else command_start <= 1'b1;
            end
            REG_LINK_ENABLE: link_enable <= bus_wdata[7:0];
            REG_STABLE_TIME: stable_time <= bus_wdata[15:0];
            default: local_error <= 1'b1;
          endcase
        end else begin
          unique casez (local_addr)
            REG_ID: local_rdata <= {ID_MAGIC, ID_VERSION, image_variant};
            REG_RUN_CONTROL: local_rdata <= {30'd0, busy_force, run_enable};
            REG_RESET: local_rdata <= '0;
            REG_STATUS: local_rdata <= {25'd0, phy_reset_n, reset_request_n};
            REG_SCRATCH: local_rdata <= scratch;
            REG_MDIO_COMMAND: local_rdata <= {31'd0, mdio_busy};
            REG_MDIO_DATA: local_rdata <= {16'd0, mdio_read_data};
            REG_DEAD_TIME: local_rdata <= {16'd0, dead_time};
            REG_NEXT_EVENT: local_rdata <= {8'd0, next_event};
            REG_ACCEPTED: local_rdata <= accepted;
            REG_REFUSED_BUSY: local_rdata <= refused_busy;
            REG_REFUSED_DEAD: local_rdata <= refused_dead;
            REG_TIMESTAMP: local_rdata <= timestamp;
            REG_COMMAND: local_rdata <= {31'd0, command_busy};
            REG_BUSY_STATUS: local_rdata <= {26'd0, busy_status};
            REG_LINK_STATUS: local_rdata <= {8'd0, locked_status, alive, included};
            REG_LINK_ENABLE: local_rdata <= {24'd0, link_enable};
            REG_STABLE_TIME: local_rdata <= {16'd0, stable_time};
            {REG_EXCLUSIONS[8:3], 3'b???}: local_rdata <= {16'd0, exclusions[local_addr[2:0]]};
            default: local_error <= 1'b1;
          endcase
        end
      end
    end
  end

  // CORE-DOMAIN SLAVES
  logic        core_req;
  logic [23:0] core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        builder_selected;

  register_crossing core_crossing (
    .src_clk(control_clk), .src_rst_n(control_rst_n),
    .src_req(cross_req), .src_cancel(cross_cancel), .src_addr(bus_addr), .src_write(bus_write), .src_wdata(bus_wdata),
    .src_ack(cross_ack), .src_rdata(cross_rdata), .src_error(cross_error),
    .dst_clk(core_clk), .dst_rst_n(core_side_rst_n),
    .dst_req(core_req), .dst_addr(core_addr), .dst_write(core_write), .dst_wdata(core_wdata),
    .dst_ack(core_ack), .dst_rdata(core_rdata), .dst_error(core_error)
  );

  // The window select is a core register, so the reply multiplexer below is
  // one LUT deep. The address is held from before the request level rises,
  // so the select has settled for several core cycles when core_req arrives.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) builder_selected <= 1'b0;
    else builder_selected <= core_addr[23:8] == 16'h0018;
  end

  // The core's request leaves from a flip-flop, so that no shell LUT is
  // packed with the core's input register into one slice.
  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) core_reg_req <= 1'b0;
    else core_reg_req <= core_req && !builder_selected;
  end

  assign core_reg_addr = core_addr;
  assign core_reg_write = core_write;
  assign core_reg_wdata = core_wdata;
  assign builder_reg_req = core_req && builder_selected;
  assign builder_reg_addr = core_addr;
  assign builder_reg_write = core_write;
  assign builder_reg_wdata = core_wdata;

  assign core_ack = builder_selected ? builder_reg_ack : core_reg_ack;
  assign core_rdata = builder_selected ? builder_reg_rdata : core_reg_rdata;
  assign core_error = builder_selected ? builder_reg_error : core_reg_error;

  // BUFFER MANAGER SLAVE
  logic memory_side_rst_n;
  logic [23:0] buffer_addr;

  reset_copy memory_side_reset (.clk(memory_clk), .rst_n(memory_rst_n), .unit_rst_n(memory_side_rst_n));

  register_crossing buffer_crossing (
    .src_clk(control_clk), .src_rst_n(control_rst_n),
    .src_req(buffer_req), .src_cancel(buffer_cancel), .src_addr(bus_addr), .src_write(bus_write), .src_wdata(bus_wdata),
    .src_ack(buffer_ack), .src_rdata(buffer_rdata), .src_error(buffer_error),
    .dst_clk(memory_clk), .dst_rst_n(memory_side_rst_n),
    .dst_req(buffer_reg_req), .dst_addr(buffer_addr), .dst_write(buffer_reg_write), .dst_wdata(buffer_reg_wdata),
    .dst_ack(buffer_reg_ack), .dst_rdata(buffer_reg_rdata), .dst_error(buffer_reg_error)
  );

  assign buffer_reg_addr = buffer_addr[7:0];

  // FLASH AND RELOAD
  flash_controller flash (
    .clk(control_clk), .rst_n(control_rst_n), .image_variant,
    .reg_select(flash_select), .reg_addr(bus_addr[7:0]), .reg_write(bus_write), .reg_wdata(bus_wdata),
    .reg_ack(flash_ack), .reg_rdata(flash_rdata), .reg_error(flash_error),
    .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso, .programn_out
  );

  // PHY MANAGEMENT
  mdio_master management (
    .clk(control_clk), .rst_n(control_rst_n),
    .start(mdio_start), .write(bus_wdata[26]), .phy_address(bus_wdata[25:21]),
    .register_address(bus_wdata[20:16]), .write_data(bus_wdata[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // STATUS LIGHTS
  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) status_led <= '0;
    else status_led <= {&included, busy_out, run_enable, reset_request_n[2]};
  end

endmodule
