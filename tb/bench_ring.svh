// Ring host, register map and a second chip on the chain

localparam logic [6:0] REG_ID = 7'h00;
localparam logic [6:0] REG_CONTROL = 7'h01;
localparam logic [6:0] REG_STATUS = 7'h02;
localparam logic [6:0] REG_IRQ_MASK = 7'h03;
localparam logic [6:0] REG_STRAPS = 7'h04;
localparam logic [6:0] REG_BIST_FAIL = 7'h05;
localparam logic [6:0] REG_CHANNEL_EN0 = 7'h06;
localparam logic [6:0] REG_CHANNEL_EN1 = 7'h07;
localparam logic [6:0] REG_PACKETS = 7'h08;
localparam logic [6:0] REG_AA_BASE = 7'h10;
localparam logic [31:0] AA_MAX_ERRORS = 32'h03000000;
localparam logic [31:0] AA_CONFIG_RESET = 32'h02000000;
localparam logic [31:0] CHIP_ID = 32'h424C5201;

localparam logic [31:0] STATUS_FIFO_OVERFLOW = 32'h001;
localparam logic [31:0] STATUS_FIFO_UNDERFLOW = 32'h002;
localparam logic [31:0] STATUS_QUEUE_OVERFLOW = 32'h004;
localparam logic [31:0] STATUS_PACKET_DROPPED = 32'h008;
localparam logic [31:0] STATUS_PACKET_TRUNCATED = 32'h010;
localparam logic [31:0] STATUS_BIST_DONE = 32'h020;
localparam logic [31:0] STATUS_BIST_FAIL = 32'h040;
localparam logic [31:0] STATUS_BIST_BUSY = 32'h100;
localparam logic [31:0] STATUS_BIST_PENDING = 32'h200;
localparam logic [31:0] STATUS_RX_ACTIVE = 32'h400;
localparam logic [31:0] STATUS_ERRORS = 32'h01F;

// Host timing inside a ring_clk period: drive 20 ns after the rising edge,
// sample ring_sdo 15 ns before the next one.
localparam real RING_DRIVE_NS = 20.0;
localparam real RING_SAMPLE_NS = 85.0;
localparam int RING_GAP = 16;

int ring_cycles = 0;
int ring_rise_cycle = -100;
bit ring_gap_waived = 1'b0;
int ring_rise_edge = 0;
real ring_rise_time = 0.0;

always @(posedge ring_clk) begin
  ring_cycles++;
end

// Second chip after ring_sdo, a plain shift register
bit ring_chain = 1'b0;
logic [39:0] chip2 = 40'd0;
logic [39:0] chip2_sent = 40'd0;
logic [79:0] dut_seen;

// Response of the previous command and what it should hold. After a ring
// reset the first frame shifts out the cleared register.
logic [39:0] ring_response;
bit ring_cleared = 1'b0;
bit pend_valid = 1'b0;
logic [6:0] pend_address;
logic [31:0] pend_value;
logic [31:0] pend_mask;
bit pend_other_ok = 1'b0;
logic [31:0] pend_other;
bit pend_busy_ok = 1'b0;
string pend_what = "";

// Register model: entries in the table, straps taken at reset, RW values
localparam int AA_TABLE_ENTRIES = 2;
logic [6:0] strap_latched = 7'd0;
logic [31:0] shadow [128];

function automatic bit is_aa_config(input int address);
  return address >= REG_AA_BASE && address < REG_AA_BASE + 2 * AA_TABLE_ENTRIES && address[0];
endfunction

