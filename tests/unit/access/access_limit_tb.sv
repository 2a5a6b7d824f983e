// Bench of the per-entry address error limit, from AA_CONFIG writes to the match
`timescale 1ns / 1ps

module access_limit_tb;

  localparam int AA_PER_LANE = 2;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] AA_ADDRESS0 = 7'h10;
  localparam logic [6:0] AA_CONFIG0 = 7'h11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #3.472 clk = !clk;
  end

  // Register file, as the ring drives it
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [6:0]  request_address = '0;
  logic [31:0] request_write_data = '0;
  logic [31:0] request_read_data;
  logic        bist_request;
  logic        rx_enable;
  logic [39:0] channel_enable;
  logic [AA_PER_LANE*32-1:0] aa_address;
  logic [AA_PER_LANE*24-1:0] aa_crc_init;
  logic [AA_PER_LANE-1:0]    aa_enable;
  logic [AA_PER_LANE*2-1:0]  aa_max_errors;
  logic        irq;

  register_file #(.AA_PER_LANE(AA_PER_LANE)) u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .request_read_data(request_read_data),
    .strap(7'h00),
    .frame_start(1'b0),
    .fifo_overflow(1'b0),
    .fifo_underflow(1'b0),
    .queue_overflow(1'b0),
    .packet_dropped(1'b0),
    .packet_truncated(1'b0),
    .packet_closed(1'b0),
    .bist_pending(1'b0),
    .bist_busy(1'b0),
    .bist_done(1'b0),
    .bist_failed(1'b0),
    .bist_fail_map(12'h000),
    .bist_request(bist_request),
    .rx_enable(rx_enable),
    .channel_enable(channel_enable),
    .aa_address(aa_address),
    .aa_crc_init(aa_crc_init),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .irq(irq)
  );

  // Comparator, stepped as the lane steps it: the history in even cycles,
  // the decided bit in odd cycles
  logic        even_cycle = 1'b0;
  logic [31:0] history = '0;
  logic        decided_bit = 1'b0;
  logic        match;
  logic [2:0]  match_entry;

  lane_access_match #(.AA_PER_LANE(AA_PER_LANE)) u_match (
    .clk(clk),
    .advance_first(even_cycle),
    .advance_second(!even_cycle),
    .history(history),
    .decided_bit(decided_bit),
    .aa_address(aa_address),
    .aa_enable(aa_enable),
    .aa_max_errors(aa_max_errors),
    .match(match),
    .match_entry(match_entry)
  );

  // Results
  int checks = 0;
  int failures = 0;
  int seed = 1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // The host's view of the table: what was written to each entry
  logic [31:0] host_address [AA_PER_LANE];
  bit          host_enable [AA_PER_LANE];
  int          host_written [AA_PER_LANE];
  logic [23:0] host_crc [AA_PER_LANE];

  // Expected values from the interface document: a written 3 is stored as 2,
  // and an entry matches with at most that many of the 32 bits wrong
  function automatic int stored_limit(input int written);
    return written == 3 ? 2 : written;
  endfunction

  function automatic logic [31:0] config_word(input bit enable, input int written, input logic [23:0] crc);
    return {enable, 5'd0, 2'(written), crc};
  endfunction

  function automatic int expected_entry(input logic [31:0] window);
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      if (host_enable[entry] && $countones(window ^ host_address[entry]) <= stored_limit(host_written[entry])) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // Ring access in one core cycle; the read data belongs to the cycle after
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data);
    @(negedge clk);
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_write_data = data;
    @(negedge clk);
    request = 1'b0;
    request_write = 1'b0;
  endtask

  task automatic check_read(input logic [6:0] address, input logic [31:0] value, input string what);
    access(1'b0, address, 32'd0);
    checks++;
    if (request_read_data !== value) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, request_read_data, value));
    end
  endtask

  task automatic write_entry(input int entry, input logic [31:0] address, input bit enable, input int written,
                             input logic [23:0] crc);
    access(1'b1, AA_ADDRESS0 + 7'(2 * entry), address);
    access(1'b1, AA_CONFIG0 + 7'(2 * entry), config_word(enable, written, crc));
    host_address[entry] = address;
    host_enable[entry] = enable;
    host_written[entry] = written;
    host_crc[entry] = crc;
    check_read(AA_CONFIG0 + 7'(2 * entry), {enable, 5'd0, 2'(stored_limit(written)), crc}, "write of the table");
  endtask

  // Coverage of the comparisons, named and random windows apart: written
  // limit, errors against that entry (4 for four or more) and whether the
  // decided bit is one of them
  bit named = 1'b1;
  int seen [2][4][5][2];
  int wins [AA_PER_LANE + 1];
  int shadowed = 0;

  task automatic count(input logic [31:0] window);
    int errors;
    int winner;

    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      if (host_enable[entry]) begin
        errors = $countones(window ^ host_address[entry]);
        seen[named][host_written[entry]][errors > 4 ? 4 : errors][window[31] != host_address[entry][31]]++;
      end
    end
    winner = expected_entry(window);
    wins[winner < 0 ? AA_PER_LANE : winner]++;
    if (winner == 0 && host_enable[1]
        && $countones(window ^ host_address[1]) <= stored_limit(host_written[1])) begin
      shadowed++;
    end
  endtask

  // One window through the comparator. The bits of the history that the
  // decision drops and the inputs outside their cycle carry noise.
  task automatic compare(input logic [31:0] window, input string what);
    int expected;

    @(negedge clk);
    while (!even_cycle) begin
      history = $urandom;
      decided_bit = 1'($urandom);
      @(negedge clk);
    end
    history = {window[30:0], 1'($urandom)};
    decided_bit = 1'($urandom);
    @(negedge clk);
    history = $urandom;
    decided_bit = window[31];
    @(negedge clk);
    history = $urandom;
    decided_bit = 1'($urandom);

    expected = expected_entry(window);
    checks++;
    count(window);
    if (match !== (expected >= 0) || (expected >= 0 && match_entry !== 3'(expected))) begin
      fail($sformatf("%s: window %08h, limits %0d and %0d written, match %b entry %0d, expected %0d",
                     what, window, host_written[0], host_written[1], match, match_entry, expected));
    end
  endtask

  always @(posedge clk) begin
    even_cycle <= !even_cycle;
  end

  // Inverted address bits: the first, the middle ones, the last counted and
  // the decided bit, alone and together
  function automatic logic [31:0] bits(input int first, input int second = -1, input int third = -1,
                                       input int fourth = -1);
    int positions [4];
    logic [31:0] mask;

    positions = '{first, second, third, fourth};
    mask = '0;
    foreach (positions[index]) begin
      if (positions[index] >= 0) begin
        mask[positions[index]] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [31:0] pattern [$];

  task automatic name_patterns();
    pattern = {32'd0,
               bits(0), bits(15), bits(16), bits(30), bits(31),
               bits(0, 31), bits(15, 16), bits(30, 31), bits(0, 30), bits(0, 16),
               bits(0, 16, 31), bits(0, 15, 30), bits(29, 30, 31), bits(0, 1, 2), bits(7, 8, 31),
               bits(0, 15, 16, 31), bits(0, 1, 2, 3), bits(28, 29, 30, 31)};
  endtask

  // Errors at distinct random positions
  function automatic logic [31:0] random_errors(input logic [31:0] value, input int errors);
    logic [31:0] mask;
    int position;

    mask = '0;
    while ($countones(mask) < errors) begin
      position = $urandom_range(31);
      mask[position] = 1'b1;
    end
    return value ^ mask;
  endfunction

  logic [31:0] address_a;
  logic [31:0] address_b;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    name_patterns();
    address_a = 32'h8E89BED6;
    address_b = 32'h71764129;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Reset value: MAX_ERRORS reads 2, the other bits 0
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      check_read(AA_CONFIG0 + 7'(2 * entry), 32'h02000000, "reset value");
      checks++;
      if (aa_max_errors[2 * entry +: 2] !== 2'd2) begin
        fail($sformatf("entry %0d: limit %0d after reset", entry, aa_max_errors[2 * entry +: 2]));
      end
    end

    // Bits 30:26 are not stored, and each written value reads back stored
    access(1'b1, AA_CONFIG0, 32'h7FFFFFFF);
    check_read(AA_CONFIG0, 32'h02FFFFFF, "write of ones but the enable");
    for (int written = 0; written < 4; written++) begin
      for (int entry = 0; entry < AA_PER_LANE; entry++) begin
        access(1'b1, AA_CONFIG0 + 7'(2 * entry), config_word(1'b1, written, 24'h5A5A5A) | 32'h7C000000);
        check_read(AA_CONFIG0 + 7'(2 * entry), config_word(1'b1, stored_limit(written), 24'h5A5A5A),
                   $sformatf("write of MAX_ERRORS %0d", written));
        checks++;
        if (aa_max_errors[2 * entry +: 2] !== 2'(stored_limit(written))) begin
          fail($sformatf("entry %0d: limit %0d to the lanes after a write of %0d", entry,
                         aa_max_errors[2 * entry +: 2], written));
        end
      end
    end

    // A host that reads the word and keeps bits 25:24 keeps two errors
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int entry = 0; entry < AA_PER_LANE; entry++) begin
      access(1'b0, AA_CONFIG0 + 7'(2 * entry), 32'd0);
      value = request_read_data | config_word(1'b1, 0, 24'h123456);
      access(1'b1, AA_ADDRESS0 + 7'(2 * entry), entry == 0 ? address_a : address_b);
      access(1'b1, AA_CONFIG0 + 7'(2 * entry), value);
      host_address[entry] = entry == 0 ? address_a : address_b;
      host_enable[entry] = 1'b1;
      host_written[entry] = 2;
    end
    foreach (pattern[index]) begin
      compare(address_a ^ pattern[index], "reset limit, entry 0");
      compare(address_b ^ pattern[index], "reset limit, entry 1");
    end

    // Every pair of written limits, the named error bits against each
    // entry, and a second table whose entries lie two bits apart, so that
    // both can match and the lower one must win
    for (int close = 0; close < 2; close++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = 0; second < 4; second++) begin
          address_b = close ? address_a ^ bits(9, 22) : ~address_a;
          write_entry(0, address_a, 1'b1, first, 24'h555555);
          write_entry(1, address_b, 1'b1, second, 24'h3A5C9B);
          foreach (pattern[index]) begin
            compare(address_a ^ pattern[index], "named bits, entry 0");
            compare(address_b ^ pattern[index], "named bits, entry 1");
          end
          if (close) begin
            compare(address_a ^ bits(9), "between the entries");
            compare(address_a ^ bits(22), "between the entries");
            compare(address_a ^ bits(9, 31), "between the entries");
            compare(address_b ^ bits(9, 22, 31), "between the entries");
          end
        end
      end
    end

    // An entry turned off matches nothing, whatever its limit
    for (int written = 0; written < 4; written++) begin
      write_entry(0, address_a, 1'b0, written, 24'h000001);
      write_entry(1, address_b, 1'b1, 3 - written, 24'h000002);
      foreach (pattern[index]) begin
        compare(address_a ^ pattern[index], "entry 0 off");
        compare(address_b ^ pattern[index], "entry 0 off");
      end
    end

    // Writes during reception leave the table and the lanes' limits as they were
    write_entry(0, address_a, 1'b1, 0, 24'h111111);
    write_entry(1, address_b, 1'b1, 1, 24'h222222);
    access(1'b1, CONTROL, 32'd1);
    for (int written = 0; written < 4; written++) begin
      for (int entry = 0; entry < AA_PER_LANE; entry++) begin
        access(1'b1, AA_CONFIG0 + 7'(2 * entry), config_word(1'b1, written, 24'h333333));
        check_read(AA_CONFIG0 + 7'(2 * entry),
                   config_word(1'b1, stored_limit(host_written[entry]), host_crc[entry]),
                   $sformatf("write of MAX_ERRORS %0d during reception", written));
      end
      foreach (pattern[index]) begin
        compare(address_a ^ pattern[index], "after a write during reception");
        compare(address_b ^ pattern[index], "after a write during reception");
      end
    end
    access(1'b1, CONTROL, 32'd0);

    // Random tables and windows near either entry or anywhere
    named = 1'b0;
    for (int table_number = 0; table_number < 400; table_number++) begin
      address_a = $urandom;
      address_b = $urandom_range(3) == 0 ? random_errors(address_a, $urandom_range(1, 4)) : $urandom;
      write_entry(0, address_a, $urandom_range(7) != 0, $urandom_range(3), 24'($urandom));
      write_entry(1, address_b, $urandom_range(7) != 0, $urandom_range(3), 24'($urandom));
      for (int trial = 0; trial < 50; trial++) begin
        case ($urandom_range(4))
          0: value = $urandom;
          1, 2: value = random_errors(address_a, $urandom_range(5));
          default: value = random_errors(address_b, $urandom_range(5));
        endcase
        compare(value, "random");
      end
    end

    // Every written limit met 0 to 4 errors with the decided bit right and
    // wrong, in named and in random windows, every entry won, and entry 0
    // won where both matched
    for (int part = 0; part < 2; part++) begin
      string kind;

      kind = part == 1 ? "named" : "random";
      for (int written = 0; written < 4; written++) begin
        for (int errors = 0; errors < 5; errors++) begin
          for (int decided = 0; decided < 2; decided++) begin
            if ((errors > 0 || decided == 0) && seen[part][written][errors][decided] == 0) begin
              fail($sformatf("no %s window with limit %0d written, %0d errors, decided bit wrong %0d",
                             kind, written, errors, decided));
            end
          end
        end
      end
    end
    for (int entry = 0; entry <= AA_PER_LANE; entry++) begin
      if (wins[entry] == 0) begin
        fail($sformatf("no window won by entry %0d", entry));
      end
    end
    if (shadowed == 0) begin
      fail("no window matched both entries");
    end

    $display("RESULT checks %0d, matches %0d by entry 0, %0d by entry 1, %0d none, %0d with both entries",
             checks, wins[0], wins[1], wins[AA_PER_LANE], shadowed);
    for (int written = 0; written < 4; written++) begin
      $display("RESULT limit %0d written: %0d, %0d, %0d, %0d, %0d windows with 0 to 4 or more errors", written,
               seen[0][written][0][0] + seen[1][written][0][0],
               seen[0][written][1][0] + seen[0][written][1][1] + seen[1][written][1][0] + seen[1][written][1][1],
               seen[0][written][2][0] + seen[0][written][2][1] + seen[1][written][2][0] + seen[1][written][2][1],
               seen[0][written][3][0] + seen[0][written][3][1] + seen[1][written][3][0] + seen[1][written][3][1],
               seen[0][written][4][0] + seen[0][written][4][1] + seen[1][written][4][0] + seen[1][written][4][1]);
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
