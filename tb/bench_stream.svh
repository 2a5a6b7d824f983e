// Output stream receiver, page reassembly and the output timing assertions

localparam int RECEIVED_MAX = 4096;
localparam int POOL_MAX = 1 << 19;
localparam int CHANNEL_BYTES = 8192;

// Output timing assertion state
real out_clk_rise_time = -1.0;
real out_change_time = -1.0;
bit out_changed = 1'b0;
int out_timing_errors = 0;

// Page being received
logic [7:0] page_byte [32];
int page_fill = 0;
bit page_open = 1'b0;
int pages_received = 0;
real last_valid_time = 0.0;

// Unused page bytes after BIST
// BIST ends by writing 0x55 to every byte of PB0 and PB1, and the buffer
// writes only the valid bytes of a page and the zero after a byte at an even
// offset. A page that no packet has used since BIST therefore still reads
// 0x55 past its valid bytes, which shows that BIST reached its macro. Pages
// are used again only after one has left, so we check the first page to
// leave after BIST and every single-page packet whose stamp is well before
// that page left. Packets that start one after another alternate between
// PB0 and PB1, so at least two such pages must be seen after each BIST.
localparam logic [7:0] BIST_BACKGROUND_BYTE = 8'h55;
localparam int FRESH_MARGIN_CYCLES = 500;

bit after_bist = 1'b0;
bit bist_page_left = 1'b0;
int bist_release_timer = 0;
int fresh_tails_checked = 0;
int fresh_tails_before = 0;

task automatic arm_fresh_pages();
  after_bist = 1'b1;
  bist_page_left = 1'b0;
  fresh_tails_before = fresh_tails_checked;
  fresh_tails_checked = 0;
endtask

task automatic expect_fresh_pages(input int count, input string what);
  if (count < 2) begin
    fail($sformatf("%0d pages unused since BIST %s, too few to show BIST on both page macros",
                   count, what));
  end else begin
    note($sformatf("%0d pages unused since BIST %s checked for 0x55 past their data", count, what));
  end
endtask

task automatic check_fresh_tail(input int channel, input int page_sequence, input int valid);
  int first;

  first = valid + valid % 2;
  if (first >= 24) begin
    return;
  end
  fresh_tails_checked++;
  for (int index = first; index < 24; index++) begin
    if (page_byte[8 + index] !== BIST_BACKGROUND_BYTE) begin
      fail($sformatf("channel %0d page %0d, unused since BIST: byte %0d of %0d valid reads %02h, not %02h",
                     channel, page_sequence, 8 + index, valid, page_byte[8 + index],
                     BIST_BACKGROUND_BYTE));
      break;
    end
  end
endtask

task automatic fresh_page(input int channel, input int page_sequence, input bit first, input int valid);
  int stamp;

  stamp = {page_byte[11], page_byte[10], page_byte[9], page_byte[8]};
  if (!bist_page_left) begin
    check_fresh_tail(channel, page_sequence, valid);
    bist_page_left = 1'b1;
    bist_release_timer = timer_model;
  end else if (first && stamp + FRESH_MARGIN_CYCLES < bist_release_timer) begin
    check_fresh_tail(channel, page_sequence, valid);
  end
endtask

// Packet being reassembled on each channel
bit channel_open [40];
int channel_sequence [40];
bit channel_restart_ok [40];
int channel_fill [40];
int channel_aa [40];
logic [7:0] channel_data [40][CHANNEL_BYTES];

// Packets received, evaluated at the end of the run
int received = 0;
int received_channel [RECEIVED_MAX];
int received_start [RECEIVED_MAX];
int received_length [RECEIVED_MAX];
int received_aa [RECEIVED_MAX];
bit received_crc [RECEIVED_MAX];
bit received_truncated [RECEIVED_MAX];
int received_pairs [RECEIVED_MAX];
int received_core_edge [RECEIVED_MAX];
int received_epoch [RECEIVED_MAX];
logic [7:0] pool [POOL_MAX];
int pool_fill = 0;

// out_hold: out_clk rising edges since it rose
int hold_edges = 0;
localparam int HOLD_START_LIMIT = 4;

task automatic stream_restart();
  after_bist = 1'b0;
  page_open = 1'b0;
  page_fill = 0;
  for (int channel = 0; channel < 40; channel++) begin
    channel_open[channel] = 1'b0;
    channel_sequence[channel] = 0;
    channel_restart_ok[channel] = 1'b0;
    channel_fill[channel] = 0;
  end
endtask

initial begin
  stream_restart();
end

// Let every channel's page_sequence start again at 0 on its next page
task automatic allow_sequence_restart();
  for (int channel = 0; channel < 40; channel++) begin
    channel_restart_ok[channel] = 1'b1;
  end
endtask

