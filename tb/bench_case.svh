// Case files, plays of a case and the packets they should give

localparam int SAMPLE_MAX = 1 << 20;
localparam int WORD_MAX = 1 << 17;
localparam int PACKET_MAX = 4096;
localparam int BYTE_MAX = 1 << 16;
localparam int STEP_MAX = 1 << 15;
localparam int EDGE_MAX = 1 << 21;
localparam int SAMPLES_PER_US = 96;
localparam int ACCESS_SYMBOLS = 40;
localparam logic [31:0] CASE_FORMAT = 32'hB1E00002;
localparam logic [31:0] CASE_FORMAT_LIMITS = 32'hB1E00003;
localparam logic [31:0] CASE_END = 32'hE0F0E0F0;

// Case contents
logic [11:0] case_adc [SAMPLE_MAX];
logic [31:0] case_word [WORD_MAX];
string       case_name = "";
int          case_samples = 0;
int          case_lead_frames = 0;
int          case_entries = 0;
bit          case_limits = 1'b0;
logic [31:0] case_aa_address [8];
logic [31:0] case_aa_config [8];
int          case_packets = 0;
int          case_first = 0;
int          case_byte_fill = 0;
int          case_step_fill = 0;
string       packet_case [PACKET_MAX];
int          packet_channel [PACKET_MAX];
int          packet_entry [PACKET_MAX];
int          packet_flags [PACKET_MAX];
int          packet_complete [PACKET_MAX];
int          packet_deciding [PACKET_MAX];
int          packet_bytes [PACKET_MAX];
int          packet_pairs [PACKET_MAX];
int          packet_byte_start [PACKET_MAX];
int          packet_step_start [PACKET_MAX];
logic [7:0]  expect_byte [BYTE_MAX];
int          expect_step [STEP_MAX];

// ADC edges: timer, its sync_in pulse and core edge count at each, for
// stamps and cycle counts
int edge_timer [EDGE_MAX];
int edge_epoch [EDGE_MAX];
int edge_core [EDGE_MAX];
int adc_edge = -1;

// Play of a sample range, started on a rising edge or on play_edge
bit play_request = 1'b0;
bit play_active = 1'b0;
int play_edge = -1;
int play_base = 0;
int play_first = 0;
int play_count = 0;

// Packets expected from the plays
localparam int INSTANCE_MAX = 8192;
int instances = 0;
int instance_packet [INSTANCE_MAX];
int instance_capture [INSTANCE_MAX];
int instance_deciding [INSTANCE_MAX];
bit instance_aligned [INSTANCE_MAX];
int instance_grid [INSTANCE_MAX];
int instance_begin [INSTANCE_MAX];
int instance_end [INSTANCE_MAX];
int instance_tone [INSTANCE_MAX];
bit instance_cut [INSTANCE_MAX];
bit instance_off [INSTANCE_MAX];
bit instance_must_cut [INSTANCE_MAX];
int instance_match [INSTANCE_MAX];

// Disturbances in ADC edges: resets, reception stopped, page exhaustion
localparam int DISTURB_LOSS = 1;
localparam int DISTURB_STOP = 2;
localparam int DISTURB_PAGES = 3;
localparam int DISTURB_MAX = 128;
int disturbances = 0;
int disturb_kind [DISTURB_MAX];
int disturb_begin [DISTURB_MAX];
int disturb_end [DISTURB_MAX];

// Samples for the receivers' offset estimate after a restart
localparam int SETTLE_EDGES = 2600;

// Frame grid. After an ADC reset with reception on, frame k of the chip holds
// the samples captured on edges frame_edge + 24 k to frame_edge + 24 k + 23,
// and the lanes start from idle. The first play after it puts the case's
// sample 0 at the start of frame case_lead_frames, as the reference model
// does when it finds the deciding bin sets.
localparam int FRAME_SAMPLES = 24;
bit grid_ready = 1'b0;
int frame_edge = 0;

// A reset, BIST or reception turned off restarts the frames and the lanes,
// so packets after it are off the grid. Each ADC reset on the grid starts a
// new one, and grid 0 is none.
localparam int GRID_MAX = 16;
int grid_number = 0;
int grid_end_edge [GRID_MAX];

initial begin
  grid_end_edge[0] = 0;
end

task automatic end_grid();
  if (grid_end_edge[grid_number] > adc_edge) begin
    grid_end_edge[grid_number] = adc_edge;
  end
endtask

function automatic int packet_tone_us(input int packet);
  if (packet_pairs[packet] == 0) begin
    return 0;
  end
  return 2 * packet_pairs[packet] - 4;
endfunction

// Symbol periods from the completing sample to the end of the tone extension
function automatic int packet_tail_us(input int packet);
  return (packet_bytes[packet] + 3) * 8 + packet_tone_us(packet);
endfunction

// In a run of several parts the packets of the earlier parts keep their
// place, so that their plays can still be evaluated
bit cases_kept = 1'b0;

task automatic load_case(input string name);
  if (!cases_kept) begin
    case_packets = 0;
    case_byte_fill = 0;
    case_step_fill = 0;
  end
  add_case(name);
