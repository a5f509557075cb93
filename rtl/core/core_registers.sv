// Register window of the readout core: finder parameters, decoder tables, counters, histograms.
module core_registers
  import tpc_pkg::*;
#(
  parameter int VARIANT = VARIANT_PHYSICS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic [23:0]      reg_addr,
  input  logic             reg_write,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  output logic [9:0]       peak_threshold,
  output logic [4:0]       split_fraction,
  output logic [4:0]       hist_shift,

  output logic [7:0]       table_write,
  output logic [8:0]       table_address,
  output logic [35:0]      table_write_data,
  input  logic [7:0][35:0] table_read_data,

  input  logic [7:0][31:0] clusters_out,
  input  logic [7:0][31:0] clusters_dropped,
  input  logic [7:0][31:0] noise_clusters,
  input  logic [7:0][15:0] format_errors,

  output logic [7:0]       hist_read_request,
  output logic [12:0]      hist_read_address,
  input  logic [7:0]       hist_read_done,
  input  logic [7:0][12:0] hist_read_data,
  output logic [7:0]       hist_clear_request,
  input  logic [7:0]       hist_clear_busy
);

  // ADDRESS MAP
  localparam logic [23:0] PEAK_THRESHOLD = 24'h001000;
  localparam logic [23:0] SPLIT_FRACTION = 24'h001001;
  localparam logic [23:0] HIST_SHIFT = 24'h001002;
  localparam logic [23:0] TABLE_ADDRESS = 24'h001010;
  localparam logic [23:0] TABLE_DATA_LOW = 24'h001011;
  localparam logic [23:0] TABLE_DATA_HIGH = 24'h001012;
  localparam logic [23:0] COUNTERS = 24'h001100;       // 4 per link, 0x001100 to 0x00111F
  localparam logic [23:0] HIST_ADDRESS = 24'h008000;
  localparam logic [23:0] HIST_DATA = 24'h008001;
  localparam logic [23:0] HIST_CLEAR = 24'h008002;
  localparam bit HISTOGRAMS = VARIANT == VARIANT_CALIBRATION;

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_HOLD,
    TABLE_SETTLE,
    DECODE,
    ANSWER,
    HISTOGRAM
  } state_t;

  state_t      state;
  logic        write;
  logic [31:0] write_data;
  logic [2:0]  table_link;
  logic [31:0] table_low;
  logic [15:0] hist_pointer;   // {link, channel, bin}

  // REQUEST REGISTER
  // The request is taken into flip-flops beside the window, so the decode
  // below starts at a register rather than at the far end of the crossing.
  // The crossing holds address and data while its request is open.
  logic        request;
  logic [23:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_addr <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else begin
      request <= reg_req;
      request_addr <= reg_addr;
      request_write <= reg_write;
      request_wdata <= reg_wdata;
    end
  end

  // DECODE
  // A write whose value does not fit its field is refused with an error and
  // changes nothing. Counters are read-only. Range checks test the upper bits
  // for zero rather than compare all 32. The request is decoded as it is
  // taken in, so DECODE only applies registered results to registers that
  // are placed far apart.
  typedef struct packed {
    logic peak_threshold;
    logic split_fraction;
    logic hist_shift;
    logic table_address;
    logic table_low;
    logic table_high;
    logic hist_address;
    logic hist_clear;
  } store_t;

  logic   known;
  logic   writable;
  logic   fits;
  logic   is_counter;
  logic   is_histogram;
  logic   error;
  store_t store_next;
  store_t store;        // the register an accepted write changes, one-hot
  logic   refused;
  logic   hist_fetch;   // an accepted HIST_DATA read

  assign is_counter = request_addr[23:5] == COUNTERS[23:5];
  assign is_histogram = request_addr == HIST_ADDRESS || request_addr == HIST_DATA
                        || request_addr == HIST_CLEAR;

  always_comb begin
    known = 1'b1;
    writable = 1'b1;
    fits = 1'b1;
    unique case (request_addr)
      PEAK_THRESHOLD:  fits = request_wdata[31:10] == '0;
      SPLIT_FRACTION:  fits = request_wdata[31:5] == '0 && request_wdata[4:0] <= 5'd16;
      HIST_SHIFT:      fits = request_wdata[31:5] == '0 && request_wdata[4:0] <= 5'd18;
      TABLE_ADDRESS:   fits = request_wdata[31:12] == '0;
      TABLE_DATA_LOW:  fits = 1'b1;
      TABLE_DATA_HIGH: fits = request_wdata[31:4] == '0;
      HIST_ADDRESS:    fits = request_wdata[31:16] == '0;
      HIST_DATA:       writable = 1'b0;
      HIST_CLEAR:      fits = request_wdata[31:8] == '0;
      default: begin
        known = is_counter;
        writable = 1'b0;
      end
    endcase
    if (is_histogram && !HISTOGRAMS) known = 1'b0;
  end

  assign error = !known || (request_write && (!writable || !fits));

  always_comb begin
    store_next = '0;
    if (request_write && !error) begin
      store_next.peak_threshold = request_addr == PEAK_THRESHOLD;
      store_next.split_fraction = request_addr == SPLIT_FRACTION;
      store_next.hist_shift = request_addr == HIST_SHIFT;
      store_next.table_address = request_addr == TABLE_ADDRESS;
      store_next.table_low = request_addr == TABLE_DATA_LOW;
      store_next.table_high = request_addr == TABLE_DATA_HIGH;
      store_next.hist_address = request_addr == HIST_ADDRESS;
      store_next.hist_clear = request_addr == HIST_CLEAR;
    end
  end

  // READ DATA
  // The read multiplexer is registered in the DECODE cycle, so the answer
  // leaves one cycle later. Every source is picked by a one-hot select
  // decoded from the request a cycle early, so the whole multiplexer is one
  // AND-OR where each LUT takes two sources.
  logic [31:0] read_value;
  logic [31:0] table_low_value;
  logic [3:0]  table_high_value;
  logic [31:0] counter_value;
  logic [31:0] setting_value;
  logic [7:0][3:0] counter_select;   // {link, counter}, one-hot, zero off the counters
  logic [7:0]  table_select;         // table_link, one-hot
  logic [7:0]  table_low_select;     // table_select on a TABLE_DATA_LOW request
  logic [7:0]  table_high_select;    // table_select on a TABLE_DATA_HIGH request
  logic [5:0]  setting_select;       // one-hot over the settings below
  logic [7:0]  hist_select;          // link of a pending HIST_DATA read, one-hot
  logic [12:0] hist_value;

  always_comb begin
    table_low_value = '0;
    table_high_value = '0;
    counter_value = '0;
    hist_value = '0;
    for (int link = 0; link < 8; link++) begin
      table_low_value |= table_low_select[link] ? table_read_data[link][31:0] : '0;
      table_high_value |= table_high_select[link] ? table_read_data[link][35:32] : '0;
      counter_value |= counter_select[link][0] ? clusters_out[link] : '0;
      counter_value |= counter_select[link][1] ? clusters_dropped[link] : '0;
      counter_value |= counter_select[link][2] ? noise_clusters[link] : '0;
      counter_value |= counter_select[link][3] ? 32'(format_errors[link]) : '0;
      hist_value |= hist_select[link] ? hist_read_data[link] : '0;
    end
  end

  assign setting_value = (setting_select[0] ? 32'(peak_threshold) : '0)
                       | (setting_select[1] ? 32'(split_fraction) : '0)
                       | (setting_select[2] ? 32'(hist_shift) : '0)
                       | (setting_select[3] ? 32'({table_link, table_address}) : '0)
                       | (setting_select[4] ? 32'(hist_pointer) : '0)
                       | (setting_select[5] ? 32'(hist_clear_busy) : '0);
  assign read_value = counter_value | table_low_value | 32'(table_high_value) | setting_value;

  // ACCESS SEQUENCE
  // The histogram answer is registered before it is used, because the
  // histogrammers lie across the die from the window.
  logic        hist_answer;
  logic [12:0] hist_word;

  assign hist_read_address = hist_pointer[12:0];

  always_ff @(posedge clk) begin
    hist_answer <= (hist_read_done & hist_select) != '0;
    hist_word <= hist_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      store <= '0;
      refused <= 1'b0;
      hist_fetch <= 1'b0;
      write <= 1'b0;
      write_data <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      peak_threshold <= 10'd20;
      split_fraction <= 5'd8;
      hist_shift <= 5'd6;
      table_link <= '0;
      table_select <= 8'd1;
      counter_select <= '0;
      table_low_select <= '0;
      table_high_select <= '0;
      setting_select <= '0;
      hist_select <= '0;
      table_address <= '0;
      table_low <= '0;
      table_write <= '0;
      table_write_data <= '0;
      hist_pointer <= '0;
      hist_read_request <= '0;
      hist_clear_request <= '0;
    end else begin
      reg_ack <= 1'b0;
      table_write <= '0;
      hist_read_request <= '0;
      hist_clear_request <= '0;

      unique case (state)
        IDLE: begin
          if (request) begin
            store <= store_next;
            refused <= error;
            hist_fetch <= !request_write && !error && request_addr == HIST_DATA;
            counter_select <= request_addr[23:5] == COUNTERS[23:5] ? 32'd1 << request_addr[4:0] : '0;
            table_low_select <= request_addr == TABLE_DATA_LOW ? table_select : '0;
            table_high_select <= request_addr == TABLE_DATA_HIGH ? table_select : '0;
            setting_select <= {request_addr == HIST_CLEAR, request_addr == HIST_ADDRESS,
                               request_addr == TABLE_ADDRESS, request_addr == HIST_SHIFT,
                               request_addr == SPLIT_FRACTION, request_addr == PEAK_THRESHOLD};
            write <= request_write;
            write_data <= request_wdata;
            state <= !request_write && (request_addr == TABLE_DATA_LOW || request_addr == TABLE_DATA_HIGH)
                     ? TABLE_WAIT : DECODE;
          end
        end

        // The decoders show a table word four cycles after its address
        // changes, and the address moves on in ANSWER or DECODE. The read
        // data is taken in DECODE, at least five cycles after either.
        TABLE_WAIT: state <= TABLE_HOLD;
        TABLE_HOLD: state <= TABLE_SETTLE;
        TABLE_SETTLE: state <= DECODE;

        DECODE: begin
          reg_rdata <= write ? '0 : read_value;
          reg_error <= refused;
          state <= ANSWER;
          if (store.peak_threshold) peak_threshold <= write_data[9:0];
          if (store.split_fraction) split_fraction <= write_data[4:0];
          if (store.hist_shift) hist_shift <= write_data[4:0];
          if (store.table_address) begin
            {table_link, table_address} <= write_data[11:0];
            table_select <= 8'd1 << write_data[11:9];
          end
          if (store.table_low) table_low <= write_data;
          if (store.table_high) begin
            table_write[table_link] <= 1'b1;
            table_write_data <= {write_data[3:0], table_low};
          end
          if (store.hist_address) hist_pointer <= write_data[15:0];
          if (store.hist_clear) hist_clear_request <= write_data[7:0];
          if (hist_fetch) begin
            hist_read_request[hist_pointer[15:13]] <= 1'b1;
            hist_select <= 8'd1 << hist_pointer[15:13];
            state <= HISTOGRAM;
          end
        end

        ANSWER: begin
          // The channel moves on after a table entry is stored, so a table
          // loads with one address write and two data writes per entry.
          if (table_write != '0) table_address <= table_address + 1'b1;
          reg_ack <= 1'b1;
          state <= IDLE;
        end

        HISTOGRAM: begin
          if (hist_answer) begin
            reg_rdata <= 32'(hist_word);
            reg_ack <= 1'b1;
            hist_pointer <= hist_pointer + 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
