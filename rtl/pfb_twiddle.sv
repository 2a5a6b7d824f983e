// Multiplies one value by W16^exponent and scales it to 16 bits, in four stages.
// Exponents 1 and 3 (mod 4) use the cosine 946/1024 and sine 392/1024,
// exponent 2 (mod 4) uses 724/1024 on the pre-added sum and difference, and
// the quarter turns become term signs in the carry-save stage. Without
// GENERAL only even exponents are taken.
module pfb_twiddle #(
  parameter bit GENERAL = 1'b1
) (
  input  logic               clk,
  input  logic signed [17:0] value_re,
  input  logic signed [17:0] value_im,
  input  logic [3:0]         exponent,
  output logic signed [15:0] result_re,
  output logic signed [15:0] result_im
);

  localparam int WIDTH = 32;
  localparam int SHIFT = 12;
  localparam logic signed [WIDTH-1:0] LIMIT = 32767;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SINE = 2'd1;
  localparam logic [1:0] KIND_HALF = 2'd2;
  localparam logic [1:0] KIND_COSINE = 2'd3;

  // Stage 1: operands
  // Exponent 2 works on (re + im, im - re), exponent 3 on (im, re).
  logic [1:0]         kind;
  logic signed [18:0] operand_a;
  logic signed [18:0] operand_b;

  assign kind = GENERAL ? exponent[1:0] : {exponent[1], 1'b0};

  always_ff @(posedge clk) begin
    case (kind)
      KIND_HALF: begin
        operand_a <= 19'(value_re) + 19'(value_im);
        operand_b <= 19'(value_im) - 19'(value_re);
      end
      KIND_COSINE: begin
        operand_a <= 19'(value_im);
        operand_b <= 19'(value_re);
      end
      default: begin
        operand_a <= 19'(value_re);
        operand_b <= 19'(value_im);
      end
    endcase
  end

  // Stage 2 controls, decoded in stage 1
  // With P = c a + s b and Q = c b - s a, a quarter turn t gives
  // (P, Q), (Q, -P), (-P, -Q), (-Q, P). Each output takes its own operand
  // pair and signs, and every negated term adds one in the constant slot.
  // The kind has one copy for each half of each output's rows, so that no
  // register drives all the rows. Synthesis keeps every register until the
  // flops are mapped, so the copies stay apart. Like the operands, the
  // controls have no reset, since the transform's step pipeline marks which
  // results count.
  logic [1:0] stage2_kind [2][2];
  logic [1:0] stage2_use_q;
  logic [1:0] stage2_negate;
  logic [1:0] stage2_negate_v;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      logic use_q;
      logic negate;

      // Real part takes Q on odd turns, imaginary part on even turns
      use_q = part == 0 ? exponent[2] : !exponent[2];
      negate = part == 0 ? exponent[3] : (exponent[3] ^ exponent[2]);

      // For exponent 3 the Q of the swapped operands is the negated one
      negate = negate ^ (use_q && kind == KIND_COSINE);
      stage2_kind[part][0] <= kind;
      stage2_kind[part][1] <= kind;
      stage2_use_q[part] <= use_q;
      stage2_negate[part] <= negate;
      stage2_negate_v[part] <= negate ^ use_q;
    end
  end

  // Stage 2: signed terms reduced to sum and carry
  logic [WIDTH-1:0] slot [2][8];
  logic [WIDTH-1:0] reduced_sum [2];
  logic [WIDTH-1:0] reduced_carry [2];

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [WIDTH-1:0] term(input logic signed [18:0] operand, input int shift, input logic negate);
    logic [WIDTH-1:0] shifted;
    shifted = WIDTH'(operand) << shift;
    term = negate ? ~shifted : shifted;
  endfunction

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic               negate;
      logic signed [18:0] u;
      logic signed [18:0] v;
      logic               negate_v;
      logic [3:0]         negated;
      logic [1:0]         kind_low;
      logic [1:0]         kind_high;

      negate = stage2_negate[part];
      negate_v = stage2_negate_v[part];
      u = stage2_use_q[part] ? operand_b : operand_a;
      v = stage2_use_q[part] ? operand_a : operand_b;
      kind_low = stage2_kind[part][0];
      kind_high = stage2_kind[part][1];

      // Without GENERAL the kind is even, and its low bit is left out so
      // that synthesis can drop the sine and cosine rows
      if (!GENERAL) begin
        kind_low[0] = 1'b0;
        kind_high[0] = 1'b0;
      end

      for (int k = 0; k < 8; k++) begin
        slot[part][k] = '0;
      end

      // Rows 0 to 3 follow the low copy of the kind, rows 4 to 7 the high one
      case (kind_low)
        KIND_HALF: begin
          // 724 = 512 + 128 + 64 + 16 + 4
          slot[part][0] = term(u, 9, negate);
          slot[part][1] = term(u, 7, negate);
          slot[part][2] = term(u, 6, negate);
          slot[part][3] = term(u, 4, negate);
        end
        KIND_SINE, KIND_COSINE: begin
          // 946 = 1024 - 64 - 16 + 2
          slot[part][0] = term(u, 10, negate);
          slot[part][1] = term(u, 6, !negate);
          slot[part][2] = term(u, 4, !negate);
          slot[part][3] = term(u, 1, negate);
        end
        default: begin
          slot[part][0] = term(u, 10, negate);
        end
      endcase

      negated = '0;
      case (kind_high)
        KIND_HALF: begin
          slot[part][4] = term(u, 2, negate);
          negated = negate ? 4'd5 : 4'd0;
        end
        KIND_SINE, KIND_COSINE: begin
          // 392 = 256 + 128 + 8
          slot[part][4] = term(v, 8, negate_v);
          slot[part][5] = term(v, 7, negate_v);
          slot[part][6] = term(v, 3, negate_v);
          negated = 4'd2 + (negate_v ? 4'd3 : 4'd0);
        end
        default: begin
          negated = negate ? 4'd1 : 4'd0;
        end
      endcase
      slot[part][7] = WIDTH'(negated);
    end
  end

  // Eight rows to two in four levels
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic [2*WIDTH-1:0] level1a;
      logic [2*WIDTH-1:0] level1b;
      logic [2*WIDTH-1:0] level2a;
      logic [2*WIDTH-1:0] level2b;
      logic [2*WIDTH-1:0] level3;
      logic [2*WIDTH-1:0] level4;
      level1a = compress(slot[part][0], slot[part][1], slot[part][2]);
      level1b = compress(slot[part][3], slot[part][4], slot[part][5]);
      level2a = compress(level1a[WIDTH-1:0], level1a[2*WIDTH-1:WIDTH], level1b[WIDTH-1:0]);
      level2b = compress(level1b[2*WIDTH-1:WIDTH], slot[part][6], slot[part][7]);
      level3 = compress(level2a[WIDTH-1:0], level2a[2*WIDTH-1:WIDTH], level2b[WIDTH-1:0]);
      level4 = compress(level3[WIDTH-1:0], level3[2*WIDTH-1:WIDTH], level2b[2*WIDTH-1:WIDTH]);
      reduced_sum[part] = level4[WIDTH-1:0];
      reduced_carry[part] = level4[2*WIDTH-1:WIDTH];
    end
  end

  logic [WIDTH-1:0] stage3_sum [2];
  logic [WIDTH-1:0] stage3_carry [2];

  always_ff @(posedge clk) begin
    stage3_sum <= reduced_sum;
    stage3_carry <= reduced_carry;
  end

  // Stage 3: carry-propagate add
  logic signed [WIDTH-1:0] total [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      total[part] <= stage3_sum[part] + stage3_carry[part];
    end
  end

  // Stage 4: floor, saturate
  logic signed [WIDTH-1:0] scaled [2];
  logic signed [15:0]      clamped [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      scaled[part] = total[part] >>> SHIFT;
      if (scaled[part] > LIMIT) begin
        clamped[part] = 16'sd32767;
      end else if (scaled[part] < -LIMIT) begin
        clamped[part] = -16'sd32767;
      end else begin
        clamped[part] = scaled[part][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_re <= clamped[0];
    result_im <= clamped[1];
  end

endmodule
