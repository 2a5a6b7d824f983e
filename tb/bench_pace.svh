// Host that reads pages slower than the lanes fill the buffer

// The buffer fills under a full hold, and then out_hold drops once per pace
// period, long enough to let exactly one page start. The period is 40 ns
// longer than the 2 us IQ sample slot of a tone extension, so each page is
// freed at a later phase of the lanes' IQ passes than the one before, and
// freed pages meet packets that still need one. Two plays put that moment
// at two points of the tone extension.
localparam int PACE_FULL_US [2] = '{40, 50};
localparam real PACE_PERIOD_NS = 2040.0;
localparam real PACE_LOW_NS = 100.0;

// Channel k is bin (k - 19) mod 48, and lane g takes the bins b with b mod 3 = g
function automatic logic [39:0] lane_channels(input logic [2:0] lanes);
  logic [39:0] mask;

  for (int channel = 0; channel < 40; channel++) begin
    mask[channel] = lanes[((channel + 29) % 48) % 3];
  end
  return mask;
endfunction

task automatic enable_channels(input logic [39:0] mask);
  end_grid();
  reg_write(REG_CONTROL, 32'd0);
  reg_write(REG_CHANNEL_EN0, mask[31:0]);
  reg_write(REG_CHANNEL_EN1, {24'd0, mask[39:32]});
  reg_write(REG_CONTROL, 32'd1);
  ring_flush();
endtask

// A play of the case with some channels off. Their packets must not appear.
task automatic play_channels(input logic [39:0] mask);
  int first_item;

  enable_channels(mask);
  first_item = instances;
  #(REPLAY_GAP_NS);
  play_case(0, case_samples);
  for (int item = first_item; item < instances; item++) begin
    instance_off[item] = !mask[packet_channel[instance_packet[item]]];
  end
  wait_play_end();
  wait_stream_idle(30.0, 500.0);
endtask

task automatic paced_play(input int full_us);
  int first_item;
  int received_before;
  int tone_start;
  int tone_end;
  int hold_on;
  int pace_on;
  int hold_off;
  int pulses;
  int truncated;

  first_item = instances;
  received_before = received;
  #(REPLAY_GAP_NS);
  play_case(0, case_samples);

  tone_start = 1 << 30;
  tone_end = 0;
  for (int item = first_item; item < instances; item++) begin
    if (instance_tone[item] < tone_start) begin
      tone_start = instance_tone[item];
    end
    if (instance_tone[item] + packet_tone_us(instance_packet[item]) * SAMPLES_PER_US > tone_end) begin
      tone_end = instance_tone[item] + packet_tone_us(instance_packet[item]) * SAMPLES_PER_US;
    end
  end
  hold_on = tone_start - 2 * SAMPLES_PER_US;
  pace_on = tone_start + full_us * SAMPLES_PER_US;
  hold_off = tone_end + 5 * SAMPLES_PER_US;
  add_disturbance(DISTURB_PAGES, hold_on, hold_off);

  wait_edge(hold_on);
  out_hold = 1'b1;
  wait_edge(pace_on);
  pulses = 0;
  while (adc_edge < hold_off) begin
    out_hold = 1'b0;
    #(PACE_LOW_NS);
    out_hold = 1'b1;
    pulses++;
    #(PACE_PERIOD_NS - PACE_LOW_NS);
  end
  out_hold = 1'b0;
  wait_play_end();
  wait_stream_idle(30.0, 500.0);

  truncated = 0;
  for (int index = received_before; index < received; index++) begin
    truncated += received_truncated[index];
  end
  note($sformatf("paced read-out after %0d us: %0d pulses, %0d of %0d packets truncated", full_us,
                 pulses, truncated, received - received_before));
  if (truncated == 0) begin
    fail("no packet ran out of pages under the paced read-out");
  end
  if (received - received_before != instances - first_item) begin
    fail($sformatf("%0d packets after the paced read-out, %0d played", received - received_before,
                   instances - first_item));
  end
endtask

// A page's sequence number counts on its own channel only. Plays with some
// lanes off first set the lanes' counts 8 pages apart, so that neighbouring
// events in the buffer carry different numbers.
task automatic paced_readout();
  play_channels(lane_channels(3'b001));
  play_channels(lane_channels(3'b011));
  enable_channels('1);
  for (int play = 0; play < 2; play++) begin
    paced_play(PACE_FULL_US[play]);
  end
endtask
