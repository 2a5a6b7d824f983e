// Unit testbench of one demod_lane on bins from the channelizer's model
`timescale 1ns / 1ps

module lane_chain_tb;

  localparam int AA_PER_LANE = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_clear = 1'b0;
  logic        rx_enable = 1'b1;
  logic [39:0] channel_enable = {40{1'b1}};
  logic [AA_PER_LANE*32-1:0] aa_address = '0;
  logic [AA_PER_LANE*24-1:0] aa_crc_init = '0;
  logic [AA_PER_LANE-1:0]    aa_enable = '0;
  logic [AA_PER_LANE*2-1:0]  aa_max_errors = '0;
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

  int    stimulus;
  int    items;
  int    entries;
  int    count;
  int    address;
  int    crc_init;
  int    enable;
  int    limit;
  int    bin_cycle;
  int    first;
  int    slot;
  int    channel;
  int    sample_i;
  int    sample_q;
  int    tag;
  string stimulus_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      stimulus_file = "stimulus.txt";
    end
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $display("BENCH FAIL cannot open %s", stimulus_file);
      $finish;
    end

    // Access-address table
    items = $fscanf(stimulus, "%d", entries);
    for (int entry = 0; entry < entries; entry++) begin
      items = $fscanf(stimulus, "%h %h %d %d", address, crc_init, enable, limit);
      aa_address[entry*32 +: 32] = 32'(address);
      aa_crc_init[entry*24 +: 24] = 24'(crc_init);
      aa_enable[entry] = enable[0];
      aa_max_errors[entry*2 +: 2] = limit[1:0];
    end
    items = $fscanf(stimulus, "%d", count);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Each bin is driven in the cycle the transform would send it
    for (int item = 0; item < count; item++) begin
      items = $fscanf(stimulus, "%d %d %d %d %d %d %d", bin_cycle, first, slot, channel,
                      sample_i, sample_q, tag);
      while (cycle < bin_cycle) begin
        bin_valid = 1'b0;
        bin_first = 1'b0;
        @(negedge clk);
      end
      bin_valid = 1'b1;
      bin_first = first[0];
      bin_slot = 4'(slot);
      bin_channel = 6'(channel);
      bin_i = 12'(sample_i);
      bin_q = 12'(sample_q);
      bin_tag = first[0] ? 32'(tag) : 32'hDEADBEEF;
      @(negedge clk);
    end
    bin_valid = 1'b0;
    bin_first = 1'b0;
    repeat (200) @(negedge clk);

    $display("DONE %0d %0d %0d", cycle, event_count, lane_idle);
    $finish;
  end

endmodule