function automatic logic [31:0] reset_value(input int address);
  if (is_aa_config(address)) begin
    return AA_CONFIG_RESET;
  end
  case (address)
    REG_ID:          return CHIP_ID;
    REG_STRAPS:      return {25'd0, strap_latched};
    REG_CHANNEL_EN0: return 32'hFFFFFFFF;
    REG_CHANNEL_EN1: return 32'h000000FF;
    default:         return 32'd0;
  endcase
endfunction

function automatic logic [31:0] write_mask(input int address);
  if (address >= REG_AA_BASE && address < REG_AA_BASE + 2 * AA_TABLE_ENTRIES) begin
    return address[0] ? 32'h83FFFFFF : 32'hFFFFFFFF;
  end
  case (address)
    REG_CONTROL:     return 32'h00000001;
    REG_IRQ_MASK:    return 32'h000000FF;
    REG_CHANNEL_EN0: return 32'hFFFFFFFF;
    REG_CHANNEL_EN1: return 32'h000000FF;
    default:         return 32'd0;
  endcase
endfunction

task automatic shadow_reset();
  for (int address = 0; address < 128; address++) begin
    shadow[address] = reset_value(address);
  end
endtask

// One frame. cs_n falls in the first ring_clk cycle after the call once the
// gap after the previous frame is over, and rises after the last bit.
task automatic ring_shift(input int bits, input logic [79:0] transmit, output logic [79:0] receive);
  logic dut_bit;

  @(posedge ring_clk);
  while (!ring_gap_waived && ring_cycles - ring_rise_cycle < RING_GAP) begin
    @(posedge ring_clk);
  end
  ring_gap_waived = 1'b0;
  #(RING_DRIVE_NS);
  ring_cs_n = 1'b0;
  ring_sdi = transmit[bits - 1];
  for (int index = 0; index < bits; index++) begin
    #(RING_SAMPLE_NS - RING_DRIVE_NS);
    dut_bit = ring_sdo;
    dut_seen[index] = dut_bit;
    receive[bits - 1 - index] = ring_chain ? chip2[39] : dut_bit;
    @(posedge ring_clk);
    if (ring_chain) begin
      chip2 = {chip2[38:0], dut_bit};
    end
    #(RING_DRIVE_NS);
    if (index + 1 < bits) begin
      ring_sdi = transmit[bits - 2 - index];
    end
  end
  ring_cs_n = 1'b1;
  ring_sdi = 1'b0;
  ring_rise_cycle = ring_cycles;
  ring_rise_edge = adc_edge;
  ring_rise_time = $realtime;
endtask

// Start of a frame cut short by a reset: cs_n stays low after the bits
task automatic ring_partial(input int bits, input logic [39:0] command);
  @(posedge ring_clk);
  while (!ring_gap_waived && ring_cycles - ring_rise_cycle < RING_GAP) begin
    @(posedge ring_clk);
  end
  #(RING_DRIVE_NS);
  ring_cs_n = 1'b0;
  ring_sdi = command[39];
  for (int index = 0; index < bits; index++) begin
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_sdi = command[38 - index];
  end
endtask

// Check the response of the previous command against its expectation
task automatic check_response();
  logic [31:0] value;

  if (!pend_valid) begin
    return;
  end
  pend_valid = 1'b0;
  value = ring_response[31:0];
  if (ring_response[39] !== 1'b1) begin
    if (!pend_busy_ok) begin
      fail($sformatf("ring %s: response busy (%010h)", pend_what, ring_response));
    end
    return;
  end
  if (ring_response[38:32] !== pend_address) begin
    fail($sformatf("ring %s: response address %02h, expected %02h", pend_what,
                   ring_response[38:32], pend_address));
    return;
  end
  if ((value & pend_mask) !== (pend_value & pend_mask)
      && !(pend_other_ok && (value & pend_mask) === (pend_other & pend_mask))) begin
    fail($sformatf("ring %s: register %02h reads %08h, expected %08h under mask %08h",
                   pend_what, pend_address, value, pend_value, pend_mask));
  end
endtask

// Command frame; the response shifted out belongs to the previous command.
// One process shifts every frame, because Verilator inlines a task at each
// of its calls, and the bench's hundreds of ring accesses would otherwise
// make the main process too large to compile in reasonable time.
bit ring_busy = 1'b0;
bit command_write;
logic [6:0] command_address;
logic [31:0] command_data;

task automatic ring_command(input bit write, input logic [6:0] address, input logic [31:0] data);
  command_write = write;
  command_address = address;
  command_data = data;
  ring_busy = 1'b1;
  wait (!ring_busy);
endtask

initial begin : ring_host
  forever begin
    wait (ring_busy);
    shift_command(command_write, command_address, command_data);
    ring_busy = 1'b0;
  end
end

task automatic shift_command(input bit write, input logic [6:0] address, input logic [31:0] data);
  logic [79:0] transmit;
  logic [79:0] receive;
  logic [39:0] command;
  logic [39:0] chip2_frame;

  command = {write, address, data};
  if (ring_chain) begin
    chip2_frame = 40'({$urandom, $urandom});
    transmit = {chip2_frame, command};
    ring_shift(80, transmit, receive);
    ring_response = receive[39:0];
    if (receive[79:40] !== chip2_sent) begin
      fail($sformatf("ring chain: second chip returned %010h, expected %010h",
                     receive[79:40], chip2_sent));
    end
    for (int index = 0; index < 40; index++) begin
      if (dut_seen[40 + index] !== chip2_frame[39 - index]) begin
        fail($sformatf("ring chain: bit %0d of the frame for the second chip left ring_sdo wrong",
                       index));
        break;
      end
    end
    chip2_sent = chip2_frame;
  end else begin
    transmit = {40'd0, command};
    ring_shift(40, transmit, receive);
    ring_response = receive[39:0];
  end
  if (ring_cleared) begin
    ring_cleared = 1'b0;
    if (ring_response !== 40'd0) begin
      fail($sformatf("first frame after a ring reset shifted out %010h, not the cleared register",
                     ring_response));
    end
  end
  check_response();
endtask

task automatic expect_response(input logic [6:0] address, input logic [31:0] value,
                               input logic [31:0] mask, input string what);
  pend_valid = 1'b1;
  pend_address = address;
  pend_value = value;
  pend_mask = mask;
  pend_other_ok = 1'b0;
  pend_busy_ok = 1'b0;
  pend_what = what;
endtask

// Write with the read-back that the next frame returns
task automatic ring_write(input logic [6:0] address, input logic [31:0] data,
                          input logic [31:0] value, input logic [31:0] mask);
  ring_command(1'b1, address, data);
  expect_response(address, value, mask, $sformatf("write %02h", address));
endtask

// Value of a register after a write. The table and the channel enables
// ignore writes while RX_ENABLE is 1, and MAX_ERRORS stores a 3 as 2.
function automatic logic [31:0] written_value(input int address, input logic [31:0] data);
  logic [31:0] mask;
  logic [31:0] value;

  if (shadow[REG_CONTROL][0]
      && (address == REG_CHANNEL_EN0 || address == REG_CHANNEL_EN1
          || (address >= REG_AA_BASE && address < REG_AA_BASE + 2 * AA_TABLE_ENTRIES))) begin
    return shadow[address];
  end
  mask = write_mask(address);
  value = (shadow[address] & ~mask) | (data & mask);
  if (is_aa_config(address) && (value & AA_MAX_ERRORS) == AA_MAX_ERRORS) begin
    value = (value & ~AA_MAX_ERRORS) | AA_CONFIG_RESET;
  end
  return value;
endfunction

// Write of a mapped register, checked against the register model
task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
  shadow[address] = written_value(address, data);
  ring_write(address, data, shadow[address], read_mask(address));
endtask

task automatic reg_check(input logic [6:0] address, input logic [31:0] value,
                         input logic [31:0] mask);
  ring_command(1'b0, address, 32'd0);
  expect_response(address, value, mask, $sformatf("read %02h", address));
endtask

// Read that returns the value, at the cost of a second frame
task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
  ring_command(1'b0, address, 32'd0);
  expect_response(address, 32'd0, 32'd0, $sformatf("read %02h", address));
  ring_command(1'b0, REG_ID, 32'd0);
  value = ring_response[31:0];
  expect_response(REG_ID, CHIP_ID, 32'hFFFFFFFF, "read ID");
endtask

// Frame that only collects the previous response
task automatic ring_flush();
  ring_command(1'b0, REG_ID, 32'd0);
  expect_response(REG_ID, CHIP_ID, 32'hFFFFFFFF, "read ID");
endtask

// Bits that the register model knows: STATUS, PACKETS and BIST_REQUEST move
function automatic logic [31:0] read_mask(input int address);
  case (address)
    REG_STATUS:  return 32'd0;
    REG_PACKETS: return 32'd0;
    REG_CONTROL: return 32'hFFFFFFFD;
    default:     return 32'hFFFFFFFF;
  endcase
endfunction

// Every register that keeps a value, against the model
task automatic check_registers(input string what);
  logic [6:0] address;

  pend_what = what;
  for (int index = 0; index < 8 + 2 * AA_TABLE_ENTRIES; index++) begin
    address = index < 8 ? index[6:0] : REG_AA_BASE + index[6:0] - 7'd8;
    if (address != REG_STATUS && address != REG_PACKETS) begin
      ring_command(1'b0, address, 32'd0);
      expect_response(address, shadow[address], read_mask(address),
                      $sformatf("%s, read %02h", what, address));
    end
  end
  ring_flush();
endtask
