// Core of dunmurry-blerx. It joins the capture, filter bank, transform, three
// demodulator lanes, packet buffer and output port on core_clk, with the ring,
// registers, BIST and time stamp logic. The adc_clk and ring_clk domains get
// their own reset synchronisers, and each domain sees the other resets only
// through plain synchronisers of their level.
module blerx_core #(
  parameter int AA_PER_LANE = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_cs_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_sop,
  input  logic        out_hold,
  output logic        irq,
  input  logic        sync_in,
  input  logic [6:0]  strap,
  input  logic        test_mode,
  input  logic        scan_en
);

  import blerx_pkg::*;

  // Clocks of the adc and ring domains, core_clk in test mode
  logic adc_domain_clk;
  logic ring_domain_clk;

  blerx_clock_mux u_adc_clock_mux (
    .clk0(adc_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(adc_domain_clk)
  );

  blerx_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(ring_domain_clk)
  );

  // Domain resets
  logic core_reset_n;
  logic adc_reset_n;
  logic ring_reset_n;

  blerx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(core_reset_n)
  );

  blerx_reset_sync u_adc_reset (
    .clk(adc_domain_clk),
    .rst_n_in(adc_rst_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(adc_reset_n)
  );

  blerx_reset_sync u_ring_reset (
    .clk(ring_domain_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // Unit resets
  // Each unit takes the core reset through its own stage, which is placed
  // with the unit, so the release reaches the unit's flops from one flop
  // nearby rather than across the die.
  logic timer_reset_n;
  logic adc_core_reset_n;
  logic filter_reset_n;
  logic transform_reset_n;
  logic lane0_reset_n;
  logic lane1_reset_n;
  logic lane2_reset_n;
  logic buffer_reset_n;
  logic output_reset_n;
  logic ring_core_reset_n;
  logic registers_reset_n;
  logic mbist_reset_n;

  blerx_reset_stage u_timer_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(timer_reset_n)
  );

  blerx_reset_stage u_adc_core_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(adc_core_reset_n)
  );

  blerx_reset_stage u_filter_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(filter_reset_n)
  );

  blerx_reset_stage u_transform_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(transform_reset_n)
  );

  blerx_reset_stage u_lane0_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(lane0_reset_n)
  );

  blerx_reset_stage u_lane1_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(lane1_reset_n)
  );

  blerx_reset_stage u_lane2_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(lane2_reset_n)
  );

  blerx_reset_stage u_buffer_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(buffer_reset_n)
  );

  blerx_reset_stage u_output_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(output_reset_n)
  );

  blerx_reset_stage u_ring_core_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(ring_core_reset_n)
  );

  blerx_reset_stage u_registers_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(registers_reset_n)
  );

  blerx_reset_stage u_mbist_reset_stage (
    .clk(core_clk),
    .rst_n_in(core_reset_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out(mbist_reset_n)
  );

  // Resets seen in other domains. These synchronisers have no reset of their
  // own. A domain's own reset must not make it see another domain in reset at
  // once, or it would clear its side of a crossing before the other side has
  // blocked.
  logic adc_running_in_core;
  logic ring_running_in_core;
  logic core_running_in_adc;
  logic core_running_in_ring;

  blerx_sync #(
    .WIDTH(2),
    .STAGES(2)
  ) u_reset_view_core (
    .clk(core_clk),
    .rst_n(1'b1),
    .d({ring_reset_n, adc_reset_n}),
    .q({ring_running_in_core, adc_running_in_core})
  );

  blerx_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_reset_view_adc (
    .clk(adc_domain_clk),
    .rst_n(1'b1),
    .d(core_reset_n),
    .q(core_running_in_adc)
  );

  blerx_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_reset_view_ring (
    .clk(ring_domain_clk),
    .rst_n(1'b1),
    .d(core_reset_n),
    .q(core_running_in_ring)
  );

  // Time stamps
  logic [31:0] timer;

  stamp_timer u_timer (
    .clk(core_clk),
    .rst_n(timer_reset_n),
    .sync_in(sync_in),
    .timer(timer)
  );

  // Registers and BIST control
  logic                      rx_enable;
  logic [39:0]               channel_enable;
  logic [AA_PER_LANE*32-1:0] aa_address;
  logic [AA_PER_LANE*24-1:0] aa_crc_init;
  logic [AA_PER_LANE-1:0]    aa_enable;
  logic [AA_PER_LANE*2-1:0]  aa_max_errors;
  logic                      bist_request;
  logic                      bist_pending;
  logic                      bist_busy;
  logic                      bist_done;
  logic                      bist_failed;
  logic [11:0]               bist_fail_map;
  logic [11:0]               bist_fail;
  bist_bus_t                 bist_bus;
  logic                      lane_clear;
  logic                      buffer_clear;
  logic                      fifo_clear;

  // Samples and frames
  logic        frame_start;
  logic [31:0] frame_tag;
  logic        frame_odd;
  logic        pair_valid;
  logic [23:0] pair_data;
  logic        fifo_overflow;
  logic        fifo_underflow;

  adc_capture u_adc (
    .core_clk(core_clk),
    .core_rst_n(adc_core_reset_n),
    .adc_clk(adc_domain_clk),
    .adc_rst_n(adc_reset_n),
    .core_reset_in_adc(!core_running_in_adc),
    .adc_reset_in_core(!adc_running_in_core),
    .adc_data(adc_data),
    .timer(timer),
    .frames_allowed(rx_enable),
    .fifo_clear(fifo_clear),
    .frame_start(frame_start),
    .frame_tag(frame_tag),
    .frame_odd(frame_odd),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .fifo_overflow(fifo_overflow),
    .fifo_underflow(fifo_underflow)
  );

  // Filter bank
  logic        branch_valid;
  logic        branch_first;
  logic [31:0] branch_tag;
  logic        branch_odd;
  logic [5:0]  branch_index;
  logic [1:0][3:0][15:0] branch_i;
  logic [1:0][3:0][15:0] branch_q;

  pfb_filter u_filter (
    .clk(core_clk),
    .rst_n(filter_reset_n),
    .frame_start(frame_start),
    .frame_tag(frame_tag),
    .frame_odd(frame_odd),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .branch_valid(branch_valid),
    .branch_first(branch_first),
    .branch_tag(branch_tag),
    .branch_odd(branch_odd),
    .branch_index(branch_index),
    .branch_i(branch_i),
    .branch_q(branch_q),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[1:0])
  );

  // Transform
  logic [2:0]  bin_valid;
  logic [2:0]  bin_first;
  logic [3:0]  bin_slot [3];
  logic [5:0]  bin_channel [3];
  logic [11:0] bin_i [3];
  logic [11:0] bin_q [3];
  logic [31:0] bin_tag [3];

  pfb_transform u_transform (
    .clk(core_clk),
    .rst_n(transform_reset_n),
    .branch_valid(branch_valid),
    .branch_first(branch_first),
    .branch_tag(branch_tag),
    .branch_odd(branch_odd),
    .branch_index(branch_index),
    .branch_i(branch_i),
    .branch_q(branch_q),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_slot(bin_slot),
    .bin_channel(bin_channel),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_tag(bin_tag),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[3:2])
  );

  // Lanes
  logic [2:0]  event_valid;
  logic [2:0]  event_op [3];
  logic [5:0]  event_channel [3];
  logic [31:0] event_data [3];
  logic [2:0]  event_aa [3];
  logic [2:0]  lane_idle;

  demod_lane #(
    .LANE(0),
    .AA_PER_LANE(AA_PER_LANE)
  ) u_lane0 (
    .clk(core_clk),
    .rst_n(lane0_reset_n),
    .lane_clear(lane_clear),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .aa_address(aa_address),
    .aa_crc_init(aa_crc_init),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .bin_valid(bin_valid[0]),
    .bin_first(bin_first[0]),
    .bin_slot(bin_slot[0]),
    .bin_channel(bin_channel[0]),
    .bin_i(bin_i[0]),
    .bin_q(bin_q[0]),
    .bin_tag(bin_tag[0]),
    .event_valid(event_valid[0]),
    .event_op(event_op[0]),
    .event_channel(event_channel[0]),
    .event_data(event_data[0]),
    .event_aa(event_aa[0]),
    .lane_idle(lane_idle[0]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[5:4])
  );

  demod_lane #(
    .LANE(1),
    .AA_PER_LANE(AA_PER_LANE)
  ) u_lane1 (
    .clk(core_clk),
    .rst_n(lane1_reset_n),
    .lane_clear(lane_clear),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .aa_address(aa_address),
    .aa_crc_init(aa_crc_init),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .bin_valid(bin_valid[1]),
    .bin_first(bin_first[1]),
    .bin_slot(bin_slot[1]),
    .bin_channel(bin_channel[1]),
    .bin_i(bin_i[1]),
    .bin_q(bin_q[1]),
    .bin_tag(bin_tag[1]),
    .event_valid(event_valid[1]),
    .event_op(event_op[1]),
    .event_channel(event_channel[1]),
    .event_data(event_data[1]),
    .event_aa(event_aa[1]),
    .lane_idle(lane_idle[1]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[7:6])
  );

  demod_lane #(
    .LANE(2),
    .AA_PER_LANE(AA_PER_LANE)
  ) u_lane2 (
    .clk(core_clk),
    .rst_n(lane2_reset_n),
    .lane_clear(lane_clear),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .aa_address(aa_address),
    .aa_crc_init(aa_crc_init),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .bin_valid(bin_valid[2]),
    .bin_first(bin_first[2]),
    .bin_slot(bin_slot[2]),
    .bin_channel(bin_channel[2]),
    .bin_i(bin_i[2]),
    .bin_q(bin_q[2]),
    .bin_tag(bin_tag[2]),
    .event_valid(event_valid[2]),
    .event_op(event_op[2]),
    .event_channel(event_channel[2]),
    .event_data(event_data[2]),
    .event_aa(event_aa[2]),
    .lane_idle(lane_idle[2]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[9:8])
  );

  // A stamp is the tag plus a fixed latency, so an OPEN leaves before the timer
  // reaches it. The signed distance allows for the timer wrapping.
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (event_valid[lane] && event_op[lane] == EVENT_OPEN) begin
          assert (!(event_data[lane] - timer >= 32'h8000_0000));
        end
      end
    end
  end

  // Packet buffer
  logic        page_ready;
  logic [6:0]  page_number;
  logic        page_take;
  logic        word_read;
  logic [1:0]  word_index;
  logic        word_valid;
  logic [63:0] word_data;
  logic        buffer_idle;
  logic        queue_overflow;
  logic        packet_dropped;
  logic        packet_truncated;
  logic        packet_closed;

  packet_buffer u_buffer (
    .clk(core_clk),
    .rst_n(buffer_reset_n),
    .buffer_clear(buffer_clear),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_channel(event_channel),
    .event_data(event_data),
    .event_aa(event_aa),
    .page_ready(page_ready),
    .page_number(page_number),
    .page_take(page_take),
    .word_read(word_read),
    .word_index(word_index),
    .word_valid(word_valid),
    .word_data(word_data),
    .buffer_idle(buffer_idle),
    .queue_overflow(queue_overflow),
    .packet_dropped(packet_dropped),
    .packet_truncated(packet_truncated),
    .packet_closed(packet_closed),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[11:10])
  );

  // Output port
  logic [7:0] stream_data;
  logic       port_idle;

  output_port u_output (
    .clk(core_clk),
    .rst_n(output_reset_n),
    .out_hold(out_hold),
    .page_ready(page_ready),
    .page_number(page_number),
    .page_take(page_take),
    .word_read(word_read),
    .word_index(word_index),
    .word_valid(word_valid),
    .word_data(word_data),
    .out_clk(out_clk),
    .out_data(stream_data),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .port_idle(port_idle)
  );

  // Register ring
  logic        request;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_write_data;
  logic [31:0] request_read_data;

  ring_ctrl u_ring (
    .ring_clk(ring_domain_clk),
    .ring_rst_n(ring_reset_n),
    .core_reset_in_ring(!core_running_in_ring),
    .ring_cs_n(ring_cs_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .core_clk(core_clk),
    .core_rst_n(ring_core_reset_n),
    .ring_reset_in_core(!ring_running_in_core),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_read_data(request_read_data)
  );

  register_file #(
    .AA_PER_LANE(AA_PER_LANE)
  ) u_registers (
    .clk(core_clk),
    .rst_n(registers_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_read_data(request_read_data),
    .strap(strap),
    .frame_start(frame_start),
    .fifo_overflow(fifo_overflow),
    .fifo_underflow(fifo_underflow),
    .queue_overflow(queue_overflow),
    .packet_dropped(packet_dropped),
    .packet_truncated(packet_truncated),
    .packet_closed(packet_closed),
    .bist_pending(bist_pending),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map),
    .bist_request(bist_request),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .aa_address(aa_address),
    .aa_crc_init(aa_crc_init),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .irq(irq)
  );

  mbist u_mbist (
    .clk(core_clk),
    .rst_n(mbist_reset_n),
    .bist_request(bist_request),
    .lane_idle(lane_idle),
    .buffer_idle(buffer_idle),
    .port_idle(port_idle),
    .frame_start(frame_start),
    .bist_fail(bist_fail),
    .bist_bus(bist_bus),
    .bist_pending(bist_pending),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map),
    .lane_clear(lane_clear),
    .buffer_clear(buffer_clear),
    .fifo_clear(fifo_clear)
  );

  // Scan ports. The flow stitches eight chains and reconnects the scan-out
  // buffers, which are tied low until then.
  (* keep *) logic [7:0] scan_in;
  (* keep *) logic       scan_enable;
  logic [7:0] scan_out;

  assign scan_in = adc_data[7:0];
  assign scan_enable = scan_en;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    (* keep *) sg13g2_buf_1 u_scan_out (
      .A(1'b0),
      .X(scan_out[chain])
    );
  end

  assign out_data = test_mode ? scan_out : stream_data;

endmodule
