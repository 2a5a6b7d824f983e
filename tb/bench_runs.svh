// The runs

localparam real RESET_NS = 1000.0;
localparam int SWEEP_RING_CYCLES = 13;
localparam int SWEEP_FIFO_STEPS = 8;

// Samples of the traffic case that hold its first round of packets whole
localparam int TRAFFIC_FIRST_ROUND = 17000;

function automatic real random_ns(input int tenths);
  return $itor($urandom % tenths) / 10.0;
endfunction

// Power-on reset with the three releases apart, then the timer zeroed
task automatic bring_up();
  strap = 7'($urandom);
  core_rst_n = 1'b0;
  adc_rst_n = 1'b0;
  ring_rst_n = 1'b0;
  #(2000.0 + random_ns(1000));
  strap_latched = strap;
  core_rst_n = 1'b1;
  #(3.1 + random_ns(200));
  adc_rst_n = 1'b1;
  #(7.7 + random_ns(300));
  ring_rst_n = 1'b1;
  shadow_reset();
  #(500.0);
  sync_pulse();
endtask

// The table may only be written while RX_ENABLE is 0. A case of release 1.0
// carries no limit, so MAX_ERRORS keeps the value that it reads, which is
// the reset value of two errors.
task automatic program_case();
  logic [31:0] config_value;
  logic [31:0] held;

  if (shadow[REG_CONTROL][0]) begin
    reg_write(REG_CONTROL, 32'd0);
    end_grid();
  end
  for (int entry = 0; entry < case_entries && entry < AA_TABLE_ENTRIES; entry++) begin
    config_value = case_aa_config[entry];
    if (!case_limits) begin
      reg_read(REG_AA_BASE + 7'(2 * entry + 1), held);
      config_value = (config_value & ~AA_MAX_ERRORS) | (held & AA_MAX_ERRORS);
    end
    reg_write(REG_AA_BASE + 7'(2 * entry), case_aa_address[entry]);
    reg_write(REG_AA_BASE + 7'(2 * entry + 1), config_value);
  end
  reg_write(REG_CONTROL, 32'd1);
  ring_flush();
endtask

// Resets at their minimum length, asserted and released together
task automatic pulse_resets(input bit core, input bit adc, input bit ring);
  int first_edge;

  first_edge = adc_edge;
  if (core) begin
    core_rst_n = 1'b0;
  end
  if (adc) begin
    adc_rst_n = 1'b0;
  end
  if (ring) begin
    ring_rst_n = 1'b0;
  end
  #(RESET_NS);
  if (core) begin
    strap_latched = strap;
    shadow_reset();
  end
  core_rst_n = 1'b1;
  adc_rst_n = 1'b1;
  ring_rst_n = 1'b1;
  if (ring) begin
    ring_gap_waived = 1'b1;
    pend_valid = 1'b0;
    ring_cleared = 1'b1;
  end
  if (core || adc) begin
    add_disturbance(DISTURB_LOSS, first_edge, adc_edge + SETTLE_EDGES);
    end_grid();
  end
endtask

// Frame grid from an ADC reset with reception on. The release comes 5 ns
// after a falling edge, well clear of the next rising edge, and the first
// frame then starts with the sample captured on the fourth rising edge.
task automatic align_frames();
  if (!shadow[REG_CONTROL][0]) begin
    fail("frame grid set with reception off");
  end
  adc_rst_n = 1'b0;
  #(RESET_NS);
  @(negedge adc_clk);
  #(5.0);
  adc_rst_n = 1'b1;
  frame_edge = adc_edge + 7;
  grid_ready = 1'b1;
  if (grid_number < GRID_MAX - 1) begin
    grid_number++;
  end
  grid_end_edge[grid_number] = EDGE_MAX;
endtask

task automatic check_status(input logic [31:0] value, input logic [31:0] mask, input string what);
  ring_command(1'b0, REG_STATUS, 32'd0);
  expect_response(REG_STATUS, value, mask, what);
endtask

task automatic read_packets_register();
  reg_read(REG_PACKETS, packets_register);
  packets_register_valid = 1'b1;
endtask

// Program, play the whole case and let the stream drain
task automatic play_whole_case(input string name);
  bring_up();
  load_case(name);
  program_case();
  align_frames();
  play_case(0, case_samples);
  note("play started");
  wait_play_end();
  note("play ended");
  wait_stream_idle(30.0, 500.0);
  note("stream idle");
endtask

task automatic run_workload();
  figures_enabled = 1'b1;
  play_whole_case("workload");
  check_status(32'd0, STATUS_ERRORS, "status after the workload");
  read_packets_register();
endtask

task automatic run_single();
  play_whole_case("single");
  check_status(32'd0, STATUS_ERRORS, "status after the single packets");
  read_packets_register();
endtask

// Release 1.1 cases, each with its own limits, after the error case. While
// the first one is received, writes of every MAX_ERRORS value to both
// entries must be ignored, and its packets are judged by the table written
// before them.
localparam int LIMIT_CASES = 3;
localparam string LIMIT_CASE [LIMIT_CASES] = '{"limits_0_1", "limits_2_0", "limits_1_3"};

task automatic run_errors();
  logic [31:0] config_address;

  play_whole_case("errors");
  check_status(32'd0, STATUS_ERRORS, "status after the error case");

  for (int index = 0; index < LIMIT_CASES; index++) begin
    add_case(LIMIT_CASE[index]);
    program_case();
    if (index == 0) begin
      for (int written = 0; written < 4; written++) begin
        for (int entry = 0; entry < AA_TABLE_ENTRIES; entry++) begin
          config_address = REG_AA_BASE + 2 * entry + 1;
          ring_write(config_address[6:0], (shadow[config_address] & ~AA_MAX_ERRORS) | (32'(written) << 24),
                     shadow[config_address], 32'hFFFFFFFF);
        end
      end
      check_registers("after writes during reception");
    end
    align_frames();
    play_case(0, case_samples);
    wait_play_end();
    wait_stream_idle(30.0, 500.0);
    note($sformatf("%s played", LIMIT_CASE[index]));
  end
  check_status(32'd0, STATUS_ERRORS, "status after the limits cases");
  read_packets_register();
endtask

// Poll STATUS until BIST_DONE; fail if it is not set within limit_ns of the
// request. Returns the ADC edge of the poll that saw it.
task automatic wait_bist_done(input real request_time, input real limit_ns, output int done_edge);
  real poll_time;
  int poll_edge;
  logic [31:0] value;

  ring_command(1'b0, REG_STATUS, 32'd0);
  expect_response(REG_STATUS, 32'd0, 32'd0, "BIST poll");
  poll_time = ring_rise_time;
  poll_edge = ring_rise_edge;
  forever begin
    ring_command(1'b0, REG_STATUS, 32'd0);
    value = ring_response[31:0];
    if (value & STATUS_BIST_DONE) begin
      if (value & (STATUS_BIST_BUSY | STATUS_BIST_PENDING | STATUS_BIST_FAIL)) begin
        fail($sformatf("BIST done with STATUS %08h", value));
      end
      done_edge = poll_edge;
      arm_fresh_pages();
      note($sformatf("BIST done within %0.1f us of the request", (poll_time - request_time) / 1000.0));
      break;
    end
    if (poll_time - request_time > limit_ns) begin
      fail($sformatf("BIST not done %0.1f us after the request, STATUS %08h",
                     (poll_time - request_time) / 1000.0, value));
      done_edge = poll_edge;
      break;
    end
    expect_response(REG_STATUS, 32'd0, 32'd0, "BIST poll");
    poll_time = ring_rise_time;
    poll_edge = ring_rise_edge;
  end
  expect_response(REG_STATUS, STATUS_BIST_DONE, STATUS_BIST_DONE | STATUS_BIST_FAIL, "after BIST");
  reg_check(REG_BIST_FAIL, 32'd0, 32'hFFFFFFFF);
  reg_check(REG_CONTROL, shadow[REG_CONTROL], 32'hFFFFFFFF);
  ring_flush();
endtask

// BIST_REQUEST reads 1 until BIST starts, so the read-back may show either
task automatic request_bist();
  end_grid();
  ring_write(REG_CONTROL, shadow[REG_CONTROL] | 32'd2, shadow[REG_CONTROL], 32'hFFFFFFFD);
endtask

// BIST started and finished on an idle chip
task automatic idle_bist();
  real request_time;
  int done_edge;

  request_bist();
  request_time = ring_rise_time;
  wait_bist_done(request_time, 6000.0 * core_period_ns + 3000.0, done_edge);
endtask

task automatic run_ring();
  logic [31:0] value;
  logic [31:0] pattern;

  bring_up();

  // Reset values and unmapped addresses
  for (int address = 0; address < 32; address++) begin
    reg_check(address[6:0], reset_value(address), 32'hFFFFFFFF);
  end
  reg_check(7'h20, 32'd0, 32'hFFFFFFFF);
  reg_check(7'h55, 32'd0, 32'hFFFFFFFF);
  reg_check(7'h7F, 32'd0, 32'hFFFFFFFF);

  // Read-only registers and unmapped addresses ignore writes
  ring_write(REG_ID, 32'h0, CHIP_ID, 32'hFFFFFFFF);
  ring_write(REG_STATUS, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);
  ring_write(REG_STRAPS, ~reset_value(REG_STRAPS), reset_value(REG_STRAPS), 32'hFFFFFFFF);
  ring_write(REG_BIST_FAIL, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);
  ring_write(REG_PACKETS, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);
  ring_write(7'h09, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);
  ring_write(7'h0F, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);
  ring_write(7'h20, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);
  ring_write(7'h7F, 32'hFFFFFFFF, 32'd0, 32'hFFFFFFFF);

  // Read-write registers keep only their own bits
  reg_write(REG_CONTROL, 32'hFFFFFFFD);
  reg_write(REG_CONTROL, 32'd0);
  reg_write(REG_IRQ_MASK, 32'hFFFFFFFF);
  reg_write(REG_IRQ_MASK, 32'h0000005A);
  reg_write(REG_CHANNEL_EN0, 32'hA55A0FF0);
  reg_write(REG_CHANNEL_EN1, 32'hFFFFFF3C);
  reg_write(REG_AA_BASE, 32'hDEADBEEF);
  reg_write(REG_AA_BASE + 7'd1, 32'hFFFFFFFF);
  reg_write(REG_AA_BASE + 7'd2, 32'h13579BDF);
  reg_write(REG_AA_BASE + 7'd3, 32'h7F000001);

  // MAX_ERRORS keeps 0, 1 and 2 and stores a 3 as 2, in both entries
  for (int written = 0; written < 5; written++) begin
    reg_write(REG_AA_BASE + 7'd1, 32'h00A5A5A5 | (32'(written % 4) << 24));
    reg_write(REG_AA_BASE + 7'd3, 32'h805A5A5A | (32'(3 - written % 4) << 24));
  end

  // Table entries past the first two exist up to the table's size and then read 0
  for (int entry = 2; entry < 8; entry++) begin
    pattern = 32'h9E3779B9 * (entry + 1);
    ring_write(REG_AA_BASE + 7'(2 * entry), pattern, 32'd0, 32'd0);
    ring_write(REG_AA_BASE + 7'(2 * entry + 1), 32'hFFFFFFFF, 32'd0, 32'd0);
    reg_read(REG_AA_BASE + 7'(2 * entry), value);
    if (value != (entry < AA_TABLE_ENTRIES ? pattern : 32'd0)) begin
      fail($sformatf("AA_ADDRESS %0d reads %08h after a write of %08h, table of %0d entries", entry,
                     value, pattern, AA_TABLE_ENTRIES));
    end
    reg_read(REG_AA_BASE + 7'(2 * entry + 1), value);
    if (value != (entry < AA_TABLE_ENTRIES ? 32'h82FFFFFF : 32'd0)) begin
      fail($sformatf("AA_CONFIG %0d reads %08h, table of %0d entries", entry, value, AA_TABLE_ENTRIES));
    end
  end
  for (int entry = 2; entry < AA_TABLE_ENTRIES; entry++) begin
    shadow[REG_AA_BASE + 2 * entry] = 32'h9E3779B9 * (entry + 1);
    shadow[REG_AA_BASE + 2 * entry + 1] = 32'h82FFFFFF;
  end
  check_registers("after writes");

  // Straps are held from the end of the core reset
  strap = ~strap;
  #(500.0);
  reg_check(REG_STRAPS, {25'd0, strap_latched}, 32'hFFFFFFFF);

  // Second chip on the chain after ring_sdo
  ring_chain = 1'b1;
  chip2_sent = chip2;
  reg_write(REG_IRQ_MASK, 32'h000000C3);
  reg_check(REG_CHANNEL_EN1, shadow[REG_CHANNEL_EN1], 32'hFFFFFFFF);
  reg_write(REG_CHANNEL_EN0, 32'h0F0F5AA5);
  ring_flush();
  ring_flush();
  ring_chain = 1'b0;
  reg_check(REG_IRQ_MASK, 32'h000000C3, 32'hFFFFFFFF);

  // W1C and irq on BIST_DONE
  reg_write(REG_IRQ_MASK, 32'd0);
  ring_write(REG_STATUS, STATUS_ERRORS, 32'd0, STATUS_ERRORS);
  idle_bist();
  if (irq !== 1'b0) begin
    fail("irq high with IRQ_MASK clear");
  end
  reg_write(REG_IRQ_MASK, STATUS_BIST_DONE);
  ring_flush();
  if (irq !== 1'b1) begin
    fail("irq low with BIST_DONE set and unmasked");
  end
  reg_write(REG_IRQ_MASK, 32'h000000FF & ~STATUS_BIST_DONE);
  ring_flush();
  if (irq !== 1'b0) begin
    fail("irq high with BIST_DONE masked");
  end
  reg_write(REG_IRQ_MASK, STATUS_BIST_DONE);
  ring_write(REG_STATUS, 32'd0, STATUS_BIST_DONE, STATUS_BIST_DONE);
  ring_write(REG_STATUS, 32'hFFFFFFFF & ~STATUS_BIST_DONE, STATUS_BIST_DONE, STATUS_BIST_DONE);
  ring_flush();
  if (irq !== 1'b1) begin
    fail("irq low after writes that leave BIST_DONE set");
  end
  ring_write(REG_STATUS, STATUS_BIST_DONE, 32'd0, STATUS_BIST_DONE);
  ring_flush();
  if (irq !== 1'b0) begin
    fail("irq high after BIST_DONE was cleared");
  end
  check_registers("at the end");
endtask

// Choose the sample at which most packets are surely open
function automatic int busiest_sample(input int first, input int last);
  int best;
  int best_count;
  int count;
  int tail;

  best = first;
  best_count = -1;
  for (int sample = first; sample < last; sample += SAMPLES_PER_US) begin
    count = 0;
    for (int packet = case_first; packet < case_packets; packet++) begin
      tail = packet_complete[packet] + packet_tail_us(packet) * SAMPLES_PER_US;
      if (packet_flags[packet][1] && packet_complete[packet] + 8 * SAMPLES_PER_US < sample
          && tail > sample + 8 * SAMPLES_PER_US) begin
        count++;
      end
    end
    if (count > best_count) begin
      best_count = count;
      best = sample;
    end
  end
  return best;
endfunction

task automatic run_bist();
  int base;
  int stop_sample;
  int done_edge;
  int stop_edge;
  real request_time;

  bring_up();
  load_case("traffic");
  idle_bist();
  ring_write(REG_STATUS, STATUS_BIST_DONE, 32'd0, STATUS_BIST_DONE);

  // Request BIST while packets are open and out_hold holds their pages
  program_case();
  align_frames();
  play_case(0, case_samples);
  base = play_base;
  stop_sample = busiest_sample(5000, 12000);
  wait_edge(base + stop_sample - 20 * SAMPLES_PER_US);
  out_hold = 1'b1;
  wait_edge(base + stop_sample - 4 * SAMPLES_PER_US);
  request_bist();
  request_time = ring_rise_time;
  stop_edge = ring_rise_edge;
  for (int poll = 0; poll < 3; poll++) begin
    check_status(STATUS_BIST_PENDING, STATUS_BIST_PENDING | STATUS_BIST_BUSY | STATUS_BIST_DONE,
                 "BIST waiting for out_hold");
  end
  reg_check(REG_CONTROL, 32'd3, 32'hFFFFFFFF);
  ring_flush();
  out_hold = 1'b0;
  wait_bist_done(request_time, 6000.0 * core_period_ns + ($realtime - request_time) + 40000.0,
                 done_edge);
  expect_fresh_pages(fresh_tails_before, "on the idle chip");
  allow_sequence_restart();
  add_disturbance(DISTURB_STOP, stop_edge, done_edge + SETTLE_EDGES);
  ring_write(REG_STATUS, STATUS_BIST_DONE, 32'd0, STATUS_BIST_DONE);
  wait_play_end();

  // Reception resumed: the first round of the case again
  #(REPLAY_GAP_NS);
  play_case(0, TRAFFIC_FIRST_ROUND);
  wait_play_end();
  wait_stream_idle(30.0, 300.0);
  check_status(STATUS_PACKET_TRUNCATED, STATUS_ERRORS, "status after BIST in traffic");
  ring_flush();
  expect_fresh_pages(fresh_tails_checked, "in traffic");
endtask

// A write of IRQ_MASK, a reset at a chosen ring cycle after its cs_n edge,
// and a read of IRQ_MASK in the first ring cycle after the reset
task automatic ring_sweep(input bit core);
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [39:0] response;

  for (int offset = 0; offset < SWEEP_RING_CYCLES; offset++) begin
    old_value = shadow[REG_IRQ_MASK];
    new_value = {24'd0, 8'(8'h35 + 8'(offset) * 8'h1D)};
    if (new_value == old_value) begin
      new_value = new_value ^ 32'h81;
    end
    ring_command(1'b1, REG_IRQ_MASK, new_value);
    #(RING_PERIOD_NS * offset + random_ns(1000));
    pulse_resets(core, 1'b0, !core);

    ring_command(1'b0, REG_IRQ_MASK, 32'd0);
    response = ring_response;
    if (core && response[39] === 1'b1
        && (response[38:32] !== REG_IRQ_MASK || response[31:0] !== new_value)) begin
      fail($sformatf("core reset %0d cycles after a write: response %010h", offset, response));
    end

    ring_command(1'b0, REG_CHANNEL_EN1, 32'd0);
    response = ring_response;
    if (response[39] !== 1'b1 || response[38:32] !== REG_IRQ_MASK) begin
      fail($sformatf("reset %0d cycles after a write: first read answered %010h", offset, response));
    end else if (core) begin
      if (response[31:0] !== 32'd0) begin
        fail($sformatf("core reset %0d cycles after a write: IRQ_MASK reads %08h", offset,
                       response[31:0]));
      end
    end else begin
      if (response[31:0] === new_value) begin
        shadow[REG_IRQ_MASK] = new_value;
      end else if (response[31:0] !== old_value || offset >= 12) begin
        fail($sformatf("ring reset %0d cycles after a write of %08h: IRQ_MASK reads %08h", offset,
                       new_value, response[31:0]));
      end
    end
    expect_response(REG_CHANNEL_EN1, shadow[REG_CHANNEL_EN1], 32'hFFFFFFFF, "after a reset");
  end
  ring_flush();
endtask

// Resets at successive half core cycles from an adc_clk edge, each followed
// by a check that frames run again with no FIFO status set
task automatic fifo_sweep(input bit core);
  for (int step = 0; step <= SWEEP_FIFO_STEPS; step++) begin
    if (core) begin
      reg_write(REG_CONTROL, 32'd1);
    end
    #(3000.0);
    check_status(STATUS_RX_ACTIVE, STATUS_RX_ACTIVE | STATUS_FIFO_OVERFLOW | STATUS_FIFO_UNDERFLOW,
                 $sformatf("frames after reset step %0d", step));
    if (step == SWEEP_FIFO_STEPS) begin
      break;
    end
    #(2000.0);
    @(posedge adc_clk);
    #(0.3 + step * core_period_ns / 2.0);
    pulse_resets(core, !core, 1'b0);
    #(1000.0);
  end
  ring_flush();
endtask

task automatic start_traffic(output int base);
  bring_up();
  load_case("traffic");
  program_case();
  reg_write(REG_IRQ_MASK, 32'h0000005A);
  ring_flush();
  align_frames();
  play_case(0, case_samples);
  base = play_base;
endtask

// After a core reset: timer zeroed again and the chip programmed again
task automatic recover_core(input int reset_edge);
  sync_pulse();
  program_case();
  add_disturbance(DISTURB_LOSS, reset_edge, adc_edge + SETTLE_EDGES);
endtask

// Quiet between two plays of a case
localparam real REPLAY_GAP_NS = 20000.0;

task automatic second_round();
  #(REPLAY_GAP_NS);
  play_case(0, TRAFFIC_FIRST_ROUND);
  wait_play_end();
  wait_stream_idle(30.0, 300.0);
  check_status(32'd0, STATUS_ERRORS, "status after the resets");
  ring_flush();
endtask

task automatic run_reset_core();
  int base;
  int reset_edge;

  start_traffic(base);
  wait_edge(base + 6000 + int'($urandom % 2000));
  #(random_ns(200));
  strap = ~strap;
  reset_edge = adc_edge;
  pulse_resets(1'b1, 1'b0, 1'b0);

  // Ring read in the first cycle after the release
  ring_command(1'b0, REG_IRQ_MASK, 32'd0);
  expect_response(REG_IRQ_MASK, 32'd0, 32'hFFFFFFFF, "first read after core reset");
  reg_check(REG_CONTROL, 32'd0, 32'hFFFFFFFF);
  reg_check(REG_STRAPS, {25'd0, strap_latched}, 32'hFFFFFFFF);
  reg_check(REG_AA_BASE, 32'd0, 32'hFFFFFFFF);
  check_status(32'd0, 32'hFFFFFFFF, "status after core reset");
  recover_core(reset_edge);
  wait_play_end();
  wait_stream_idle(20.0, 200.0);
  check_registers("after the first core reset");

  ring_sweep(1'b1);
  fifo_sweep(1'b1);
  check_registers("after the core reset sweeps");
  recover_core(adc_edge);
  second_round();
  restart_reception();
endtask

task automatic run_reset_adc();
  int base;

  start_traffic(base);
  wait_edge(base + 6000 + int'($urandom % 3000));
  #(random_ns(200));
  pulse_resets(1'b0, 1'b1, 1'b0);
  wait_play_end();
  wait_stream_idle(20.0, 200.0);
  check_status(32'd0, STATUS_FIFO_OVERFLOW | STATUS_FIFO_UNDERFLOW, "status after adc reset");
  check_registers("after adc reset");

  fifo_sweep(1'b0);
  check_registers("after the adc reset sweep");
  second_round();
endtask

// A ring reset cuts a frame at a random bit; the core and its packets go on
task automatic run_reset_ring();
  int base;
  int cut;

  start_traffic(base);
  wait_edge(base + 3000 + int'($urandom % 4000));
  cut = 1 + int'($urandom % 39);
  ring_partial(cut, {1'b0, REG_CHANNEL_EN0, 32'd0});
  #(random_ns(900));
  fork
    pulse_resets(1'b0, 1'b0, 1'b1);
    begin
      #(300.0);
      ring_cs_n = 1'b1;
      ring_sdi = 1'b0;
    end
  join

  // First cycle after the release
  ring_command(1'b0, REG_IRQ_MASK, 32'd0);
  expect_response(REG_IRQ_MASK, 32'h5A, 32'hFFFFFFFF, "first read after ring reset");
  check_registers("after ring reset");

  ring_sweep(1'b0);
  check_registers("after the ring reset sweep");
  wait_play_end();
  wait_stream_idle(30.0, 300.0);
  check_status(32'd0, STATUS_ERRORS, "status after ring resets");
  ring_flush();
endtask

task automatic run_reset_all();
  int base;
  int reset_edge;

  start_traffic(base);
  wait_edge(base + 6000 + int'($urandom % 2000));
  #(random_ns(200));
  strap = ~strap;
  reset_edge = adc_edge;
  pulse_resets(1'b1, 1'b1, 1'b1);

  ring_command(1'b0, REG_IRQ_MASK, 32'd0);
  expect_response(REG_IRQ_MASK, 32'd0, 32'hFFFFFFFF, "first read after all resets");
  check_status(32'd0, 32'hFFFFFFFF, "status after all resets");
  check_registers("after all resets");
  recover_core(reset_edge);
  wait_play_end();
  wait_stream_idle(20.0, 200.0);
  second_round();
endtask

// adc_clk 0.1% off, then 10% off for a while to force a FIFO status bit
task automatic run_ppm(input bit fast);
  logic [31:0] bit_mask;
  real nominal;

  nominal = adc_period_ns;
  adc_period_ns = nominal * (fast ? 0.999 : 1.001);
  play_whole_case("traffic");
  check_status(32'd0, STATUS_ERRORS, "status after the ppm traffic");
  read_packets_register();

  bit_mask = fast ? STATUS_FIFO_OVERFLOW : STATUS_FIFO_UNDERFLOW;
  end_grid();
  adc_period_ns = nominal * (fast ? 0.9 : 1.1);
  #(20000.0);
  check_status(bit_mask, bit_mask, "status with adc_clk 10% off");

  // The clear meets new events: the bit is set again by the next one
  ring_write(REG_STATUS, bit_mask, 32'd0, 32'd0);
  #(2000.0);
  check_status(bit_mask, bit_mask, "status cleared while adc_clk is 10% off");

  adc_period_ns = nominal;
  #(20000.0);
  ring_write(REG_STATUS, bit_mask, 32'd0, bit_mask);
  #(10000.0);
  check_status(32'd0, bit_mask, "status cleared at the nominal rate");
  ring_flush();
endtask

// out_hold over the whole tone extension with every channel receiving
task automatic run_hold();
  int hold_on;
  int hold_off;
  int tone_end;
  logic [31:0] value;
  int truncated;

  bring_up();
  load_case("workload");
  program_case();
  align_frames();
  play_case(0, case_samples);
  hold_on = 1 << 30;
  hold_off = 0;
  for (int item = 0; item < instances; item++) begin
    tone_end = instance_tone[item] + packet_tone_us(instance_packet[item]) * SAMPLES_PER_US;
    if (instance_tone[item] < hold_on) begin
      hold_on = instance_tone[item];
    end
    if (tone_end > hold_off) begin
      hold_off = tone_end;
    end
  end
  hold_on -= 2 * SAMPLES_PER_US;
  hold_off += 5 * SAMPLES_PER_US;
  add_disturbance(DISTURB_PAGES, hold_on, hold_off);
  wait_edge(hold_on);
  out_hold = 1'b1;
  wait_edge(hold_off);
  out_hold = 1'b0;
  wait_play_end();
  wait_stream_idle(30.0, 500.0);

  truncated = 0;
  for (int index = 0; index < received; index++) begin
    truncated += received_truncated[index];
  end
  note($sformatf("%0d of %0d packets truncated", truncated, received));
  if (truncated == 0) begin
    fail("no packet ran out of pages under out_hold");
  end
  reg_read(REG_STATUS, value);
  if ((value & STATUS_ERRORS) !== STATUS_PACKET_TRUNCATED) begin
    fail($sformatf("STATUS reads %08h after the hold, expected only PACKET_TRUNCATED", value));
  end

  // The case again, with the pages read out one at a time
  ring_write(REG_STATUS, STATUS_ERRORS, 32'd0, STATUS_ERRORS);
  paced_readout();
  reg_read(REG_STATUS, value);
  if ((value & STATUS_ERRORS) !== STATUS_PACKET_TRUNCATED) begin
    fail($sformatf("STATUS reads %08h after the paced read-out, expected only PACKET_TRUNCATED",
                   value));
  end
  read_packets_register();
endtask
