// Readout core for eight links: decoders, cluster finders, normalizers, histograms and registers.
module readout_core
  import tpc_pkg::*;
#(
  parameter int VARIANT = VARIANT_PHYSICS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       fifo_valid,
  output logic [7:0]       fifo_ready,
  input  logic [7:0][15:0] fifo_data,
  input  logic [7:0]       link_flush,

  output logic [7:0]       rec_valid,
  input  logic [7:0]       rec_ready,
  output logic [7:0][1:0]  rec_kind,
  output logic [7:0][95:0] rec_data,

  input  logic             reg_req,
  input  logic [23:0]      reg_addr,
  input  logic             reg_write,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  output logic [7:0]       image_variant
);

  assign image_variant = 8'(VARIANT);

  // REGISTERS
  logic [9:0]       peak_threshold;
  logic [4:0]       split_fraction;
  logic [4:0]       hist_shift;
  logic [7:0]       table_write;
  logic [8:0]       table_address;
  logic [35:0]      table_write_data;
  logic [7:0][35:0] table_read_data;
  logic [7:0][31:0] clusters_out;
  logic [7:0][31:0] clusters_dropped;
  logic [7:0][31:0] noise_clusters;
  logic [7:0][15:0] format_errors;
  logic [7:0]       hist_read_request;
  logic [12:0]      hist_read_address;
  logic [7:0]       hist_read_done;
  logic [7:0][12:0] hist_read_data;
  logic [7:0]       hist_clear_request;
  logic [7:0]       hist_clear_busy;

  logic registers_rst_n;

  reset_copy registers_reset (.clk, .rst_n, .unit_rst_n(registers_rst_n));

  core_registers #(.VARIANT(VARIANT)) registers (
    .clk, .rst_n(registers_rst_n),
    .reg_req, .reg_addr, .reg_write, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .peak_threshold, .split_fraction, .hist_shift,
    .table_write, .table_address, .table_write_data, .table_read_data,
    .clusters_out, .clusters_dropped, .noise_clusters, .format_errors,
    .hist_read_request, .hist_read_address, .hist_read_done, .hist_read_data,
    .hist_clear_request, .hist_clear_busy
  );

  // DECODERS AND FINDERS
  logic [7:0]                  sums_valid;
  logic [7:0]                  sums_ready;
  logic [7:0][1:0]             sums_kind;
  logic [7:0][SUMS_WIDTH-1:0]  sums_data;
  logic [7:0]                  hist_valid;
  logic [7:0][8:0]             hist_channel;
  logic [7:0][18:0]            hist_charge;

  for (genvar link = 0; link < 8; link++) begin : g_link
    logic        item_valid;
    logic        item_ready;
    logic [2:0]  item_kind;
    logic [26:0] item_data;
    logic        decoder_rst_n;
    logic        finder_rst_n;

    logic        word_valid;
    logic        word_ready;
    logic [15:0] word_data;
    logic [9:0]  link_peak_threshold;
    logic [4:0]  link_split_fraction;

    reset_copy decoder_reset (.clk, .rst_n, .unit_rst_n(decoder_rst_n));
    reset_copy finder_reset (.clk, .rst_n, .unit_rst_n(finder_rst_n));

    // The elastic FIFOs sit beside their pins and the finders across the
    // die, so each stream and the thresholds are registered once between.
    // The keep holds one threshold copy per link, because synthesis would
    // otherwise merge the eight into one register far from most finders.
    sync_fifo #(.WIDTH(16), .DEPTH(2)) word_slice (
      .clk, .rst_n(decoder_rst_n),
      .in_valid(fifo_valid[link]), .in_ready(fifo_ready[link]), .in_data(fifo_data[link]),
      .out_valid(word_valid), .out_ready(word_ready), .out_data(word_data), .fill()
    );

    (* keep *) always_ff @(posedge clk) begin
      link_peak_threshold <= peak_threshold;
      link_split_fraction <= split_fraction;
    end

    sequence_decoder decoder (
      .clk, .rst_n(decoder_rst_n), .flush(link_flush[link]),
      .fifo_valid(word_valid), .fifo_ready(word_ready), .fifo_data(word_data),
      .item_valid, .item_ready, .item_kind, .item_data,
      .table_write(table_write[link]), .table_address, .table_write_data,
      .table_read_data(table_read_data[link]),
      .format_errors(format_errors[link])
    );

    cluster_finder finder (
      .clk, .rst_n(finder_rst_n),
      .peak_threshold(link_peak_threshold), .split_fraction(link_split_fraction),
      .item_valid, .item_ready, .item_kind, .item_data,
      .sums_valid(sums_valid[link]), .sums_ready(sums_ready[link]),
      .sums_kind(sums_kind[link]), .sums_data(sums_data[link]),
      .hist_valid(hist_valid[link]), .hist_channel(hist_channel[link]),
      .hist_charge(hist_charge[link]),
      .clusters_out(clusters_out[link]), .clusters_dropped(clusters_dropped[link]),
      .noise_clusters(noise_clusters[link])
    );

    if (VARIANT == VARIANT_CALIBRATION) begin : g_histogram
      logic histogram_rst_n;

      reset_copy histogram_reset (.clk, .rst_n, .unit_rst_n(histogram_rst_n));

      histogrammer histogram (
        .clk, .rst_n(histogram_rst_n), .hist_shift,
        .hist_valid(hist_valid[link]), .hist_channel(hist_channel[link]),
        .hist_charge(hist_charge[link]),
        .read_request(hist_read_request[link]), .read_address(hist_read_address),
        .read_done(hist_read_done[link]), .read_data(hist_read_data[link]),
        .clear_request(hist_clear_request[link]), .clear_busy(hist_clear_busy[link])
      );
    end else begin : g_no_histogram
      assign hist_read_done[link] = 1'b0;
      assign hist_read_data[link] = '0;
      assign hist_clear_busy[link] = 1'b0;
    end
  end

  // NORMALIZERS
  // Each serves links 2i and 2i+1, and each pair has its output buffers in
  // block RAM. A link's items are only taken in while its buffer has room
  // for all of them that are still in the pipeline, so the pipeline never
  // waits for the builder and neither link waits for the other.
  localparam int LINK_BUFFER_DEPTH = 32;
  localparam int COUNT_WIDTH = $clog2(LINK_BUFFER_DEPTH) + 1;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic        out_valid;
    logic        out_ready;
    logic        out_link;
    logic [1:0]  out_kind;
    logic [95:0] out_data;
    logic [1:0]  out_space;
    logic [1:0][97:0] buffer_data;
    logic        normalizer_rst_n;
    logic        buffer_rst_n;

    reset_copy normalizer_reset (.clk, .rst_n, .unit_rst_n(normalizer_rst_n));
    reset_copy buffer_reset (.clk, .rst_n, .unit_rst_n(buffer_rst_n));

    centroid_normalizer #(.OUTPUT_BUFFER(1'b0)) normalizer (
      .clk, .rst_n(normalizer_rst_n),
      .in_valid(sums_valid[2*pair +: 2]), .in_ready(sums_ready[2*pair +: 2]),
      .in_kind(sums_kind[2*pair +: 2]), .in_data(sums_data[2*pair +: 2]),
      .out_valid, .out_ready, .out_link, .out_kind, .out_data, .out_space
    );

    pair_buffer #(.WIDTH(98), .DEPTH(LINK_BUFFER_DEPTH)) link_buffer (
      .clk, .rst_n(buffer_rst_n),
      .in_valid(out_valid), .in_ready(out_ready), .in_link(out_link), .in_data({out_kind, out_data}),
      .out_valid(rec_valid[2*pair +: 2]), .out_ready(rec_ready[2*pair +: 2]),
      .out_data(buffer_data)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int LINK = 2 * pair + side;
      logic [COUNT_WIDTH-1:0] outstanding;   // taken in, not yet sent

      assign {rec_kind[LINK], rec_data[LINK]} = buffer_data[side];

      always_ff @(posedge clk or negedge buffer_rst_n) begin
        if (!buffer_rst_n) outstanding <= '0;
        else outstanding <= outstanding + COUNT_WIDTH'(sums_valid[LINK] && sums_ready[LINK])
                                        - COUNT_WIDTH'(rec_valid[LINK] && rec_ready[LINK]);
      end

      assign out_space[side] = outstanding < COUNT_WIDTH'(LINK_BUFFER_DEPTH);
    end
  end

endmodule