endtask

// A further case, whose packets follow those already loaded
task automatic add_case(input string name);
  int position;
  int count;
  logic [31:0] word;
  string directory;

  case_name = name;
  directory = {cases_root, "/", name};
  for (int index = 0; index < WORD_MAX; index++) begin
    case_word[index] = 32'hx;
  end
  $readmemh({directory, "/adc.mem"}, case_adc);
  $readmemh({directory, "/expect.mem"}, case_word);
  if (case_word[0] !== CASE_FORMAT && case_word[0] !== CASE_FORMAT_LIMITS) begin
    fail({"cannot read ", directory, "/expect.mem"});
    return;
  end
  case_limits = case_word[0] === CASE_FORMAT_LIMITS;

  position = 1;
  case_samples = case_word[position++];
  case_lead_frames = case_word[position++];
  case_entries = case_word[position++];
  if (case_entries > 8) begin
    fail("case has more than 8 access addresses");
    case_entries = 8;
  end
  for (int entry = 0; entry < case_entries; entry++) begin
    case_aa_address[entry] = case_word[position++];
    case_aa_config[entry] = case_word[position++];
  end

  case_first = case_packets;
  case_packets = case_first + case_word[position++];
  if (case_packets > PACKET_MAX) begin
    fail("more than PACKET_MAX packets loaded");
    case_packets = PACKET_MAX;
  end
  for (int packet = case_first; packet < case_packets; packet++) begin
    packet_case[packet] = name;
    packet_channel[packet] = case_word[position++];
    packet_entry[packet] = case_word[position++];
    packet_flags[packet] = case_word[position++];
    packet_complete[packet] = case_word[position++];
    packet_deciding[packet] = case_word[position++];
    packet_bytes[packet] = case_word[position++];
    packet_pairs[packet] = case_word[position++];
    packet_byte_start[packet] = case_byte_fill;
    count = (packet_bytes[packet] + 3) / 4;
    for (int index = 0; index < count; index++) begin
      word = case_word[position++];
      for (int lane = 0; lane < 4; lane++) begin
        if (index * 4 + lane < packet_bytes[packet]) begin
          expect_byte[case_byte_fill++] = word[8 * lane +: 8];
        end
      end
    end
    packet_step_start[packet] = case_step_fill;
    for (int index = 0; index < packet_pairs[packet]; index++) begin
      expect_step[case_step_fill++] = case_word[position++];
    end
  end
  if (case_word[position] !== CASE_END) begin
    fail({"no end word in ", directory, "/expect.mem"});
  end
  $display("case %s: %0d samples, %0d entries, %0d packets", name, case_samples,
           case_entries, case_packets - case_first);
endtask

// Start a play of samples [first, first + count) and list the packets that
// it carries. A whole case played first after an ADC reset is on the frame
// grid, and its latencies can be judged.
task automatic play_case(input int first, input int count);
  int base;
  int begin_sample;
  int end_sample;
  bit aligned;

  play_first = first;
  play_count = count;
  play_edge = frame_edge + FRAME_SAMPLES * case_lead_frames - 1;
  aligned = grid_ready && first == 0 && play_edge > adc_edge + 2;
  if (grid_ready && !aligned) begin
    fail("play on the frame grid started too late");
  end
  if (!aligned) begin
    play_edge = -1;
  end
  grid_ready = 1'b0;
  play_request = 1'b1;
  wait (play_active);
  base = play_base - first;

  for (int packet = case_first; packet < case_packets; packet++) begin
    begin_sample = packet_complete[packet] + 1 - ACCESS_SYMBOLS * SAMPLES_PER_US;
    end_sample = packet_complete[packet] + packet_tail_us(packet) * SAMPLES_PER_US;
    if (end_sample >= first && begin_sample < first + count) begin
      instance_packet[instances] = packet;
      instance_capture[instances] = base + packet_complete[packet] + 1;
      instance_deciding[instances] = base + packet_deciding[packet] + 1;
      instance_aligned[instances] = aligned;
      instance_grid[instances] = aligned ? grid_number : 0;
      instance_begin[instances] = base + begin_sample - 2 * SAMPLES_PER_US;
      instance_end[instances] = base + end_sample + 6 * SAMPLES_PER_US;
      instance_tone[instances] = base + packet_complete[packet] + 1
                                 + (packet_bytes[packet] + 3) * 8 * SAMPLES_PER_US;
      instance_cut[instances] = begin_sample < first || end_sample >= first + count;
      instance_off[instances] = 1'b0;
      instance_must_cut[instances] = 1'b0;
      instance_match[instances] = -1;
      instances++;
    end
  end
endtask

task automatic wait_play_end();
  wait (!play_active);
endtask

task automatic wait_edge(input int target_edge);
  while (adc_edge < target_edge) begin
    @(adc_clk);
  end
endtask

task automatic add_disturbance(input int kind, input int first_edge, input int last_edge);
  if (disturbances < DISTURB_MAX) begin
    disturb_kind[disturbances] = kind;
    disturb_begin[disturbances] = first_edge;
    disturb_end[disturbances] = last_edge;
    disturbances++;
  end
endtask
