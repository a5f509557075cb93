// Dual-clock FIFO with Gray-coded pointers and an optional frame commit.
module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 10,
  parameter bit COMMIT = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b0  // RAM on DP16KD with its output register, one more read cycle
) (
  input  logic                wclk,
  input  logic                wrst_n,
  input  logic                wvalid,
  output logic                wready,
  output logic                wheld,      // write side held in reset by either side
  input  logic [WIDTH-1:0]    wdata,
  input  logic                wcommit,
  input  logic                wrewind,
  output logic [DEPTH_LOG2:0] wfill,

  input  logic                rclk,
  input  logic                rrst_n,
  output logic                rvalid,
  input  logic                rready,
  output logic [WIDTH-1:0]    rdata,
  output logic [DEPTH_LOG2:0] rfill
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // Gray to binary in two register stages. The first holds the parity of
  // each bit and those above it within its group of four, the second adds the
  // parities of the groups above. Each stage is then an XOR of at most four
  // inputs, where one stage per half built chains five LUTs deep.
  localparam int GROUP = 4;

  function automatic logic [DEPTH_LOG2:0] group_parity(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] p;
    p = g;
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      if ((DEPTH_LOG2 - i) % GROUP != 0) p[i] = p[i+1] ^ g[i];
    return p;
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_group_parity(input logic [DEPTH_LOG2:0] p);
    logic [DEPTH_LOG2:0] b;
    b = p;
    for (int i = DEPTH_LOG2 - GROUP; i >= 0; i--) begin
      for (int above = i + 1; above <= DEPTH_LOG2; above++)
        if ((DEPTH_LOG2 - above) % GROUP == GROUP - 1 && (DEPTH_LOG2 - above) / GROUP < (DEPTH_LOG2 - i) / GROUP)
          b[i] ^= p[above];
    end
    return b;
  endfunction

  // RESET HANDSHAKE
  // Each side stays in reset until the other side's reset has been seen and
  // released, so neither accepts a transfer while the logic behind it is reset.
  logic wside_rst_n;
  logic rside_rst_n;
  logic r_in_w;
  logic w_in_r;

  reset_sync sync_rrst (.clk(wclk), .arst_n(rrst_n & wrst_n), .rst_n(r_in_w));
  reset_sync sync_wrst (.clk(rclk), .arst_n(wrst_n & rrst_n), .rst_n(w_in_r));
  assign wside_rst_n = r_in_w;
  assign rside_rst_n = w_in_r;

  logic [DEPTH_LOG2:0] read_gray;

  // WRITE SIDE
  // The ready flag and the incremented pointer are registers, so a write
  // takes one LUT in front of the pointers and no carry chain sits behind the
  // ready. The flag uses the read pointer as last seen, which only lags, so it
  // may report full one cycle late to free but never early. The fill never
  // exceeds the depth, so its top bit is the full test.
  logic [DEPTH_LOG2:0] write_ptr;
  logic [DEPTH_LOG2:0] write_ptr_plus;    // write_ptr + 1
  logic [DEPTH_LOG2:0] published_ptr;
  logic [DEPTH_LOG2:0] published_gray;
  logic [DEPTH_LOG2:0] read_gray_in_w;
  logic [DEPTH_LOG2:0] read_parity_in_w;
  logic [DEPTH_LOG2:0] read_ptr_in_w;
  logic                write_ready;
  logic                write;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) sync_read_ptr (
    .clk(wclk), .rst_n(wside_rst_n), .d(read_gray), .q(read_gray_in_w)
  );

  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) begin
      read_parity_in_w <= '0;
      read_ptr_in_w <= '0;
    end else begin
      read_parity_in_w <= group_parity(read_gray_in_w);
      read_ptr_in_w <= from_group_parity(read_parity_in_w);
    end
  end

  assign wfill = write_ptr - read_ptr_in_w;
  assign wready = write_ready;
  assign wheld = !wside_rst_n;
  assign write = wvalid && write_ready;

  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) write_ready <= 1'b0;
    else write_ready <= !wfill[DEPTH_LOG2] && !(write && &wfill[DEPTH_LOG2-1:0]);
  end

  // The Gray code follows the registered published pointer a cycle later,
  // which keeps the ready logic and the increment off the crossing register.
  // The reader only sees each word a cycle later.
  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) begin
      write_ptr <= '0;
      write_ptr_plus <= (DEPTH_LOG2 + 1)'(1);
      published_ptr <= '0;
      published_gray <= '0;
    end else begin
      if (COMMIT && wrewind) begin
        write_ptr <= published_ptr;
        write_ptr_plus <= published_ptr + 1'b1;
      end else if (write) begin
        write_ptr <= write_ptr_plus;
        write_ptr_plus <= write_ptr_plus + 1'b1;
      end
      if (!COMMIT || (wcommit && !wrewind)) published_ptr <= write ? write_ptr_plus : write_ptr;
      published_gray <= to_gray(published_ptr);
    end
  end

  // READ SIDE
  // The RAM's address and enable come from registers, and its word goes
  // straight into one of the output slots, so no reader logic reaches the
  // RAM or follows its slow clock-to-output. The enable is a registered
  // compare of Gray codes that is set only while the word at the address has
  // crossed, so the RAM never reads a word that is being written. A word is
  // fetched only when a slot will be free as it arrives. The read pointer
  // that the writer sees counts words popped or at the output, so a word in
  // a later slot or the RAM output still counts in wfill. With the output
  // register the word takes one more cycle to its slot, so a third slot
  // keeps one word a cycle flowing.
  logic [DEPTH_LOG2:0] fetch_ptr;         // next word to take from the RAM
  logic [DEPTH_LOG2:0] fetch_gray;
  logic [DEPTH_LOG2:0] fetch_gray_ahead;  // Gray code of fetch_ptr + 1
  logic                ram_enable;        // the word at fetch_ptr has crossed
  (* keep *) logic     crossed_here;      // the word at fetch_ptr has crossed
  (* keep *) logic     crossed_ahead;     // the word at fetch_ptr + 1 has crossed
  logic [DEPTH_LOG2:0] read_ptr;          // words popped or at the output
  logic [DEPTH_LOG2:0] write_gray_in_r;
  logic [DEPTH_LOG2:0] write_parity_in_r;
  logic [DEPTH_LOG2:0] write_ptr_in_r;
  logic [WIDTH-1:0]    ram_word;
  logic                ram_word_valid;
  localparam int SLOTS = OUTPUT_REGISTER ? 3 : 2;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0][WIDTH-1:0] slot;     // packed, so the slots stay flip-flops
  logic [SLOT_BITS-1:0] slot_put;
  logic [SLOT_BITS-1:0] slot_take;
  logic [1:0]          slot_count;
  logic [1:0]          slot_count_next;
  logic [1:0]          held;              // slots in use plus the words in the RAM
  (* keep *) logic [1:0] held_if_pop;    // held after this cycle, with a pop
  (* keep *) logic [1:0] held_if_not;
  (* keep *) logic     room_if_pop;
  (* keep *) logic     room_if_not;
  logic                room;              // held below SLOTS
  logic                fetch;
  logic                pop;
  logic                advance;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) sync_write_ptr (
    .clk(rclk), .rst_n(rside_rst_n), .d(published_gray), .q(write_gray_in_r)
  );

  always_ff @(posedge rclk or negedge rside_rst_n) begin
    if (!rside_rst_n) begin
      write_parity_in_r <= '0;
      write_ptr_in_r <= '0;
    end else begin
      write_parity_in_r <= group_parity(write_gray_in_r);
      write_ptr_in_r <= from_group_parity(write_parity_in_r);
    end
  end

  // Both compares come from registers and the fetch only picks one, which
  // keeps the reader's ready off the wide compare. The keep attributes stop
  // Yosys (opt_share) from merging them back into one compare behind a mux.
  // The slot count and rvalid are written from slot_count, which is nonzero
  // exactly while rvalid is set, so the ready meets them in one LUT, as it
  // meets the read pointer's advance.
  assign crossed_here = write_gray_in_r != fetch_gray;
  assign crossed_ahead = write_gray_in_r != fetch_gray_ahead;
  assign pop = rvalid && rready;
  assign fetch = ram_enable && (room || pop);
  assign slot_count_next = slot_count + 2'(ram_word_valid) - 2'(slot_count != 2'd0 && rready);

  // The held count is worked out for both outcomes of the reader's ready,
  // which then only selects, one LUT from rready to the register.
  assign held_if_pop = held + 2'(ram_enable) - 2'd1;
  assign held_if_not = held + 2'(ram_enable && room);
  assign room_if_pop = held_if_pop != 2'(SLOTS);
  assign room_if_not = held_if_not != 2'(SLOTS);
  assign advance = rvalid ? rready && (slot_count[1] || ram_word_valid) : ram_word_valid;
  assign rfill = write_ptr_in_r - read_ptr + (DEPTH_LOG2 + 1)'(rvalid);
  assign rdata = slot[slot_take];

  // RAM
  if (OUTPUT_REGISTER) begin : g_register_ram
    logic latch_valid;  // the block's read latch holds a fetched word

    ram_sdp_outreg #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
      .wclk, .wen(write), .waddr(write_ptr[DEPTH_LOG2-1:0]), .wdata,
      .rclk, .ren(ram_enable), .raddr(fetch_ptr[DEPTH_LOG2-1:0]), .oce(1'b1), .rdata(ram_word)
    );

    always_ff @(posedge rclk or negedge rside_rst_n) begin
      if (!rside_rst_n) begin
        latch_valid <= 1'b0;
        ram_word_valid <= 1'b0;
      end else begin
        latch_valid <= fetch;
        ram_word_valid <= latch_valid;
      end
    end
  end else begin : g_plain_ram
    // A word is fetched only after its write pointer has crossed, so the
    // collision bypass Yosys would add is a combinational crossing and is left out.
    (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wclk) begin
      if (write) mem[write_ptr[DEPTH_LOG2-1:0]] <= wdata;
    end

    always_ff @(posedge rclk) begin
      if (ram_enable) ram_word <= mem[fetch_ptr[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rclk or negedge rside_rst_n) begin
      if (!rside_rst_n) ram_word_valid <= 1'b0;
      else ram_word_valid <= fetch;
    end
  end

  // OUTPUT SLOTS
  always_ff @(posedge rclk) begin
    if (ram_word_valid) slot[slot_put] <= ram_word;
  end

  always_ff @(posedge rclk or negedge rside_rst_n) begin
    if (!rside_rst_n) begin
      fetch_ptr <= '0;
      fetch_gray <= '0;
      fetch_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
      ram_enable <= 1'b0;
      read_ptr <= '0;
      read_gray <= '0;
      slot_put <= '0;
      slot_take <= '0;
      slot_count <= '0;
      held <= '0;
      room <= 1'b1;
      rvalid <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 1'b1;
        fetch_gray <= fetch_gray_ahead;
        fetch_gray_ahead <= to_gray(fetch_ptr + (DEPTH_LOG2 + 1)'(2));
      end
      ram_enable <= fetch ? crossed_ahead : crossed_here;
      held <= pop ? held_if_pop : held_if_not;
      room <= pop ? room_if_pop : room_if_not;

      if (ram_word_valid) slot_put <= slot_put == SLOT_BITS'(SLOTS - 1) ? '0 : slot_put + 1'b1;
      if (pop) slot_take <= slot_take == SLOT_BITS'(SLOTS - 1) ? '0 : slot_take + 1'b1;
      slot_count <= slot_count_next;
      rvalid <= slot_count_next != 2'd0;

      if (advance) read_ptr <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr);  // a cycle behind, as on the write side
    end
  end

endmodule
