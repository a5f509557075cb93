// Register access from the control domain into another clock domain by a four-phase request and acknowledge.
module register_crossing (
  input  logic        src_clk,
  input  logic        src_rst_n,
  input  logic        src_req,
  input  logic        src_cancel,          // the master gave up waiting
  input  logic [23:0] src_addr,
  input  logic        src_write,
  input  logic [31:0] src_wdata,
  output logic        src_ack,
  output logic [31:0] src_rdata,
  output logic        src_error,

  input  logic        dst_clk,
  input  logic        dst_rst_n,
  output logic        dst_req,
  output logic [23:0] dst_addr,
  output logic        dst_write,
  output logic [31:0] dst_wdata,
  input  logic        dst_ack,
  input  logic [31:0] dst_rdata,
  input  logic        dst_error
);

  // SOURCE SIDE
  // Address and data stay in these registers while the request level is
  // high, and the reply registers stay put while the acknowledge level is
  // high, so each side reads the other's data only while it is stable.
  typedef enum logic [1:0] {SRC_IDLE, SRC_REQUEST, SRC_RELEASE} src_state_t;

  src_state_t  src_state;
  logic        request_level;
  logic        ack_level;
  logic        ack_level_sync;
  logic        owner;
  logic        pending;
  logic [23:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] reply_rdata;
  logic        reply_error;

  sync_bits #(.WIDTH(1)) sync_ack (
    .clk(src_clk), .rst_n(src_rst_n), .d(ack_level), .q(ack_level_sync)
  );

  // A request waits in the hold registers until the previous handshake has
  // returned to idle. It is refused with an error in the next cycle only
  // while an earlier request is still unanswered, which needs a cancel.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_state <= SRC_IDLE;
      request_level <= 1'b0;
      owner <= 1'b0;
      pending <= 1'b0;
      hold_addr <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
      src_ack <= 1'b0;
      src_rdata <= '0;
      src_error <= 1'b0;
    end else begin
      src_ack <= 1'b0;
      if (src_cancel) owner <= 1'b0;

      if (src_req) begin
        if (src_state == SRC_REQUEST || pending) begin
          src_ack <= 1'b1;
          src_rdata <= '0;
          src_error <= 1'b1;
        end else begin
          hold_addr <= src_addr;
          hold_write <= src_write;
          hold_wdata <= src_wdata;
          pending <= 1'b1;
        end
      end

      unique case (src_state)
        SRC_IDLE: begin
          if (pending && !ack_level_sync) begin
            request_level <= 1'b1;
            pending <= 1'b0;
            owner <= 1'b1;
            src_state <= SRC_REQUEST;
          end
        end
        SRC_REQUEST: begin
          if (ack_level_sync) begin
            request_level <= 1'b0;
            src_state <= SRC_RELEASE;
            if (owner && !src_cancel) begin
              src_ack <= 1'b1;
              src_rdata <= reply_rdata;
              src_error <= reply_error;
            end
            owner <= 1'b0;
          end
        end
        SRC_RELEASE: begin
          if (!ack_level_sync) src_state <= SRC_IDLE;
        end
      endcase
    end
  end

  // DESTINATION SIDE
  // A reset of this side alone drops the acknowledge, so a request still
  // held high is carried out again once the reset ends.
  typedef enum logic [1:0] {DST_IDLE, DST_WAIT, DST_DONE} dst_state_t;

  dst_state_t dst_state;
  logic request_level_sync;

  sync_bits #(.WIDTH(1)) sync_request (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(request_level), .q(request_level_sync)
  );

  assign dst_addr = hold_addr;
  assign dst_write = hold_write;
  assign dst_wdata = hold_wdata;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_state <= DST_IDLE;
      dst_req <= 1'b0;
      ack_level <= 1'b0;
      reply_rdata <= '0;
      reply_error <= 1'b0;
    end else begin
      dst_req <= 1'b0;
      unique case (dst_state)
        DST_IDLE: begin
          if (request_level_sync) begin
            dst_req <= 1'b1;
            dst_state <= DST_WAIT;
          end
        end
        DST_WAIT: begin
          if (dst_ack) begin
            reply_rdata <= dst_rdata;
            reply_error <= dst_error;
            ack_level <= 1'b1;
            dst_state <= DST_DONE;
          end
        end
        DST_DONE: begin
          if (!request_level_sync) begin
            ack_level <= 1'b0;
            dst_state <= DST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
