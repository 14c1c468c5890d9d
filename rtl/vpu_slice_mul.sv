// Integer multiplier of one slice: 4x8, 2x16 or 1x32-bit products with their high
// parts, signed and unsigned forms, multiply-adds and the widening forms
//
// The first stage forms eight 17x9 products of a halfword by a byte and four 9x9
// products of bytes, each operand piece extended by its own sign bit where it is the
// top of a signed element. The second compresses the pieces and the addend of each element at
// the element's double width to a carry-save pair, the third resolves the pair with its
// carries cut at element boundaries, and the fourth picks the low half, the high half
// or the whole.
module vpu_slice_mul (
  input  logic clk,
  input  logic widening,
  input  logic accumulate,
  input  logic negate,
  input  logic high,
  input  logic signed_a,
  input  logic signed_b,
  input  logic [1:0] sew,
  input  logic [31:0] opa,
  input  logic [31:0] opb,
  input  logic [31:0] opc,
  output logic [31:0] result
);

  // byte products
  logic signed [8:0] byte_a [4];
  logic signed [8:0] byte_b [4];
  logic signed [17:0] byte_product [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      byte_a[k] = {signed_a && opa[8 * k + 7], opa[8 * k +: 8]};
      byte_b[k] = {signed_b && opb[8 * k + 7], opb[8 * k +: 8]};
      byte_product[k] = byte_a[k] * byte_b[k];
    end
  end

  // halfword by byte products
  // Piece n of factor b is byte n, extended by its sign only where it tops a signed
  // element; piece m of factor a is halfword m, extended the same way.
  logic signed [16:0] half_a [2];
  logic signed [8:0] piece_b [4];
  logic signed [25:0] piece_product [8];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      half_a[m] = {signed_a && opa[16 * m + 15] && (m == 1 || sew == 2'd1), opa[16 * m +: 16]};
    end
    for (int n = 0; n < 4; n++) begin
      piece_b[n] = {signed_b && opb[8 * n + 7] && (n == 3 || (n == 1 && sew == 2'd1)), opb[8 * n +: 8]};
    end
    for (int m = 0; m < 2; m++) begin
      for (int n = 0; n < 4; n++) begin
        piece_product[4 * m + n] = half_a[m] * piece_b[n];
      end
    end
  end

  // addend slots
  // A narrow addend goes into the low half of each double-width slot. For the negated
  // forms the slot takes its complement and the result is complemented back.
  logic [63:0] addend;

  always_comb begin
    addend = 64'd0;
    if (accumulate) begin
      if (widening) begin
        addend[31:0] = opc;
      end else begin
        case (sew)
          2'd0: begin
            for (int k = 0; k < 4; k++) begin
              addend[16 * k +: 8] = negate ? ~opc[8 * k +: 8] : opc[8 * k +: 8];
            end
          end
          2'd1: begin
            for (int k = 0; k < 2; k++) begin
              addend[32 * k +: 16] = negate ? ~opc[16 * k +: 16] : opc[16 * k +: 16];
            end
          end
          default: addend[31:0] = negate ? ~opc : opc;
        endcase
      end
    end
  end

  // stage 2 registers
  logic [15:0] s2_byte_product [4];
  logic [25:0] s2_piece_product [8];
  logic [63:0] s2_addend;
  logic [1:0] s2_sew;
  logic s2_widening;
  logic s2_negate;
  logic s2_high;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s2_byte_product[k] <= byte_product[k][15:0];
    end
    for (int k = 0; k < 8; k++) begin
      s2_piece_product[k] <= piece_product[k];
    end
    s2_addend <= addend;
    s2_sew <= sew;
    s2_widening <= widening;
    s2_negate <= negate;
    s2_high <= high;
  end

  // terms of each element sum
  // Piece 4m+n is halfword m of a times byte n of b, worth 2^(16m+8n). 8-bit elements
  // have one product term beside the addend, 16-bit elements two and 32-bit elements
  // eight. Carries never cross an element boundary, so each sum stays exact modulo the
  // double element width.
  function automatic logic [63:0] piece_term(input logic [25:0] piece, input int shift);
    logic [63:0] extended;
    extended = {{38{piece[25]}}, piece};
    return extended << shift;
  endfunction

  logic [63:0] placed [8];
  logic [63:0] boundary;
  logic [63:0] term [9];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int n = 0; n < 4; n++) begin
        placed[4 * m + n] = piece_term(s2_piece_product[4 * m + n], 16 * m + 8 * n);
      end
    end
  end

  always_comb begin
    boundary = 64'd0;
    for (int k = 0; k < 9; k++) begin
      term[k] = 64'd0;
    end
    case (s2_sew)
      2'd0: begin
        boundary[16] = 1'b1;
        boundary[32] = 1'b1;
        boundary[48] = 1'b1;
        term[0] = {s2_byte_product[3], s2_byte_product[2], s2_byte_product[1], s2_byte_product[0]};
      end
      2'd1: begin
        boundary[32] = 1'b1;
        term[0] = {placed[6][63:32], placed[0][31:0]};
        term[1] = {placed[7][63:32], placed[1][31:0]};
      end
      default: begin
        for (int k = 0; k < 8; k++) begin
          term[k] = placed[k];
        end
      end
    endcase
    term[8] = s2_addend;
  end

  // nine terms to a carry-save pair
  function automatic logic [127:0] compress(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z,
                                            input logic [63:0] cut);
    logic [63:0] carry;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry & ~cut, x ^ y ^ z};
  endfunction

  logic [127:0] level1 [3];
  logic [127:0] level2 [2];
  logic [127:0] level3;
  logic [127:0] level4;

  assign level1[0] = compress(term[0], term[1], term[2], boundary);
  assign level1[1] = compress(term[3], term[4], term[5], boundary);
  assign level1[2] = compress(term[6], term[7], term[8], boundary);
  assign level2[0] = compress(level1[0][63:0], level1[0][127:64], level1[1][63:0], boundary);
  assign level2[1] = compress(level1[1][127:64], level1[2][63:0], level1[2][127:64], boundary);
  assign level3 = compress(level2[0][63:0], level2[0][127:64], level2[1][63:0], boundary);
  assign level4 = compress(level3[63:0], level3[127:64], level2[1][127:64], boundary);

  // stage 3 registers
  logic [63:0] s3_sum;
  logic [63:0] s3_carry;
  logic [63:0] s3_boundary;
  logic [1:0] s3_sew;
  logic s3_widening;
  logic s3_negate;
  logic s3_high;

  always_ff @(posedge clk) begin
    s3_sum <= level4[63:0];
    s3_carry <= level4[127:64];
    s3_boundary <= boundary;
    s3_sew <= s2_sew;
    s3_widening <= s2_widening;
    s3_negate <= s2_negate;
    s3_high <= s2_high;
  end

  // carry-propagate add, cut at element boundaries
  // A spare bit between 16-bit segments passes the carry on (1 + 0) or stops it (0 + 0).
  logic [66:0] spread_sum;
  logic [66:0] spread_carry;
  logic [66:0] spread_total;
  logic [63:0] total;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      spread_sum[17 * q +: 16] = s3_sum[16 * q +: 16];
      spread_carry[17 * q +: 16] = s3_carry[16 * q +: 16];
    end
    for (int q = 0; q < 3; q++) begin
      spread_sum[17 * q + 16] = !s3_boundary[16 * q + 16];
      spread_carry[17 * q + 16] = 1'b0;
    end
  end

  assign spread_total = spread_sum + spread_carry;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      total[16 * q +: 16] = spread_total[17 * q +: 16];
    end
  end

  // stage 4 registers
  logic [63:0] s4_sums;
  logic [1:0] s4_sew;
  logic s4_widening;
  logic s4_high;
  logic s4_negate;

  always_ff @(posedge clk) begin
    s4_sums <= total;
    s4_sew <= s3_sew;
    s4_widening <= s3_widening;
    s4_high <= s3_high;
    s4_negate <= s3_negate;
  end

  // pick the wanted half of each element
  logic [31:0] low_half;
  logic [31:0] high_half;

  always_comb begin
    case (s4_sew)
      2'd0: begin
        for (int k = 0; k < 4; k++) begin
          low_half[8 * k +: 8] = s4_sums[16 * k +: 8];
          high_half[8 * k +: 8] = s4_sums[16 * k + 8 +: 8];
        end
      end
      2'd1: begin
        for (int k = 0; k < 2; k++) begin
          low_half[16 * k +: 16] = s4_sums[32 * k +: 16];
          high_half[16 * k +: 16] = s4_sums[32 * k + 16 +: 16];
        end
      end
      default: begin
        low_half = s4_sums[31:0];
        high_half = s4_sums[63:32];
      end
    endcase
  end

  always_comb begin
    if (s4_widening) begin
      result = s4_sums[31:0];
    end else if (s4_high) begin
      result = high_half;
    end else if (s4_negate) begin
      result = ~low_half;
    end else begin
      result = low_half;
    end
  end

endmodule
