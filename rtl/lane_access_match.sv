// Access-address comparison beside stages 1 and 2 of the lane
// Stage 1 counts the errors of the 31 history bits that the decision shifts
// down. Stage 2 adds the decided bit, so the match is known in the visit that
// decides the last address bit.
module lane_access_match #(
  parameter int AA_PER_LANE = 2
) (
  input  logic                      clk,
  input  logic                      advance_first,
  input  logic                      advance_second,
  input  logic [31:0]               history,
  input  logic                      decided_bit,
  input  logic [AA_PER_LANE*32-1:0] aa_address,
  input  logic [AA_PER_LANE-1:0]    aa_enable,
  input  logic [AA_PER_LANE*2-1:0]  aa_max_errors,
  output logic                      match,
  output logic [2:0]                match_entry
);

  // Saturating count of set bits, 0 to 3
  function automatic logic [1:0] count_four(input logic [3:0] bits);
    logic [2:0] sum;
    sum = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic [1:0] add_saturated(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = 3'(left) + 3'(right);
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // Stage 1: error counts of each byte, newest bit left out
  // After the decision, history bit k is bit k + 1 of the history read now.
  logic [3:0][1:0] byte_errors [AA_PER_LANE];
  logic [31:0]     shifted;

  assign shifted = {1'b0, history[31:1]};

  for (genvar entry = 0; entry < AA_PER_LANE; entry++) begin : g_entry
    logic [31:0] difference;

    assign difference = (shifted ^ aa_address[entry*32 +: 32]) & 32'h7FFF_FFFF;

    always_ff @(posedge clk) begin
      if (advance_first) begin
        for (int part = 0; part < 4; part++) begin
          byte_errors[entry][part] <= add_saturated(count_four(difference[part*8 +: 4]),
                                                    count_four(difference[part*8+4 +: 4]));
        end
      end
    end
  end

  // Stage 2: the decided bit, then the entry's own limit, lowest entry wins
  // The limit is 0, 1 or 2, and a total of 3 stands for three errors or more.
  logic [AA_PER_LANE-1:0] entry_match;

  for (genvar entry = 0; entry < AA_PER_LANE; entry++) begin : g_total
    logic [1:0] low_half;
    logic [1:0] high_half;
    logic [1:0] total;
    logic       newest_error;
    logic [1:0] limit;

    assign low_half = add_saturated(byte_errors[entry][0], byte_errors[entry][1]);
    assign high_half = add_saturated(byte_errors[entry][2], byte_errors[entry][3]);
    assign total = add_saturated(low_half, high_half);
    assign newest_error = decided_bit != aa_address[entry*32 + 31];
    assign limit = aa_max_errors[entry*2 +: 2];
    assign entry_match[entry] = aa_enable[entry] && (newest_error ? total < limit : total <= limit);
  end

  logic [2:0] first_entry;

  always_comb begin
    first_entry = '0;
    for (int entry = AA_PER_LANE - 1; entry >= 0; entry--) begin
      if (entry_match[entry]) begin
        first_entry = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_second) begin
      match <= |entry_match;
      match_entry <= first_entry;
    end
  end

endmodule
