// Unit testbench of one demod_lane, fed as the transform feeds it
`timescale 1ns / 1ps

module lane_tb;

  localparam int AA_PER_LANE = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_clear = 1'b0;
  logic        rx_enable = 1'b1;
  logic [39:0] channel_enable = {40{1'b1}};
  logic [AA_PER_LANE*32-1:0] aa_address;
  logic [AA_PER_LANE*24-1:0] aa_crc_init;
  logic [AA_PER_LANE-1:0]    aa_enable;
  logic [AA_PER_LANE*2-1:0]  aa_max_errors = {AA_PER_LANE{2'd2}};
  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic [3:0]  bin_slot = '0;
  logic [5:0]  bin_channel = '0;
  logic [11:0] bin_i = '0;
  logic [11:0] bin_q = '0;
  logic [31:0] bin_tag = '0;
  logic        event_valid;
  logic [2:0]  event_op;
  logic [5:0]  event_channel;
  logic [31:0] event_data;
  logic [2:0]  event_aa;
  logic        lane_idle;
  logic [1:0]  bist_fail;
  blerx_pkg::bist_bus_t bist_bus = '0;

  always #3.472 clk = !clk;

  demod_lane #(
    .LANE(0),
    .AA_PER_LANE(AA_PER_LANE)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_clear(lane_clear),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .aa_address(aa_address),
    .aa_crc_init(aa_crc_init),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_slot(bin_slot),
    .bin_channel(bin_channel),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_tag(bin_tag),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_channel(event_channel),
    .event_data(event_data),
    .event_aa(event_aa),
    .lane_idle(lane_idle),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail)
  );

  // Cycle count from reset release
  int cycle = 0;
  int last_event_cycle = -10;
  int event_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // First bin of each frame
  always @(posedge clk) begin
    if (rst_n && bin_valid && bin_first) begin
      $display("FIRST %0d %0d", cycle, bin_tag);
    end
  end

  // Event log, at most one event every two cycles
  always @(posedge clk) begin
    if (rst_n && event_valid) begin
      if (cycle - last_event_cycle < 2) begin
        $display("BENCH FAIL events %0d and %0d cycles apart", last_event_cycle, cycle);
      end
      last_event_cycle <= cycle;
      event_count <= event_count + 1;
      $display("EVENT %0d %0d %0d %08x %0d", cycle, event_op, event_channel, event_data, event_aa);
    end
  end

  int stimulus;
  int frames;
  int length;
  int tag;
  int enable;
  int offset [14];
  int slot [14];
  int channel [14];
  int sample_i [14];
  int sample_q [14];
  int items;
  string stimulus_file;
  int disabled_channel;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      stimulus_file = "stimulus.txt";
    end
    if (!$value$plusargs("disabled=%d", disabled_channel)) begin
      disabled_channel = 20;
    end
    channel_enable[disabled_channel] = 1'b0;
    aa_address = {32'h6B7D9A2C, 32'h8E89BED6};
    aa_crc_init = {24'h0F0F33, 24'h555555};
    aa_enable = 2'b01;
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $display("BENCH FAIL cannot open %s", stimulus_file);
      $finish;
    end
    items = $fscanf(stimulus, "%d", frames);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < 20) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      items = $fscanf(stimulus, "%d %d %d", length, tag, enable);
      for (int bin = 0; bin < 14; bin++) begin
        items = $fscanf(stimulus, "%d %d %d %d %d", offset[bin], slot[bin], channel[bin],
                        sample_i[bin], sample_q[bin]);
      end
      rx_enable = enable[0];
      for (int position = 0; position < length; position++) begin
        bin_valid = 1'b0;
        bin_first = 1'b0;
        for (int bin = 0; bin < 14; bin++) begin
          if (offset[bin] == position) begin
            bin_valid = 1'b1;
            bin_first = bin == 0;
            bin_slot = 4'(slot[bin]);
            bin_channel = 6'(channel[bin]);
            bin_i = 12'(sample_i[bin]);
            bin_q = 12'(sample_q[bin]);
            bin_tag = bin == 0 ? 32'(tag) : 32'hDEADBEEF;
          end
        end
        @(negedge clk);
      end
    end
    bin_valid = 1'b0;
    repeat (200) @(negedge clk);

    if (!lane_idle) begin
      $display("BENCH FAIL lane_idle low at the end");
    end

    // Clearing the lane leaves it idle and silent
    lane_clear = 1'b1;
    @(negedge clk);
    lane_clear = 1'b0;
    repeat (10) @(negedge clk);
    if (!lane_idle) begin
      $display("BENCH FAIL lane_idle low after lane_clear");
    end
    $display("DONE %0d %0d", cycle, event_count);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
