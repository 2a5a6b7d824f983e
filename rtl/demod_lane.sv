// One demodulator lane, time-shared over up to 14 channels (slots).
// Each bin is aligned to an even cycle and turned into a phase by the CORDIC
// while the slot's 128-bit context is read, so that the context meets its
// phase eight cycles later. Three stages then run the per-sample recurrence
// (discriminator, offset, timing, bits, whitening, CRC, tone slots) and the
// context is written back in the next odd cycle. The access-address search
// runs beside stages 1 and 2, so a match opens the packet in the visit that
// decides the last address bit.
module demod_lane #(
  parameter int LANE = 0,
  parameter int AA_PER_LANE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clear,
  input  logic        rx_enable,
  input  logic [39:0] channel_enable,
  input  logic [AA_PER_LANE*32-1:0] aa_address,
  input  logic [AA_PER_LANE*24-1:0] aa_crc_init,
  input  logic [AA_PER_LANE-1:0]    aa_enable,
  input  logic [AA_PER_LANE*2-1:0]  aa_max_errors,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic [3:0]  bin_slot,
  input  logic [5:0]  bin_channel,
  input  logic [11:0] bin_i,
  input  logic [11:0] bin_q,
  input  logic [31:0] bin_tag,
  output logic        event_valid,
  output logic [2:0]  event_op,
  output logic [5:0]  event_channel,
  output logic [31:0] event_data,
  output logic [2:0]  event_aa,
  output logic        lane_idle,
  input  blerx_pkg::bist_bus_t bist_bus,
  output logic [1:0]  bist_fail
);

  import blerx_pkg::*;

  localparam int SLOT_COUNT = SLOTS;

  // Receiver states
  localparam logic [1:0] STATE_SEARCH = 2'd0;
  localparam logic [1:0] STATE_PDU = 2'd1;
  localparam logic [1:0] STATE_CRC = 2'd2;
  localparam logic [1:0] STATE_TONE = 2'd3;

  // Largest symbol phase change of a received signal, 1/1024 turn. A symbol
  // of five samples at modulation index 0.55 and 150 kHz reaches about 545.
  localparam logic [10:0] SIGNAL_LIMIT = 11'd640;

  // Preamble lock of the search
  // A change of the symbol total by 160 or more is a bit transition whatever
  // the offset error. Three transitions in a row, with the offset error
  // within 12 units and the energies centred, lock the timing for 44
  // symbols, which covers the rest of the preamble and the access address.
  // A transition whose pair exceeds SETTLE_PAIR counts as the first, so a
  // lock also needs the pair before it within SETTLE_PAIR. Noise just ahead
  // of a packet could otherwise pull the estimate to the clamp and lock it
  // there on the packet's first symbol. A transition whose pair is within
  // LOCK_PAIR counts two once LOCK_HEARD decisions in a row were made on
  // symbols that were a signal for their amplitude, so that two such
  // transitions in a row can lock: an access address may hold no three
  // transitions in a row after the preamble. Such a transition also marks
  // the estimate as settled until the estimate returns to zero or the
  // search locks, and a settled search counts the next such transition as
  // the third, whatever came between, since the address may hold no two
  // transitions in a row either. A match opens only once
  // MATCH_HEARD decisions in a row were such symbols, so that the whole
  // history was decided on a signal.
  localparam logic signed [11:0] TRANSITION_MIN = 12'sd160;
  localparam logic [2:0] LOCK_TRANSITIONS = 3'd3;
  localparam logic [5:0] LOCK_SYMBOLS = 6'd44;
  localparam logic [6:0] LOCK_ENERGY = 7'd80;
  localparam logic [8:0] LOCK_CONTRAST = 9'd24;
  localparam logic signed [11:0] LOCK_PAIR = 12'sd96;
  localparam logic [5:0] LOCK_HEARD = 6'd4;
  localparam logic [5:0] MATCH_HEARD = 6'd32;
  localparam logic signed [11:0] SETTLE_PAIR = 12'sd256;
  localparam logic [10:0] LOCK_TOTAL = 11'd256;

  // The pair moves the estimate only where it measures a carrier within 176
  // kHz, and where its totals differ by 60 or more, or by less while the
  // timing is off, as the offset estimate's comment below gives.
  localparam logic signed [11:0] STEP_CHANGE = 12'sd60;
  localparam logic signed [13:0] STEP_REACH = 14'sd720;

  // From the eighth symbol of the lock the timing moves one sample later if
  // the largest energy is at phase 1. This puts the last address bit's
  // decision where the interface document places the stamp. The move is
  // judged once, at the first decision that ends three alternating ones,
  // because a run of equal bits raises the energy after the centre.
  localparam logic [5:0] ALIGN_SYMBOL = 6'd8;
  localparam logic [7:0] ALIGN_MARGIN = 8'd4;

  // Offset clamp, 40/1024 turn per sample (156 kHz), with 4 fraction bits
  localparam logic signed [11:0] OFFSET_LIMIT = 12'sd640;

  // Energy margins before the symbol timing moves by one sample
  localparam logic [7:0] SEARCH_MARGIN = 8'd2;
  localparam logic [9:0] PACKET_MARGIN = 10'd24;

  // Context, overlaid in the history field by state
  typedef struct packed {
    logic            settled;
    logic [10:0]     symbol_sum;
    logic [23:0]     crc;
    logic [6:0]      whitening;
    logic [31:0]     history;
    logic [3:0][6:0] energy;
    logic [10:0]     offset;
    logic [9:0]      angle;
    logic [1:0]      sample_phase;
    logic [1:0]      state;
  } context_t;

  typedef struct packed {
    logic [3:0] spare;
    logic       crc_good;
    logic [4:0] tone_time;
    logic       tone_present;
    logic [7:0] count;
    logic [1:0] header;
    logic [2:0] bit_count;
    logic [7:0] shift;
  } packet_t;

  // Bin metadata through the CORDIC
  typedef struct packed {
    logic       first;
    logic [5:0] channel;
    logic [3:0] slot;
    logic [7:0] iq_q;
    logic [7:0] iq_i;
  } meta_t;

  // IQ pair of the tone: the bin divided by 4, rounded and saturated
  // Rounding matters because a workload bin of about 55 gives pairs of only
  // about 14, where the half LSB bias of a floor would turn the pair by up to
  // 3 degrees. A lone channel's bin of about 280 gives 70, and bins up to 509
  // fit without saturation.
  function automatic logic [7:0] scale_iq(input logic [11:0] value);
    logic signed [12:0] rounded;
    rounded = 13'(signed'(value)) + 13'sd2;
    if (rounded[12] && rounded[11:9] != 3'b111) begin
      return 8'h80;
    end else if (!rounded[12] && rounded[11:9] != 3'b000) begin
      return 8'h7F;
    end else begin
      return rounded[9:2];
    end
  endfunction

  // Channel index of an RF channel
  // The Core Specification seeds the whitening from the channel index, which
  // differs from the RF channel number on every channel but 39.
  function automatic logic [5:0] channel_index(input logic [5:0] rf_channel);
    if (rf_channel == 6'd0) begin
      return 6'd37;
    end else if (rf_channel <= 6'd11) begin
      return rf_channel - 6'd1;
    end else if (rf_channel == 6'd12) begin
      return 6'd38;
    end else if (rf_channel <= 6'd38) begin
      return rf_channel - 6'd2;
    end else begin
      return 6'd39;
    end
  endfunction

  // Cycle parity
  // Reads go out in even cycles and write-backs in odd cycles of this
  // toggle. Frames have even lengths, so the parity holds from frame to frame.
  logic even_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_cycle <= 1'b0;
    end else begin
      even_cycle <= !even_cycle;
    end
  end

  // Input register
  logic        input_valid;
  logic        input_first;
  logic [3:0]  input_slot;
  logic [5:0]  input_channel;
  logic [11:0] input_i;
  logic [11:0] input_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bin_valid && !lane_clear;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= bin_first;
    input_slot <= bin_slot;
    input_channel <= bin_channel;
    input_i <= bin_i;
    input_q <= bin_q;
  end

  // Parity alignment
  // The CORDIC registers a sample at the end of every odd cycle. A bin that
  // arrived in the even cycle before comes from the input register, any
  // other straight from the ports.
  logic        aligned_valid;
  logic [11:0] aligned_i;
  logic [11:0] aligned_q;
  meta_t       aligned_meta;

  always_comb begin
    if (input_valid) begin
      aligned_valid = 1'b1;
      aligned_i = input_i;
      aligned_q = input_q;
      aligned_meta.first = input_first;
      aligned_meta.channel = input_channel;
      aligned_meta.slot = input_slot;
    end else begin
      aligned_valid = bin_valid;
      aligned_i = bin_i;
      aligned_q = bin_q;
      aligned_meta.first = bin_first;
      aligned_meta.channel = bin_channel;
      aligned_meta.slot = bin_slot;
    end
    aligned_meta.iq_i = scale_iq(aligned_i);
    aligned_meta.iq_q = scale_iq(aligned_q);
  end

  always_ff @(posedge clk) begin
    if (rst_n && !even_cycle) begin
      assert (!(input_valid && bin_valid))
        else $error("demod_lane: bins for one lane less than two cycles apart");
    end
  end

  // Stamp of the frame, taken at the lane's first bin
  // The latency is added here on arrival rather than at the event, which
  // keeps a 32-bit adder off the event path.
  logic [31:0] stamp_incoming;

  always_ff @(posedge clk) begin
    if (bin_valid && bin_first) begin
      stamp_incoming <= bin_tag + 32'(STAMP_LATENCY);
    end
  end

  // Break in the bin stream
  // Bins of a lane are at most 8 cycles apart while frames run. A longer gap
  // means that the ADC side was reset and the channelizer restarts from an
  // empty delay line. Every slot then starts again from an idle search, and
  // the open packets are closed at once with a CRC failure, one every two
  // cycles, because reception may stay off and no visit may come.
  localparam logic [5:0] GAP_LIMIT = 6'd63;

  logic [5:0] idle_cycles;
  logic       stream_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (bin_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != GAP_LIMIT) begin
      idle_cycles <= idle_cycles + 6'd1;
    end
  end

  assign stream_break = idle_cycles == GAP_LIMIT;

  // Phase
  logic       early_valid;
  meta_t      early_meta;
  logic       phase_valid;
  logic [9:0] phase_angle;
  meta_t      phase_meta;

  lane_cordic #(
    .META_BITS($bits(meta_t))
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .clear(lane_clear),
    .even_cycle(even_cycle),
    .in_valid(aligned_valid),
    .in_i(aligned_i),
    .in_q(aligned_q),
    .in_meta(aligned_meta),
    .early_valid(early_valid),
    .early_meta(early_meta),
    .out_valid(phase_valid),
    .out_angle(phase_angle),
    .out_meta(phase_meta)
  );

  // Context memories
  // The port registers carry a read request out of odd cycles and a write
  // request out of even cycles. The write mask is tied to all ones.
  logic        memory_enable_low;
  logic        memory_enable_high;
  logic        memory_write_low;
  logic        memory_write_high;
  logic [5:0]  memory_address_low;
  logic [5:0]  memory_address_high;
  context_t    write_context;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;

  logic        writeback_valid;
  logic [3:0]  writeback_slot;
  context_t    next_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_low <= 1'b0;
      memory_enable_high <= 1'b0;
      memory_write_low <= 1'b0;
      memory_write_high <= 1'b0;
    end else if (even_cycle) begin
      memory_enable_low <= writeback_valid;
      memory_enable_high <= writeback_valid;
      memory_write_low <= 1'b1;
      memory_write_high <= 1'b1;
    end else begin
      memory_enable_low <= early_valid;
      memory_enable_high <= early_valid;
      memory_write_low <= 1'b0;
      memory_write_high <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      memory_address_low <= {2'b00, writeback_slot};
      memory_address_high <= {2'b00, writeback_slot};
      write_context <= next_context;
    end else begin
      memory_address_low <= {2'b00, early_meta.slot};
      memory_address_high <= {2'b00, early_meta.slot};
    end
  end

  // BIST stage of both macros
  blerx_pkg::bist_bus_t staged_bus;
  logic [1:0]           collar_fail;

  blerx_bist_stage u_bist_stage (
    .clk(clk),
    .bist_bus_in(bist_bus),
    .bist_bus_out(staged_bus),
    .bist_fail_in(collar_fail),
    .bist_fail_out(bist_fail)
  );

  blerx_sram_64x64 u_context_low (
    .clk(clk),
    .enable(memory_enable_low),
    .write(memory_write_low),
    .address(memory_address_low),
    .write_data(write_context[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(read_data_low),
    .bist_bus(staged_bus),
    .bist_fail(collar_fail[0])
  );

  blerx_sram_64x64 u_context_high (
    .clk(clk),
    .enable(memory_enable_high),
    .write(memory_write_high),
    .address(memory_address_high),
    .write_data(write_context[127:64]),
    .write_mask({64{1'b1}}),
    .read_data(read_data_high),
    .bist_bus(staged_bus),
    .bist_fail(collar_fail[1])
  );

  // Slot flags
  // A slot reads as idle until its first write-back, because the memory
  // holds random data after power-up and after BIST.
  logic [SLOT_COUNT-1:0] slot_written;
  logic [SLOT_COUNT-1:0] slot_open;

  // Closing after a break, lowest open slot first
  logic [SLOT_COUNT-1:0]      break_slot;
  logic                       break_close;
  logic [SLOT_COUNT-1:0][5:0] slot_channel;
  logic [5:0]                 break_channel;

  assign break_slot = slot_open & (~slot_open + 1'b1);
  assign break_close = stream_break && slot_open != '0;

  always_comb begin
    break_channel = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      break_channel |= break_slot[slot] ? slot_channel[slot] : 6'd0;
    end
  end

  // Written flag of the slot in the last CORDIC unit
  // It is registered in the odd cycle before stage 1 takes the context, which
  // takes the slot decode off the 128 read bits. A slot's flag is set only by
  // its own write-back, a frame earlier. It is cleared by lane_clear, which
  // also drops the sample, and by a stream break, when no sample is in flight.
  logic phase_written;

  always_ff @(posedge clk) begin
    phase_written <= slot_written[phase_meta.slot];
  end

  // Stage 1: discriminator
  // The symbol sum wraps at 11 bits, which a received signal never reaches.
  // During search the CRC field keeps the previous symbol's total.
  context_t           read_context;
  logic signed [9:0]  frequency;
  logic signed [10:0] symbol_total;

  assign read_context = phase_written ? context_t'({read_data_high, read_data_low}) : '0;
  assign frequency = phase_angle - read_context.angle - 10'(signed'(read_context.offset[10:4]));
  assign symbol_total = signed'(read_context.symbol_sum) + 11'(frequency);

  // Timing moves
  // The energy comparisons are made here on the read context, a stage ahead
  // of the recurrence that applies them, because the rotation they select
  // fans out to every energy bit. Search compares opposite phases, which
  // keeps the largest energy at phase 0 or 1, and holds the timing while it
  // is locked to a preamble but for the move that was pending at the lock
  // and the one align move.
  // Search moves at phase 0 only where the same comparison voted for it at
  // phase 2 (later) or 3 (earlier). The compared energies differ in age the
  // other way there, so energies that are still rising or falling move
  // nothing, and the votes, cleared at phase 0, allow one move a symbol.
  logic       read_search;
  logic       read_locked;
  logic       read_centre;
  logic [1:0] read_votes;
  logic       later_lead;
  logic       earlier_lead;
  logic       align_lead;
  logic       read_later;
  logic       read_earlier;

  // A packet decides on phases 3 to 2, whose centre lies between phases 0
  // and 1, so its loop weighs the two later phases against the two earlier
  logic [9:0] late_energy;
  logic [9:0] early_energy;

  assign late_energy = 10'(read_context.energy[1]) + 10'(read_context.energy[2]);
  assign early_energy = 10'(read_context.energy[0]) + 10'(read_context.energy[3]);

  assign read_search = read_context.state == STATE_SEARCH;
  assign read_locked = read_search && !read_context.whitening[6] && read_context.crc[19:14] != 6'd0;
  assign read_centre = read_context.sample_phase == 2'd0 && read_context.state != STATE_TONE && !read_locked;
  assign read_votes = !read_context.whitening[6] ? read_context.crc[21:20] : 2'b00;
  assign later_lead = 8'(read_context.energy[2]) > 8'(read_context.energy[0]) + SEARCH_MARGIN;
  assign earlier_lead = 8'(read_context.energy[3]) > 8'(read_context.energy[1]) + SEARCH_MARGIN;
  assign align_lead = 8'(read_context.energy[1]) > 8'(read_context.energy[0]) + ALIGN_MARGIN;

  // Energies of the lock's test, as the search's pending timing move will
  // rotate them at the next phase 0. The lock makes that move itself, since
  // its third transition is often the preamble's last one.
  logic [3:0][6:0] moved_energy;
  logic            energy_centred;

  always_comb begin
    if (later_lead) begin
      moved_energy = {read_context.energy[0], read_context.energy[3], read_context.energy[2], read_context.energy[1]};
    end else if (earlier_lead) begin
      moved_energy = {read_context.energy[2], read_context.energy[1], read_context.energy[0], read_context.energy[3]};
    end else begin
      moved_energy = read_context.energy;
    end
  end

  assign energy_centred = moved_energy[0] < LOCK_ENERGY
                          && 8'(moved_energy[2]) <= 8'(moved_energy[0]) + SEARCH_MARGIN
                          && 8'(moved_energy[3]) <= 8'(moved_energy[1]) + SEARCH_MARGIN
                          && 9'(moved_energy[0]) + 9'(moved_energy[1])
                             >= 9'(moved_energy[2]) + 9'(moved_energy[3]) + LOCK_CONTRAST;

  always_comb begin
    if (read_locked) begin
      read_later = read_context.sample_phase == 2'd0 && read_votes[0];
      read_earlier = read_context.sample_phase == 2'd0 && read_votes[1];
    end else if (read_search) begin
      read_later = read_centre && later_lead && read_votes[0];
      read_earlier = read_centre && !read_later && earlier_lead && read_votes[1];
    end else begin
      read_later = read_centre && late_energy > early_energy + PACKET_MARGIN;
      read_earlier = read_centre && early_energy > late_energy + PACKET_MARGIN;
    end
  end

  logic               stage1_valid;
  context_t           stage1_context;
  logic               stage1_later;
  logic               stage1_earlier;
  logic               stage1_later_lead;
  logic               stage1_earlier_lead;
  logic               stage1_align_lead;
  logic               stage1_energy_centred;
  logic signed [9:0]  stage1_frequency;
  logic signed [10:0] stage1_total;
  logic [9:0]         stage1_angle;
  meta_t              stage1_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (lane_clear) begin
      stage1_valid <= 1'b0;
    end else if (even_cycle) begin
      stage1_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      stage1_context <= read_context;
      stage1_later <= read_later;
      stage1_earlier <= read_earlier;
      stage1_later_lead <= later_lead;
      stage1_earlier_lead <= earlier_lead;
      stage1_align_lead <= align_lead;
      stage1_energy_centred <= energy_centred;
      stage1_frequency <= frequency;
      stage1_total <= symbol_total;
      stage1_angle <= phase_angle;
      stage1_meta <= phase_meta;
    end
  end

  // Stage 2: timing, bit decision, offset, whitening and CRC
  // A bit is decided on the phase change across its symbol, at the sample
  // two after the centre, and tone samples are taken at the centre.
  context_t current;
  packet_t  packet;
  logic     strobe;
  logic     centre;
  logic     decided_bit;
  logic     data_bit;

  assign current = stage1_context;
  assign packet = current.history;
  assign strobe = current.sample_phase == 2'd2;
  assign centre = current.sample_phase == 2'd0;
  assign decided_bit = !stage1_total[10];
  assign data_bit = decided_bit ^ current.whitening[0];

  // Access-address search
  logic       stage2_match;
  logic [2:0] stage2_match_entry;

  lane_access_match #(
    .AA_PER_LANE(AA_PER_LANE)
  ) u_access_match (
    .clk(clk),
    .advance_first(even_cycle),
    .advance_second(!even_cycle),
    .history(read_context.history),
    .decided_bit(decided_bit),
    .aa_address(aa_address),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .match(stage2_match),
    .match_entry(stage2_match_entry)
  );

  // Symbol energy at each sample phase
  // Inside a packet the energy averages over eight symbols instead of four,
  // so that long runs of one bit value, which carry no timing, do not make
  // the timing wander.
  // In search a weak bin (both halves of its IQ pair within one LSB of zero)
  // adds nothing, because its phase is that of leakage from other channels.
  logic            weak_bin;
  logic [8:0]      magnitude;
  logic [6:0]      clipped;
  logic [6:0]      energy_now;
  logic [3:0][6:0] updated_energy;

  function automatic logic near_zero(input logic [7:0] value);
    return value == 8'h00 || value == 8'h01 || value == 8'hFF;
  endfunction

  assign weak_bin = current.state == STATE_SEARCH && near_zero(stage1_meta.iq_i) && near_zero(stage1_meta.iq_q);
  assign magnitude = stage1_frequency[9] ? ~stage1_frequency[8:0] : stage1_frequency[8:0];
  assign clipped = weak_bin ? 7'd0 : magnitude[8:7] != 2'b00 ? 7'd127 : magnitude[6:0];
  assign energy_now = current.energy[current.sample_phase];

  always_comb begin
    updated_energy = current.energy;
    if (current.state == STATE_SEARCH) begin
      updated_energy[current.sample_phase] = energy_now - (energy_now >> 2) + (clipped >> 2);
    end else begin
      updated_energy[current.sample_phase] = energy_now - (energy_now >> 3) + (clipped >> 3);
    end
  end

  // Offset estimate and preamble lock
  // Two symbol totals in a row sum to eight times the offset error where
  // they carry opposite bits, and on the alternating preamble at any timing.
  // Before the lock the estimate moves by that pair, half the error in
  // sixteenths of a unit, and returns to zero on noise (a centre energy near
  // its clip level), on a symbol with a weak bin or after one, and on a
  // total beyond a signal's reach. From the lock to the end of the packet it
  // holds, since the totals of an address pair carry different intersymbol
  // interference and do not measure the offset. The kept total is corrected
  // by the estimate's move, so that every pair measures one estimate. A
  // symbol with a weak bin or after one keeps -1024 instead, beyond
  // SIGNAL_LIMIT, so that the pair that it begins is no signal either.
  // A step needs the new estimate within STEP_REACH and the two totals
  // apart by STEP_CHANGE or more, and once the estimate is settled by
  // TRANSITION_MIN or more: two equal bits of the address can differ by
  // 80, and a pair of them steps a settled estimate away from the carrier
  // by about 100 kHz. A smaller change measures the carrier only
  // on a preamble seen half a symbol off, and equal bits seen on time give
  // the same, so it steps only as the second decision in a row or right
  // after a transition, and only while the energies hold a timing move
  // pending. A ramp that holds the first bit's frequency moves nothing.
  // Search keeps the kept total in CRC bits 10:0, its transitions in bits
  // 12:11, a small change of the total in bit 13, its lock count in bits
  // 19:14, its timing votes in bits 21:20 and its weak-bin flags in bits
  // 23:22, and writes to the whitening field the count of decisions in a
  // row on symbols that were a signal for their amplitude, up to
  // MATCH_HEARD. A packet's end sets the whitening field to 7'h40, so bit 6
  // marks the first visit after a packet. While locked, bit 11 marks the
  // align as judged and bit 21 keeps the align's comparison from phase 1.
  // The lock's own strobe keeps the search's pending timing move in the
  // votes (later in bit 20, earlier in bit 21) for the next phase 0.
  // The context's settled bit marks the settled estimate in search.
  logic               fresh;
  logic               alternating;
  logic               judged;
  logic               judging;
  logic [1:0]         votes;
  logic [1:0]         next_votes;
  logic               quiet_bins;
  logic               quiet_before;
  logic               next_quiet_bins;
  logic               next_quiet_before;
  logic [1:0]         transitions;
  logic               small_before;
  logic               small_change;
  logic               step_reach;
  logic signed [13:0] step_measure;
  logic [5:0]         lock_count;
  logic               noise;
  logic               quiet_symbol;
  logic [5:0]         heard;
  logic [5:0]         next_heard;
  logic               pair_lock;
  logic               settled_before;
  logic               next_settled;
  logic               timing_pending;
  logic               signal;
  logic               transition;
  logic               settled;
  logic               pair_near;
  logic [10:0]        total_magnitude;
  logic [10:0]        previous_magnitude;
  logic signed [11:0] pair_total;
  logic signed [11:0] total_change;
  logic [1:0]         next_transitions;
  logic               next_small;
  logic [5:0]         next_lock_count;
  logic signed [11:0] offset_step;

  assign fresh = current.whitening[6];
  assign heard = fresh ? 6'd0 : current.whitening[5:0];
  assign next_heard = quiet_symbol ? 6'd0 : heard == MATCH_HEARD ? MATCH_HEARD : heard + 6'd1;
  assign pair_lock = pair_total <= LOCK_PAIR && pair_total >= -LOCK_PAIR;
  assign votes = fresh ? 2'd0 : current.crc[21:20];
  assign quiet_bins = !fresh && current.crc[22];
  assign quiet_before = !fresh && current.crc[23];
  assign transitions = fresh ? 2'd0 : current.crc[12:11];
  assign small_before = !fresh && current.crc[13];
  assign settled_before = !fresh && current.settled;
  assign lock_count = fresh ? 6'd0 : current.crc[19:14];
  assign alternating = decided_bit != current.history[31] && current.history[31] != current.history[30];
  assign judged = lock_count != 6'd0 && transitions[0];
  assign judging = lock_count >= ALIGN_SYMBOL - 6'd1 && !judged && alternating;
  assign noise = current.energy[0][6:5] == 2'b11;
  assign total_magnitude = stage1_total[10] ? ~stage1_total : stage1_total;
  assign previous_magnitude = current.crc[10] ? ~current.crc[10:0] : current.crc[10:0];
  assign pair_total = 12'(stage1_total) + 12'(signed'(current.crc[10:0]));
  assign total_change = 12'(stage1_total) - 12'(signed'(current.crc[10:0]));
  assign quiet_symbol = weak_bin || quiet_bins || quiet_before;
  assign timing_pending = stage1_later_lead || stage1_earlier_lead;
  assign signal = !quiet_symbol && total_magnitude <= SIGNAL_LIMIT && previous_magnitude <= SIGNAL_LIMIT;
  assign transition = signal && (total_change >= TRANSITION_MIN || total_change <= -TRANSITION_MIN);
  assign small_change = total_change < STEP_CHANGE && total_change > -STEP_CHANGE;
  assign step_measure = 14'(signed'(current.offset)) + 14'(pair_total) + 14'(pair_total);
  assign step_reach = step_measure <= STEP_REACH && step_measure >= -STEP_REACH;
  assign pair_near = pair_total <= SETTLE_PAIR && pair_total >= -SETTLE_PAIR;
  assign settled = stage1_energy_centred
                   && pair_total <= LOCK_PAIR && pair_total >= -LOCK_PAIR
                   && total_magnitude <= LOCK_TOTAL && previous_magnitude <= LOCK_TOTAL;

  always_comb begin
    offset_step = '0;
    next_transitions = '0;
    next_small = 1'b0;
    next_lock_count = '0;
    next_settled = 1'b0;
    if (lock_count != 6'd0) begin
      if (lock_count < LOCK_SYMBOLS && signal && !noise) begin
        next_lock_count = lock_count + 6'd1;
        next_transitions = {1'b0, judged || judging};
      end else begin
        offset_step = -12'(signed'(current.offset));
      end
    end else begin
      if (noise || !signal) begin
        offset_step = -12'(signed'(current.offset));
      end else begin
        next_settled = settled_before;
        if (step_reach && ((!small_change && (transition || !settled_before))
                           || (small_change && timing_pending && (small_before || transitions != 2'd0)))) begin
          offset_step = pair_total;
        end
      end
      next_small = signal && small_change;
      if (transition && pair_lock && next_heard >= LOCK_HEARD) begin
        next_transitions = transitions[1] || (settled_before && !noise) ? 2'd3 : 2'd2;
        next_settled = 1'b1;
      end else if (transition && !pair_near) begin
        next_transitions = 2'd1;
      end else if (transition) begin
        next_transitions = transitions == 2'd3 ? 2'd3 : transitions + 2'd1;
      end
      if (transition && settled && (transitions >= 2'(LOCK_TRANSITIONS - 3'd1)
                                    || (settled_before && !noise && next_heard >= LOCK_HEARD))) begin
        next_transitions = '0;
        next_small = 1'b0;
        next_lock_count = 6'd1;
        next_settled = 1'b0;
      end
    end
    if (!(strobe && current.state == STATE_SEARCH)) begin
      offset_step = '0;
    end
  end

  // A symbol with a weak bin, or the symbol after one, is not a signal. The
  // weak bins are gathered from phase 3, where the symbol total starts.
  always_comb begin
    next_quiet_bins = quiet_bins;
    next_quiet_before = quiet_before;
    if (strobe) begin
      next_quiet_before = weak_bin || quiet_bins;
    end else if (current.sample_phase == 2'd3) begin
      next_quiet_bins = weak_bin;
    end else begin
      next_quiet_bins = quiet_bins || weak_bin;
    end
  end

  always_comb begin
    next_votes = votes;
    if (strobe && next_lock_count != 6'd0 && lock_count == 6'd0) begin
      next_votes = {!stage1_later_lead && stage1_earlier_lead, stage1_later_lead};
    end else if (strobe && next_lock_count != 6'd0) begin
      next_votes = {1'b0, judging && votes[1]};
    end else if (current.sample_phase == 2'd1 && lock_count != 6'd0) begin
      next_votes = {stage1_align_lead, 1'b0};
    end else if (strobe) begin
      next_votes = {1'b0, stage1_later_lead};
    end else if (current.sample_phase == 2'd3 && lock_count == 6'd0) begin
      next_votes = {stage1_earlier_lead, votes[0]};
    end else if (centre) begin
      next_votes = 2'b00;
    end
  end

  // Whitening and CRC
  logic [6:0]  next_whitening;
  logic        crc_feedback;
  logic [23:0] next_crc;

  assign next_whitening = {current.whitening[0], current.whitening[6:4],
                           current.whitening[3] ^ current.whitening[0], current.whitening[2:1]};
  assign crc_feedback = current.crc[23] ^ data_bit;
  assign next_crc = {current.crc[22:0], 1'b0} ^ (crc_feedback ? 24'h00065B : 24'h000000);

  // Tone slots
  logic [7:0] tone_length;
  logic       tone_sample;

  assign tone_length = {packet.tone_time, 3'b000};
  assign tone_sample = (packet.count >= 8'd4 && packet.count <= 8'd11)
                       || (packet.count >= 8'd13 && packet.count[0]);

  context_t stage2_next;
  packet_t  stage2_packet;
  logic     stage2_byte_done;
  logic     stage2_crc_done;
  logic     stage2_crc_zero;
  logic     stage2_iq;
  logic     stage2_tone_end;
  logic     stage2_decided;
  logic     stage2_quiet;
  logic     stage2_heard;
  logic     stage2_locked;

  always_comb begin
    stage2_next = current;
    stage2_packet = packet;
    stage2_next.angle = stage1_angle;

    // Sample phase and energy
    if (current.state != STATE_TONE) begin
      stage2_next.energy = updated_energy;
      if (stage1_later) begin
        stage2_next.energy = {updated_energy[0], updated_energy[3], updated_energy[2], updated_energy[1]};
      end else if (stage1_earlier) begin
        stage2_next.energy = {updated_energy[2], updated_energy[1], updated_energy[0], updated_energy[3]};
      end
    end

    if (stage1_later) begin
      stage2_next.sample_phase = 2'd0;
    end else if (stage1_earlier) begin
      stage2_next.sample_phase = 2'd2;
    end else begin
      stage2_next.sample_phase = current.sample_phase + 2'd1;
    end

    if (current.sample_phase == 2'd3) begin
      stage2_next.symbol_sum = 11'(stage1_frequency);
    end else begin
      stage2_next.symbol_sum = stage1_total;
    end

    // Bits
    if (strobe) begin
      case (current.state)
        STATE_SEARCH: begin
          stage2_next.history = {decided_bit, current.history[31:1]};
          stage2_next.whitening = {1'b0, next_heard};
          stage2_next.crc = {next_quiet_before, next_quiet_bins, next_votes, next_lock_count, next_small,
                             next_transitions, stage1_total};
          stage2_next.settled = next_settled;
        end
        STATE_PDU: begin
          stage2_next.whitening = next_whitening;
          stage2_next.crc = next_crc;
          stage2_packet.shift = {data_bit, packet.shift[7:1]};
          stage2_packet.bit_count = packet.bit_count + 3'd1;
        end
        STATE_CRC: begin
          stage2_next.whitening = next_whitening;
          stage2_next.crc = next_crc;
          stage2_packet.count = packet.count + 8'd1;
        end
        default: begin
        end
      endcase
    end else if (current.state == STATE_SEARCH && !fresh) begin
      stage2_next.crc[23:20] = {next_quiet_before, next_quiet_bins, next_votes};
    end

    if (centre && current.state == STATE_TONE) begin
      stage2_packet.count = packet.count + 8'd1;
    end

    if (current.state != STATE_SEARCH) begin
      stage2_next.history = stage2_packet;
    end
  end

  logic              stage2_valid;
  context_t          stage2_context;
  meta_t             stage2_meta;
  logic signed [11:0] stage2_offset_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (lane_clear) begin
      stage2_valid <= 1'b0;
    end else if (!even_cycle) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!even_cycle) begin
      stage2_context <= stage2_next;
      stage2_meta <= stage1_meta;
      stage2_offset_step <= offset_step;
      stage2_decided <= strobe && current.state == STATE_SEARCH;
      stage2_quiet <= quiet_symbol;
      stage2_heard <= next_heard == MATCH_HEARD;
      stage2_locked <= next_lock_count != 6'd0;
      stage2_byte_done <= strobe && current.state == STATE_PDU && packet.bit_count == 3'd7;
      stage2_crc_done <= strobe && current.state == STATE_CRC && packet.count == 8'd23;
      stage2_crc_zero <= next_crc == 24'h000000;
      stage2_iq <= centre && current.state == STATE_TONE && tone_sample && packet.count < tone_length;
      stage2_tone_end <= centre && current.state == STATE_TONE && packet.count >= tone_length;
    end
  end

  // Stage 3: packet control and events
  packet_t     stage2_fields;
  logic        receiving;
  logic        apply_match;
  logic [2:0]  applied_entry;
  logic [7:0]  received_byte;
  logic [31:0] open_stamp;

  assign stage2_fields = stage2_context.history;
  assign received_byte = stage2_fields.shift;
  assign receiving = rx_enable && channel_enable[stage2_meta.channel];

  // Bit 5 of an advertising channel's header is ChSel or RFU, not CP
  logic data_channel;

  assign data_channel = stage2_meta.channel != 6'd0 && stage2_meta.channel != 6'd12 && stage2_meta.channel != 6'd39;

  assign applied_entry = stage2_match_entry;
  assign apply_match = stage2_decided && stage2_match && stage2_locked && stage2_heard && receiving;

  // The stamp is that of this visit's frame. The frame's first sample
  // moves its stamp into stamp_current only as it leaves stage 3.
  logic [31:0] stamp_current;

  assign open_stamp = stage2_meta.first ? stamp_incoming : stamp_current;

  logic [23:0] entry_crc_init;

  // Offset update of the search
  logic signed [11:0] offset_sum;
  logic signed [10:0] next_offset;
  logic [8:0]         offset_moved;

  assign offset_sum = 12'(signed'(stage2_context.offset)) + stage2_offset_step;

  always_comb begin
    if (offset_sum > OFFSET_LIMIT) begin
      next_offset = 11'(OFFSET_LIMIT);
    end else if (offset_sum < -OFFSET_LIMIT) begin
      next_offset = 11'(-OFFSET_LIMIT);
    end else begin
      next_offset = 11'(offset_sum);
    end
  end

  assign offset_moved = 9'(signed'(next_offset[10:4])) - 9'(signed'(stage2_context.offset[10:4]));

  always_comb begin
    entry_crc_init = aa_crc_init[23:0];
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      if (applied_entry == 3'(entry)) begin
        entry_crc_init = aa_crc_init[entry*24 +: 24];
      end
    end
  end

  logic        next_event_valid;
  logic [2:0]  next_event_op;
  logic [31:0] next_event_data;
  logic        opened;
  logic        closed;
  packet_t     fields;

  always_comb begin
    next_context = stage2_context;
    fields = stage2_fields;
    next_event_valid = 1'b0;
    next_event_op = EVENT_BYTE;
    next_event_data = {24'h000000, received_byte};
    opened = 1'b0;
    closed = 1'b0;

    if (stage2_context.state == STATE_SEARCH) begin
      if (slot_open[stage2_meta.slot]) begin
        next_event_valid = 1'b1;
        next_event_op = EVENT_CLOSE;
        next_event_data = '0;
        closed = 1'b1;
      end else if (apply_match) begin
        next_context.state = STATE_PDU;
        next_context.offset = next_offset;
        next_context.whitening = {1'b1, channel_index(stage2_meta.channel)};
        next_context.crc = entry_crc_init;
        fields = '0;
        next_event_valid = 1'b1;
        next_event_op = EVENT_OPEN;
        next_event_data = open_stamp;
        opened = 1'b1;
      end else begin
        next_context.offset = next_offset;
        if (stage2_decided && stage2_quiet) begin
          next_context.crc[10:0] = 11'h400;
        end else if (stage2_decided) begin
          next_context.crc[10:0] = stage2_context.crc[10:0] - {offset_moved, 2'b00};
        end
      end
    end else if (!receiving) begin
      next_context.state = STATE_SEARCH;
      fields = '0;
      next_event_valid = 1'b1;
      next_event_op = EVENT_ABORT;
      next_event_data = '0;
      closed = 1'b1;
    end else begin
      case (stage2_context.state)
        STATE_PDU: begin
          if (stage2_byte_done) begin
            next_event_valid = 1'b1;
            case (stage2_fields.header)
              2'd0: begin
                fields.tone_present = received_byte[5] && data_channel;
                fields.header = 2'd1;
              end
              2'd1: begin
                fields.count = received_byte;
                if (stage2_fields.tone_present) begin
                  fields.header = 2'd2;
                end else if (received_byte == 8'd0) begin
                  next_context.state = STATE_CRC;
                end else begin
                  fields.header = 2'd3;
                end
              end
              2'd2: begin
                fields.tone_time = received_byte[4:0];
                if (stage2_fields.count == 8'd0) begin
                  next_context.state = STATE_CRC;
                end else begin
                  fields.header = 2'd3;
                end
              end
              default: begin
                fields.count = stage2_fields.count - 8'd1;
                if (stage2_fields.count == 8'd1) begin
                  next_context.state = STATE_CRC;
                end
              end
            endcase
            if (next_context.state == STATE_CRC) begin
              fields.count = 8'd0;
            end
          end
        end
        STATE_CRC: begin
          if (stage2_crc_done) begin
            if (stage2_fields.tone_present) begin
              next_context.state = STATE_TONE;
              fields.count = 8'd0;
              fields.crc_good = stage2_crc_zero;
            end else begin
              next_context.state = STATE_SEARCH;
              fields = '0;
              next_event_valid = 1'b1;
              next_event_op = EVENT_CLOSE;
              next_event_data = {31'd0, stage2_crc_zero};
              closed = 1'b1;
            end
          end
        end
        default: begin
          if (stage2_tone_end) begin
            next_context.state = STATE_SEARCH;
            fields = '0;
            next_event_valid = 1'b1;
            next_event_op = EVENT_CLOSE;
            next_event_data = {31'd0, stage2_fields.crc_good};
            closed = 1'b1;
          end else if (stage2_iq) begin
            next_event_valid = 1'b1;
            next_event_op = EVENT_IQ;
            next_event_data = {16'h0000, stage2_meta.iq_q, stage2_meta.iq_i};
          end
        end
      endcase
    end

    if (closed && stage2_context.state != STATE_SEARCH) begin
      next_context.whitening = 7'h40;
    end
    next_context.history = fields;
    next_context.settled = next_context.state == STATE_SEARCH && stage2_context.state == STATE_SEARCH
                         && stage2_context.settled;
  end

  assign writeback_valid = stage2_valid;
  assign writeback_slot = stage2_meta.slot;

  // Frame stamps
  always_ff @(posedge clk) begin
    if (even_cycle && stage2_valid && stage2_meta.first) begin
      stamp_current <= stamp_incoming;
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (even_cycle) begin
      event_valid <= (stage2_valid && next_event_valid || break_close) && !lane_clear;
    end else begin
      event_valid <= 1'b0;
    end
  end

  // Event fields, read only with event_valid
  always_ff @(posedge clk) begin
    if (even_cycle && break_close) begin
      event_op <= EVENT_CLOSE;
      event_channel <= break_channel;
      event_data <= '0;
    end else if (even_cycle) begin
      event_op <= next_event_op;
      event_channel <= stage2_meta.channel;
      event_data <= next_event_data;
      event_aa <= applied_entry;
    end
  end

  // Slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
      slot_open <= '0;
    end else if (lane_clear) begin
      slot_written <= '0;
      slot_open <= '0;
    end else if (stream_break) begin
      slot_written <= '0;
      if (even_cycle) begin
        slot_open <= slot_open & ~break_slot;
      end
    end else begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (even_cycle && stage2_valid && stage2_meta.slot == 4'(slot)) begin
          slot_written[slot] <= 1'b1;
          if (opened) begin
            slot_open[slot] <= 1'b1;
          end else if (closed) begin
            slot_open[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // Channel of each slot's last visit
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (even_cycle && stage2_valid && stage2_meta.slot == 4'(slot)) begin
        slot_channel[slot] <= stage2_meta.channel;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_idle <= 1'b1;
    end else begin
      lane_idle <= slot_open == '0;
    end
  end

  // A break's CLOSE takes the event port, which no sample in flight may need
  always_ff @(posedge clk) begin
    if (rst_n && stream_break) begin
      assert (!(phase_valid || stage1_valid || stage2_valid))
        else $error("demod_lane: stream break with a sample in flight");
    end
  end

  // The next visit of a slot must not read it while its write-back is pending
  always_ff @(posedge clk) begin
    if (rst_n && !even_cycle && early_valid) begin
      assert (!(stage1_valid && stage1_meta.slot == early_meta.slot)
              && !(stage2_valid && stage2_meta.slot == early_meta.slot)
              && !(phase_valid && phase_meta.slot == early_meta.slot))
        else $error("demod_lane: slot read while its write-back is pending");
    end
  end

endmodule
