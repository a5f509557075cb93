// SPI access to the configuration flash, its page buffer and the PROGRAMN reload.
module flash_controller
  import tpc_pkg::*;
#(
  parameter int PROGRAM_TIMEOUT_LOG2 = 19,
  parameter int ERASE_TIMEOUT_LOG2 = 26,
  parameter int RELOAD_DELAY = 10000,     // control clocks from the bus acknowledge
  parameter int RELOAD_WIDTH = 50
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  image_variant,

  input  logic        reg_select,         // one cycle per access
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        flash_clock,
  output logic        flash_clock_tristate,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        programn_out
);

  // REGISTERS AND CODES
  localparam logic [7:0] REG_COMMAND = 8'h00;
  localparam logic [7:0] REG_ADDRESS = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ID = 8'h03;
  localparam logic [7:0] REG_REFUSED = 8'h04;
  localparam logic [7:0] REG_RELOAD = 8'h05;
  localparam logic [7:0] REG_PROTECTED = 8'h06;

  localparam logic [3:0] OP_IDENTIFY = 4'd1;
  localparam logic [3:0] OP_READ_STATUS = 4'd2;
  localparam logic [3:0] OP_READ_PAGE = 4'd3;
  localparam logic [3:0] OP_PROGRAM = 4'd4;
  localparam logic [3:0] OP_ERASE = 4'd5;

  localparam logic [7:0] SPI_IDENTIFY = 8'h9F;
  localparam logic [7:0] SPI_READ_STATUS = 8'h05;
  localparam logic [7:0] SPI_READ = 8'h03;
  localparam logic [7:0] SPI_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] SPI_PROGRAM = 8'h02;
  localparam logic [7:0] SPI_ERASE = 8'h20;

  localparam logic [23:0] GOLDEN_END = 24'h400000;
  localparam logic [15:0] RELOAD_KEY = 16'h7C50;
  localparam int GAP_CLOCKS = 4;          // chip select high between commands, 80 ns

  localparam int PAGE_FRAME_BITS = 32 + 2048;

  // PAGE BUFFER
  logic       page_wen;
  logic [5:0] page_waddr;
  logic [31:0] page_wdata;
  logic       page_ren;
  logic [5:0] page_raddr;
  logic [31:0] page_rdata;

  ram_sdp #(.WIDTH(32), .DEPTH(64)) page (
    .wclk(clk), .wen(page_wen), .waddr(page_waddr), .wdata(page_wdata),
    .rclk(clk), .ren(page_ren), .raddr(page_raddr), .rdata(page_rdata)
  );

  // SPI FRAMES
  // One frame is a chip select low period of frame_bits clock cycles of four
  // control clocks. MOSI and SCK change together at the start of a bit, SCK
  // rises two clocks later, and MISO is taken at the middle of the high half.
  typedef enum logic [1:0] {SPI_IDLE, SPI_SHIFT, SPI_HOLD, SPI_GAP} spi_state_t;

  spi_state_t  spi_state;
  logic        frame_start;
  logic [31:0] frame_header;
  logic [11:0] frame_bits;
  logic        frame_page_out;
  logic        frame_page_in;
  logic        frame_done;
  logic [1:0]  phase;
  logic [11:0] bit_count;
  logic [31:0] shift_out;
  logic [31:0] shift_in;
  logic [31:0] shift_next;
  logic        miso_sample;
  logic [2:0]  gap_count;
  logic        last_bit;
  logic        word_end;
  logic        engine_read;
  logic        engine_write;

  assign last_bit = bit_count == frame_bits - 1'b1;
  assign word_end = bit_count[4:0] == 5'd31;
  assign engine_read = spi_state == SPI_SHIFT && phase == 2'd1 && frame_page_out && word_end && !last_bit;
  assign engine_write = spi_state == SPI_SHIFT && phase == 2'd3 && frame_page_in && word_end && bit_count[11:5] != '0;
  assign shift_next = frame_page_out && word_end ? page_rdata : shift_out << 1;

  assign flash_clock_tristate = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_state <= SPI_IDLE;
      flash_cs_n <= 1'b1;
      flash_clock <= 1'b0;
      flash_mosi <= 1'b0;
      miso_sample <= 1'b0;
      phase <= '0;
      bit_count <= '0;
      shift_out <= '0;
      shift_in <= '0;
      gap_count <= '0;
      frame_done <= 1'b0;
    end else begin
      miso_sample <= flash_miso;
      frame_done <= 1'b0;

      unique case (spi_state)
        SPI_IDLE: begin
          if (frame_start) begin
            flash_cs_n <= 1'b0;
            flash_mosi <= frame_header[31];
            shift_out <= frame_header;
            bit_count <= '0;
            phase <= '0;
            spi_state <= SPI_SHIFT;
          end
        end
        SPI_SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == 2'd1) flash_clock <= 1'b1;
          if (phase == 2'd3) begin
            flash_clock <= 1'b0;
            shift_in <= {shift_in[30:0], miso_sample};
            bit_count <= bit_count + 1'b1;
            if (last_bit) begin
              flash_mosi <= 1'b0;
              spi_state <= SPI_HOLD;
            end else begin
              shift_out <= shift_next;
              flash_mosi <= shift_next[31];
            end
          end
        end
        SPI_HOLD: begin
          flash_cs_n <= 1'b1;
          gap_count <= 3'(GAP_CLOCKS - 1);
          spi_state <= SPI_GAP;
        end
        SPI_GAP: begin
          gap_count <= gap_count - 1'b1;
          if (gap_count == '0) begin
            frame_done <= 1'b1;
            spi_state <= SPI_IDLE;
          end
        end
      endcase
    end
  end

  // OPERATIONS
  typedef enum logic [1:0] {STEP_MAIN, STEP_ENABLE, STEP_WRITE, STEP_POLL} step_t;

  logic        busy;
  step_t       step;
  logic [3:0]  operation;
  logic [23:0] operation_address;
  logic        last_refused;
  logic        last_timed_out;
  logic [23:0] flash_address;
  logic [7:0]  flash_status;
  logic [23:0] flash_id;
  logic [15:0] refused_golden;
  logic [15:0] refused_reload;
  logic [ERASE_TIMEOUT_LOG2:0] poll_timer;
  logic        poll_expired;
  logic        writing;

  assign writing = busy && (operation == OP_PROGRAM || operation == OP_ERASE);
  assign poll_expired = operation == OP_PROGRAM ? poll_timer[PROGRAM_TIMEOUT_LOG2] : poll_timer[ERASE_TIMEOUT_LOG2];

  function automatic logic [31:0] main_header(input logic [3:0] op, input logic [23:0] address);
    unique case (op)
      OP_IDENTIFY: return {SPI_IDENTIFY, 24'd0};
      OP_READ_STATUS: return {SPI_READ_STATUS, 24'd0};
      OP_READ_PAGE: return {SPI_READ, address[23:8], 8'd0};
      OP_PROGRAM: return {SPI_PROGRAM, address[23:8], 8'd0};
      default: return {SPI_ERASE, address[23:12], 12'd0};
    endcase
  endfunction

  function automatic logic [11:0] main_bits(input logic [3:0] op);
    unique case (op)
      OP_IDENTIFY: return 12'd32;
      OP_READ_STATUS: return 12'd16;
      OP_READ_PAGE, OP_PROGRAM: return 12'(PAGE_FRAME_BITS);
      default: return 12'd32;
    endcase
  endfunction

  // REGISTER ACCESS
  logic        page_select;
  logic        page_read_wait;
  logic        command_known;
  logic        command_golden;
  logic [3:0]  command_op;
  logic        reload_request;
  logic        reload_target;
  logic        reload_accept;
  logic        reload_pending;
  logic [$clog2(RELOAD_DELAY+2)-1:0] reload_count;

  assign page_select = reg_addr[7:6] == 2'b01;
  assign command_op = reg_wdata[3:0];
  assign command_known = command_op >= OP_IDENTIFY && command_op <= OP_ERASE;
  assign command_golden = (command_op == OP_PROGRAM || command_op == OP_ERASE) && flash_address < GOLDEN_END;

  // Golden and calibration boot into physics, physics into calibration.
  assign reload_target = image_variant == 8'(VARIANT_PHYSICS);
  assign reload_request = reg_select && reg_write && reg_addr == REG_RELOAD;
  assign reload_accept = reload_request && reg_wdata[31:16] == RELOAD_KEY && reg_wdata[7:0] == image_variant &&
                         image_variant <= 8'(VARIANT_GOLDEN) && reg_wdata[15:8] == {7'd0, reload_target} &&
                         !writing && !reload_pending;

  assign page_wen = engine_write || (reg_select && reg_write && page_select && !busy);
  assign page_waddr = engine_write ? bit_count[10:5] - 1'b1 : reg_addr[5:0];
  assign page_wdata = engine_write ? {shift_in[30:0], miso_sample} : reg_wdata;
  assign page_ren = engine_read || (reg_select && !reg_write && page_select && !busy);
  assign page_raddr = engine_read ? bit_count[10:5] : reg_addr[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      page_read_wait <= 1'b0;
      busy <= 1'b0;
      step <= STEP_MAIN;
      operation <= '0;
      operation_address <= '0;
      last_refused <= 1'b0;
      last_timed_out <= 1'b0;
      flash_address <= '0;
      flash_status <= '0;
      flash_id <= '0;
      refused_golden <= '0;
      refused_reload <= '0;
      poll_timer <= '0;
      frame_start <= 1'b0;
      frame_header <= '0;
      frame_bits <= '0;
      frame_page_out <= 1'b0;
      frame_page_in <= 1'b0;
    end else begin
      reg_ack <= page_read_wait;
      reg_rdata <= page_read_wait ? page_rdata : '0;
      reg_error <= 1'b0;
      page_read_wait <= 1'b0;
      frame_start <= 1'b0;

      // Host access
      if (reg_select) begin
        reg_ack <= !(page_select && !reg_write && !busy);
        page_read_wait <= page_select && !reg_write && !busy;
        if (page_select) begin
          reg_error <= busy;
        end else if (reg_write) begin
          unique case (reg_addr)
            REG_COMMAND: begin
              if (busy || reload_pending || !command_known) begin
                reg_error <= 1'b1;
              end else if (command_golden) begin
                reg_error <= 1'b1;
                last_refused <= 1'b1;
                last_timed_out <= 1'b0;
                operation <= command_op;
                if (refused_golden != '1) refused_golden <= refused_golden + 1'b1;
              end else begin
                busy <= 1'b1;
                operation <= command_op;
                operation_address <= flash_address;
                last_refused <= 1'b0;
                last_timed_out <= 1'b0;
                if (command_op == OP_PROGRAM || command_op == OP_ERASE) begin
                  step <= STEP_ENABLE;
                  frame_header <= {SPI_WRITE_ENABLE, 24'd0};
                  frame_bits <= 12'd8;
                end else begin
                  step <= STEP_MAIN;
                  frame_header <= main_header(command_op, flash_address);
                  frame_bits <= main_bits(command_op);
                end
                frame_page_in <= command_op == OP_READ_PAGE;
                frame_page_out <= 1'b0;
                frame_start <= 1'b1;
              end
            end
            REG_ADDRESS: flash_address <= reg_wdata[23:0];
            REG_RELOAD: begin
              if (!reload_accept) begin
                reg_error <= 1'b1;
                if (refused_reload != '1) refused_reload <= refused_reload + 1'b1;
              end
            end
            default: reg_error <= 1'b1;
          endcase
        end else begin
          unique case (reg_addr)
            REG_COMMAND: reg_rdata <= {24'd0, operation, 1'b0, last_timed_out, last_refused, busy};
            REG_ADDRESS: reg_rdata <= {8'd0, flash_address};
            REG_STATUS: reg_rdata <= {24'd0, flash_status};
            REG_ID: reg_rdata <= {8'd0, flash_id};
            REG_REFUSED: reg_rdata <= {refused_reload, refused_golden};
            REG_RELOAD: reg_rdata <= {31'd0, reload_pending};
            REG_PROTECTED: reg_rdata <= {8'd0, GOLDEN_END};
            default: reg_error <= 1'b1;
          endcase
        end
      end

      // Operation steps
      if (busy && step == STEP_POLL && !poll_expired) poll_timer <= poll_timer + 1'b1;

      if (frame_done) begin
        unique case (step)
          STEP_MAIN: begin
            if (operation == OP_IDENTIFY) flash_id <= shift_in[23:0];
            if (operation == OP_READ_STATUS) flash_status <= shift_in[7:0];
            busy <= 1'b0;
          end
          STEP_ENABLE: begin
            step <= STEP_WRITE;
            frame_header <= main_header(operation, operation_address);
            frame_bits <= main_bits(operation);
            frame_page_out <= operation == OP_PROGRAM;
            frame_start <= 1'b1;
          end
          STEP_WRITE: begin
            step <= STEP_POLL;
            poll_timer <= '0;
            frame_header <= {SPI_READ_STATUS, 24'd0};
            frame_bits <= 12'd16;
            frame_page_out <= 1'b0;
            frame_start <= 1'b1;
          end
          STEP_POLL: begin
            flash_status <= shift_in[7:0];
            if (!shift_in[0]) begin
              busy <= 1'b0;
            end else if (poll_expired) begin
              last_timed_out <= 1'b1;
              busy <= 1'b0;
            end else begin
              frame_start <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // RELOAD
  // The count starts at the controller's acknowledge, one clock ahead of the
  // bus acknowledge, so it runs one clock longer than RELOAD_DELAY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
      reload_count <= '0;
      programn_out <= 1'b1;
    end else if (reload_accept) begin
      reload_pending <= 1'b1;
      reload_count <= ($clog2(RELOAD_DELAY+2))'(RELOAD_DELAY + 1);
    end else if (reload_pending) begin
      reload_count <= reload_count - 1'b1;
      if (reload_count == 1) begin
        if (programn_out) begin
          programn_out <= 1'b0;
          reload_count <= ($clog2(RELOAD_DELAY+2))'(RELOAD_WIDTH);
        end else begin
          programn_out <= 1'b1;
          reload_pending <= 1'b0;
        end
      end
    end
  end

endmodule
