// Bench of the register ring: protocol, register map, W1C, irq, BIST request and resets
`timescale 1ns / 1ps

module tb_ring;

  localparam int AA_PER_LANE = 2;

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  // Clocks and pads
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_pad = 1'b0;
  logic ring_rst_pad = 1'b0;
  logic ring_cs_n = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_sdo;
  logic [6:0] strap = 7'h5A;

  initial begin
    #0.4;
    forever #3.472 core_clk = !core_clk;
  end

  initial begin
    #3.1;
    forever #50.0 ring_clk = !ring_clk;
  end

  // Reset structure of the core
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_running_in_core;
  logic core_running_in_ring;

  blerx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_pad),
    .test_mode(1'b0),
    .test_rst_n(core_rst_pad),
    .rst_n_out(core_reset_n)
  );

  blerx_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_pad),
    .test_mode(1'b0),
    .test_rst_n(core_rst_pad),
    .rst_n_out(ring_reset_n)
  );

  blerx_sync #(.WIDTH(1), .STAGES(2)) u_view_core (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ring_reset_n),
    .q(ring_running_in_core)
  );

  blerx_sync #(.WIDTH(1), .STAGES(2)) u_view_ring (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_reset_n),
    .q(core_running_in_ring)
  );

  // Device
  logic        request;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_write_data;
  logic [31:0] request_read_data;
  logic        frame_start = 1'b0;
  logic [6:0]  status_pulse = '0;
  logic        packet_closed = 1'b0;
  logic        bist_pending;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_failed;
  logic [11:0] bist_fail_map;
  logic        bist_request;
  logic        rx_enable;
  logic [39:0] channel_enable;
  logic [AA_PER_LANE*32-1:0] aa_address;
  logic [AA_PER_LANE*24-1:0] aa_crc_init;
  logic [AA_PER_LANE-1:0]    aa_enable;
  logic        irq;
  logic [11:0] bist_fail = 12'h000;
  blerx_pkg::bist_bus_t bist_bus;
  logic        lane_clear;
  logic        buffer_clear;
  logic        fifo_clear;

  ring_ctrl u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_reset_in_ring(!core_running_in_ring),
    .ring_cs_n(ring_cs_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_reset_in_core(!ring_running_in_core),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_read_data(request_read_data)
  );

  register_file #(.AA_PER_LANE(AA_PER_LANE)) u_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_read_data(request_read_data),
    .strap(strap),
    .frame_start(frame_start),
    .fifo_overflow(status_pulse[0]),
    .fifo_underflow(status_pulse[1]),
    .queue_overflow(status_pulse[2]),
    .packet_dropped(status_pulse[3]),
    .packet_truncated(status_pulse[4]),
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
    .irq(irq)
  );

  mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .bist_request(bist_request),
    .lane_idle(3'b111),
    .buffer_idle(1'b1),
    .port_idle(1'b1),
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

  // Results
  int errors = 0;
  int accesses = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t %s", $time, text);
  endfunction

  // Register model
  logic [31:0] model [128];
  logic        writable [128];
  logic [31:0] write_mask [128];

  function automatic void model_reset();
    for (int address = 0; address < 128; address++) begin
      model[address] = '0;
      writable[address] = 1'b0;
      write_mask[address] = '0;
    end
    model[0] = 32'h424C5201;
    model[4] = {25'd0, strap};
    model[6] = 32'hFFFF_FFFF;
    model[7] = 32'h0000_00FF;
    writable[3] = 1'b1;
    write_mask[3] = 32'h0000_00FF;
    writable[6] = 1'b1;
    write_mask[6] = 32'hFFFF_FFFF;
    writable[7] = 1'b1;
    write_mask[7] = 32'h0000_00FF;
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      writable[16 + 2 * entry] = 1'b1;
      write_mask[16 + 2 * entry] = 32'hFFFF_FFFF;
      writable[17 + 2 * entry] = 1'b1;
      write_mask[17 + 2 * entry] = 32'h83FF_FFFF;
      model[17 + 2 * entry] = 32'h0200_0000;
    end
  endfunction

  // One ring frame, most significant bit first; returns what the chip shifted out
  task automatic shift_frame(input logic [39:0] command, output logic [39:0] response);
    for (int index = 39; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_cs_n = 1'b0;
      ring_sdi = command[index];
      @(posedge ring_clk);
      response[index] = ring_sdo;
    end
    @(negedge ring_clk);
    ring_cs_n = 1'b1;
  endtask

  task automatic idle_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Command, then an ID read that carries its response back
  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        output logic [39:0] response);
    logic [39:0] ignored;
    shift_frame({write, address, data}, ignored);
    idle_ring(16);
    shift_frame({1'b0, 7'h00, 32'd0}, response);
    idle_ring(16);
    accesses++;
  endtask

  task automatic check_read(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [39:0] response;
    access(1'b0, address, 32'd0, response);
    if (!response[39]) fail($sformatf("read of %02x busy", address));
    else if (response[38:32] != address) fail($sformatf("read of %02x answered for %02x", address, response[38:32]));
    else if ((response[31:0] & mask) != (expected & mask)) begin
      fail($sformatf("register %02x reads %08x, expected %08x", address, response[31:0], expected));
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] response;
    access(1'b1, address, data, response);
    if (!response[39]) fail($sformatf("write of %02x busy", address));
    if (writable[address] && !(address >= 6 && model[1][0])) begin
      model[address] = data & write_mask[address];
      // MAX_ERRORS of 3 is stored as 2
      if (address >= 17 && address < 17 + 2 * AA_PER_LANE && address[0] && model[address][25:24] == 2'd3) begin
        model[address][24] = 1'b0;
      end
    end
    if (address == 7'h01) model[1] = {31'd0, data[0]};
    if ((response[31:0] & 32'hFFFF_F8FF) != (model[address] & 32'hFFFF_F8FF) && address != 7'h02) begin
      fail($sformatf("write of %02x answered %08x, expected %08x", address, response[31:0], model[address]));
    end
  endtask

  task automatic check_all();
    for (int address = 0; address < 40; address++) begin
      if (address == 2) check_read(7'(address), model[address], 32'h0000_007F);
      else check_read(7'(address), model[address], 32'hFFFF_FFFF);
    end
    check_read(7'h7F, 32'd0, 32'hFFFF_FFFF);
  endtask

  // Every completion within 12 ring_clk cycles of the rising ring_cs_n edge
  int since_take = -1;
  int slowest = 0;

  always @(posedge ring_clk) begin
    if (u_ring.u_serial.take && !u_ring.u_serial.pending && core_running_in_ring) since_take <= 0;
    else if (since_take >= 0) since_take <= since_take + 1;
    if (u_ring.u_serial.acknowledge && u_ring.u_serial.pending) begin
      if (since_take > 12) fail($sformatf("completion after %0d ring cycles", since_take));
      if (since_take > slowest) slowest = since_take;
      since_take <= -1;
    end
  end

  // Hardware sets a status bit in the very cycle that a write clears it
  logic meet_write = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    status_pulse = '0;
    packet_closed = 1'b0;
    if (meet_write && request && request_write && request_address == 7'h02) status_pulse[3] = 1'b1;
    if (meet_write && request && !request_write && request_address == 7'h08) packet_closed = 1'b1;
  end

  task automatic core_pulse(input int bit_index);
    @(posedge core_clk);
    #0.2;
    if (bit_index < 7) status_pulse[bit_index] = 1'b1;
    else packet_closed = 1'b1;
    @(posedge core_clk);
    #0.2;
    status_pulse = '0;
    packet_closed = 1'b0;
  endtask

  task automatic power_up();
    core_rst_pad = 1'b0;
    ring_rst_pad = 1'b0;
    #1000;
    core_rst_pad = 1'b1;
    ring_rst_pad = 1'b1;
    model_reset();
    idle_ring(4);
  endtask

  // Fill every writable register with a known pattern
  task automatic fill_registers(input int salt);
    write_register(7'h03, 32'h0000_00A5 ^ salt);
    write_register(7'h06, 32'h1234_5678 ^ salt);
    write_register(7'h07, 32'h0000_00C3 ^ salt);
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      write_register(7'(16 + 2 * entry), 32'h8E89_BED6 + entry + salt);
      write_register(7'(17 + 2 * entry), 32'h8055_5555 + entry + salt);
    end
  endtask

  // Reset one or both domains for 1 us, starting at a given core cycle of a write
  task automatic reset_in_transfer(bit core, bit ring, int delay_cycles);
    logic [39:0] ignored;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [39:0] response;
    old_value = model[3];
    new_value = old_value ^ 32'h0000_00FF;
    fork
      shift_frame({1'b1, 7'h03, new_value}, ignored);
      begin
        repeat (delay_cycles) @(posedge core_clk);
        #0.7;
        if (core) core_rst_pad = 1'b0;
        if (ring) ring_rst_pad = 1'b0;
        #1000;
        if (core) core_rst_pad = 1'b1;
        if (ring) ring_rst_pad = 1'b1;
      end
    join
    ring_cs_n = 1'b1;
    wait (ring_reset_n && core_reset_n);
    if (core) model_reset();

    // The first frame shifts on the first edge after the ring domain leaves reset
    shift_frame({1'b0, 7'h03, 32'd0}, ignored);
    idle_ring(16);
    shift_frame({1'b0, 7'h00, 32'd0}, response);
    idle_ring(16);
    if (!response[39]) fail("first read after reset busy");
    if (response[38:32] != 7'h03) fail("first read after reset answered for another address");
    // The write may land when the ring took it before or after the reset
    if (core) old_value = '0;
    if (response[31:0] != old_value && response[31:0] != new_value) begin
      fail($sformatf("IRQ_MASK %08x after reset, neither %08x nor %08x", response[31:0], old_value, new_value));
    end
    model[3] = response[31:0];
    check_all();
  endtask

  logic [39:0] response;

  initial begin
    power_up();

    // Map after reset
    check_all();

    // Read and write, unmapped addresses, table lock
    fill_registers(0);
    check_all();
    write_register(7'h09, 32'hFFFF_FFFF);
    write_register(7'h18, 32'hFFFF_FFFF);
    write_register(7'h01, 32'h0000_0001);
    if (!rx_enable) fail("rx_enable low");
    write_register(7'h06, 32'h0);
    write_register(7'h10, 32'h0);
    check_all();
    if (channel_enable != {model[7][7:0], model[6]}) fail("channel_enable port differs");
    if (aa_address[31:0] != model[16] || aa_enable[1] != model[19][31] || aa_crc_init[47:24] != model[19][23:0]) begin
      fail("table ports differ");
    end
    write_register(7'h01, 32'h0000_0000);

    // Status, set-wins, interrupt
    write_register(7'h03, 32'h0000_00FF);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      core_pulse(bit_index);
      check_read(7'h02, 32'(1) << bit_index, 32'h0000_007F);
      if (!irq) fail("irq low with a set status bit");
      write_register(7'h02, 32'(1) << bit_index);
      check_read(7'h02, 32'd0, 32'h0000_007F);
      if (irq) fail("irq high after clear");
    end
    core_pulse(3);
    meet_write = 1'b1;
    write_register(7'h02, 32'h0000_0008);
    meet_write = 1'b0;
    check_read(7'h02, 32'h0000_0008, 32'h0000_007F);
    write_register(7'h03, 32'h0000_0000);
    if (irq) fail("irq high with mask clear");
    write_register(7'h02, 32'h0000_007F);

    // Packet count, and a read that meets an increment
    for (int count = 0; count < 5; count++) core_pulse(7);
    check_read(7'h08, 32'd5, 32'hFFFF_FFFF);
    meet_write = 1'b1;
    check_read(7'h08, 32'd6, 32'hFFFF_FFFF);
    meet_write = 1'b0;
    model[8] = 32'd6;

    // Frame activity
    @(posedge core_clk);
    #0.2 frame_start = 1'b1;
    @(posedge core_clk);
    #0.2 frame_start = 1'b0;
    check_read(7'h02, 32'd0, 32'h0000_0400);

    // BIST request: reception held off, BIST_REQUEST reads 1 until the end
    write_register(7'h01, 32'h0000_0001);
    shift_frame({1'b1, 7'h01, 32'h0000_0003}, response);
    idle_ring(16);
    shift_frame({1'b0, 7'h01, 32'd0}, response);
    if (response[31:0] != 32'h0000_0003) fail($sformatf("CONTROL after BIST request %08x", response[31:0]));
    if (rx_enable) fail("rx_enable high while BIST is pending");
    wait (bist_done);
    idle_ring(16);
    shift_frame({1'b0, 7'h02, 32'd0}, response);
    idle_ring(16);
    shift_frame({1'b0, 7'h01, 32'd0}, response);
    if ((response[31:0] & 32'h0000_0360) != 32'h0000_0020) fail($sformatf("STATUS after BIST %08x", response[31:0]));
    idle_ring(16);
    shift_frame({1'b0, 7'h00, 32'd0}, response);
    if (response[31:0] != 32'h0000_0001) fail($sformatf("CONTROL after BIST %08x", response[31:0]));
    idle_ring(16);
    if (!rx_enable) fail("rx_enable low after BIST");
    write_register(7'h02, 32'h0000_007F);
    write_register(7'h01, 32'h0000_0000);
    model[1] = '0;

    // Resets in every phase of a transfer
    for (int step = 0; step < 48; step++) begin
      int delay;
      delay = step * 13 + ($urandom(seed * 100 + step) % 13);
      reset_in_transfer(1'b0, 1'b1, delay);
      fill_registers(step);
      reset_in_transfer(1'b1, 1'b0, delay);
      fill_registers(step + 1000);
      reset_in_transfer(1'b1, 1'b1, delay);
      fill_registers(step + 2000);
    end

    // A ring reset while the idle request toggle rests at 1 must not repeat the
    // last command, here a clear of a status bit that hardware has set again
    for (int step = 0; step < 60; step++) begin
      logic [39:0] ignored;
      shift_frame({1'b1, 7'h02, 32'h0000_0008}, ignored);
      idle_ring(16);
      core_pulse(3);
      repeat ($urandom(seed * 1000 + step) % 20) @(posedge core_clk);
      #(($urandom % 6944) / 1000.0);
      ring_rst_pad = 1'b0;
      #1000;
      ring_rst_pad = 1'b1;
      wait (ring_reset_n);
      @(posedge ring_clk);
      shift_frame({1'b0, 7'h02, 32'd0}, ignored);
      idle_ring(16);
      shift_frame({1'b0, 7'h00, 32'd0}, response);
      idle_ring(16);
      if (!response[39] || response[38:32] != 7'h02) fail("status read after ring reset failed");
      else if (!response[3]) fail("a ring reset repeated the last command");
    end
    write_register(7'h02, 32'h0000_007F);

    $display("RESULT accesses=%0d slowest_completion=%0d errors=%0d", accesses, slowest + 1, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #400ms;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