task automatic page_done();
  int channel;
  bit first;
  bit last;
  int page_sequence;
  int valid;
  int aa;

  pages_received++;
  channel = page_byte[0][5:0];
  first = page_byte[0][6];
  last = page_byte[0][7];
  page_sequence = page_byte[1];
  valid = page_byte[2][4:0];
  aa = page_byte[2][7:5];

  if (channel > 39) begin
    fail($sformatf("page for channel %0d", channel));
    return;
  end
  if (page_byte[3][7:2] != 6'd0) begin
    fail($sformatf("channel %0d page %0d: byte 3 reads %02h", channel, page_sequence, page_byte[3]));
  end
  if (valid > 24 || (!last && valid != 24)) begin
    fail($sformatf("channel %0d page %0d: %0d valid bytes, last %0d", channel, page_sequence, valid, last));
    if (valid > 24) begin
      valid = 24;
    end
  end

  if (after_bist) begin
    fresh_page(channel, page_sequence, first, valid);
  end

  if (page_sequence != channel_sequence[channel]
      && !(channel_restart_ok[channel] && page_sequence == 0)) begin
    fail($sformatf("channel %0d: page page_sequence %0d, expected %0d", channel, page_sequence,
                   channel_sequence[channel]));
  end
  channel_sequence[channel] = (page_sequence + 1) % 256;
  channel_restart_ok[channel] = 1'b0;

  if (first) begin
    if (channel_open[channel]) begin
      fail($sformatf("channel %0d page %0d: first page while a packet is open", channel, page_sequence));
    end
    channel_open[channel] = 1'b1;
    channel_fill[channel] = 0;
    channel_aa[channel] = aa;
  end else if (!channel_open[channel]) begin
    fail($sformatf("channel %0d page %0d: page with no first page", channel, page_sequence));
    return;
  end else if (aa != channel_aa[channel]) begin
    fail($sformatf("channel %0d page %0d: address index %0d within a packet of %0d", channel,
                   page_sequence, aa, channel_aa[channel]));
  end

  for (int index = 0; index < valid; index++) begin
    if (channel_fill[channel] < CHANNEL_BYTES) begin
      channel_data[channel][channel_fill[channel]] = page_byte[8 + index];
      channel_fill[channel]++;
    end
  end

  if (last) begin
    if (page_byte[6] != 8'd0 || page_byte[7] != 8'd0) begin
      fail($sformatf("channel %0d page %0d: bytes 6 and 7 read %02h%02h", channel, page_sequence,
                     page_byte[7], page_byte[6]));
    end
    channel_open[channel] = 1'b0;
    if (received < RECEIVED_MAX && pool_fill + channel_fill[channel] <= POOL_MAX) begin
      received_channel[received] = channel;
      received_start[received] = pool_fill;
      received_length[received] = channel_fill[channel];
      received_aa[received] = channel_aa[channel];
      received_crc[received] = page_byte[3][0];
      received_truncated[received] = page_byte[3][1];
      received_pairs[received] = {page_byte[5], page_byte[4]};
      received_core_edge[received] = core_edges;
      received_epoch[received] = timer_epoch;
      for (int index = 0; index < channel_fill[channel]; index++) begin
        pool[pool_fill++] = channel_data[channel][index];
      end
      received++;
    end else begin
      fail("too many packets for the bench");
    end
  end
endtask

// Host side: sample on the rising edge of out_clk
always @(posedge out_clk) begin
  if (core_rst_n === 1'b1) begin
    if (out_hold) begin
      hold_edges++;
    end
    if (out_valid === 1'b1) begin
      last_valid_time = $realtime;
      if (out_sop === 1'b1) begin
        if (page_open) begin
          fail($sformatf("page started after %0d bytes of the previous one", page_fill));
        end
        if (out_hold && hold_edges > HOLD_START_LIMIT) begin
          fail($sformatf("page started %0d out_clk cycles after out_hold rose", hold_edges));
        end
        page_open = 1'b1;
        page_fill = 0;
      end else if (out_sop !== 1'b0) begin
        fail("out_sop unknown with out_valid");
      end else if (!page_open) begin
        fail("byte outside a page");
      end
      if (page_open) begin
        page_byte[page_fill] = out_data;
        page_fill++;
        if (page_fill == 32) begin
          page_open = 1'b0;
          page_done();
        end
      end
    end else if (out_valid !== 1'b0) begin
      fail("out_valid unknown");
    end
  end
end

always @(posedge out_hold or negedge out_hold) begin
  hold_edges = 0;
end

// The stream stops at once in a core reset, and pages start again at 0
int reset_low_edges = 0;

always @(negedge core_rst_n) begin
  stream_restart();
  out_clk_rise_time = -1.0;
end

always @(posedge core_clk) begin
  if (core_rst_n === 1'b0) begin
    reset_low_edges++;
    if (reset_low_edges >= 1 && out_valid !== 1'b0) begin
      fail("out_valid not low in core reset");
    end
  end else begin
    reset_low_edges = 0;
  end
end

// The output registers change once per out_clk period, half a core cycle
// after out_clk rises, which backs the multicycle path of the constraints.
// Changes at a core reset assertion are asynchronous and not checked.

always @(posedge out_clk) begin
  out_clk_rise_time = $realtime;
  out_changed = 1'b0;
end

always @(out_data or out_valid or out_sop) begin
  real offset;

  if (core_rst_n === 1'b1 && reset_low_edges == 0 && out_clk_rise_time >= 0.0
      && $realtime > out_clk_rise_time) begin
    offset = $realtime - out_clk_rise_time;
    if (out_clk !== 1'b1 || offset < core_period_ns * 0.25 || offset > core_period_ns * 0.75) begin
      out_timing_errors++;
      fail($sformatf("output changed %0.3f ns after out_clk rose, out_clk %b", offset, out_clk));
    end else if (out_changed && $realtime != out_change_time) begin
      out_timing_errors++;
      fail("output changed twice in one out_clk period");
    end
    out_changed = 1'b1;
    out_change_time = $realtime;
  end
end

// Wait until the stream has been quiet for a while
task automatic wait_stream_idle(input real quiet_us, input real limit_us);
  real start;

  start = $realtime;
  while ($realtime - last_valid_time < quiet_us * 1000.0
         && $realtime - start < limit_us * 1000.0) begin
    #(1000.0);
  end
endtask
