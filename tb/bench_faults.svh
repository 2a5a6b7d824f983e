// Runs of whole cases, and an ADC reset that cuts open packets

// One whole case, received with no status bit set. Runs share this task, so
// that Verilator inlines its body once.
task automatic run_case(input string name);
  play_whole_case(name);
  check_status(32'd0, STATUS_ERRORS, {"status after the case ", name});
  read_packets_register();
endtask

// Samples of the cut case: its four long packets, and the short packets that
// are played after BIST
localparam int CUT_FIRST_SAMPLES = 30000;
localparam int CUT_REPLAY_FIRST = 36000;
localparam int CUT_REPLAY_SAMPLES = 14000;
localparam real CUT_RESET_NS = 11000.0;

// The ADC reset falls 100 us after the first long packet's address ended
task automatic start_cut(output int cut_edge);
  int first_complete;
  int first_item;
  int count;

  bring_up();
  load_case("cut");
  program_case();
  align_frames();
  first_item = instances;
  play_case(0, CUT_FIRST_SAMPLES);
  first_complete = 1 << 30;
  for (int packet = case_first; packet < case_packets; packet++) begin
    if (packet_complete[packet] < first_complete) begin
      first_complete = packet_complete[packet];
    end
  end
  wait_edge(play_base + first_complete + 100 * SAMPLES_PER_US);
  #(random_ns(200));
  cut_edge = adc_edge;
  adc_rst_n = 1'b0;
  end_grid();

  // Packets past their address and still on air must close
  count = 0;
  for (int item = first_item; item < instances; item++) begin
    if (instance_capture[item] + 5 * SAMPLES_PER_US < cut_edge && !instance_off[item]
        && instance_capture[item] + packet_tail_us(instance_packet[item]) * SAMPLES_PER_US
           > cut_edge + 5 * SAMPLES_PER_US) begin
      instance_must_cut[item] = 1'b1;
      count++;
    end
  end
  note($sformatf("adc_rst_n low with %0d packets open", count));
  if (count != 4) begin
    fail($sformatf("%0d packets open at the ADC reset, the case has 4", count));
  end
endtask

task automatic end_cut(input int cut_edge, input real fall_time);
  #(fall_time + CUT_RESET_NS - $realtime);
  adc_rst_n = 1'b1;
  add_disturbance(DISTURB_LOSS, cut_edge, adc_edge + SETTLE_EDGES);
endtask

// The short packets after BIST, which must follow RX_ENABLE
task automatic play_replay(input bit receiving);
  int first_item;

  #(REPLAY_GAP_NS);
  first_item = instances;
  play_case(CUT_REPLAY_FIRST, CUT_REPLAY_SAMPLES);
  if (!receiving) begin
    for (int item = first_item; item < instances; item++) begin
      instance_off[item] = 1'b1;
    end
  end
  wait_play_end();
endtask

// BIST requested during the ADC reset with RX_ENABLE 1 (input a), or
// RX_ENABLE written 0 during it and BIST requested 20 us after it (input b)
task automatic run_cut(input bit receiving);
  int cut_edge;
  int done_edge;
  real fall_time;
  real request_time;

  start_cut(cut_edge);
  fall_time = $realtime;
  #(1000.0);
  reg_write(REG_CONTROL, receiving ? 32'd3 : 32'd0);
  request_time = ring_rise_time;
  end_cut(cut_edge, fall_time);
  if (!receiving) begin
    #(20000.0);
    reg_write(REG_CONTROL, 32'd2);
    request_time = ring_rise_time;
  end
  wait_bist_done(request_time, 6000.0 * core_period_ns + 200000.0, done_edge);
  add_disturbance(DISTURB_STOP, cut_edge, done_edge + SETTLE_EDGES);
  ring_write(REG_STATUS, STATUS_BIST_DONE, 32'd0, STATUS_BIST_DONE);
  wait_play_end();

  // With RX_ENABLE 0 the replay must give nothing until it is written 1
  for (int pass = receiving ? 1 : 0; pass < 2; pass++) begin
    if (pass == 1 && !receiving) begin
      reg_write(REG_CONTROL, 32'd1);
      ring_flush();
    end
    play_replay(pass == 1);
  end
  wait_stream_idle(30.0, 300.0);
  check_status(32'd0, STATUS_FIFO_OVERFLOW | STATUS_FIFO_UNDERFLOW, "status after BIST in an ADC reset");
  ring_flush();
endtask
