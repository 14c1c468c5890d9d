// Byte order <-> lane order of one 256-bit beat, by element width
module vpu_lsu_permute
  import vpu_pkg::*;
#(
  // 8 for data; 1 for byte enables, which follow their bytes
  parameter int UNIT_BITS = 8,
  // 1: byte order to lane order; 0: lane order to byte order
  parameter bit TO_LANE = 1'b1
) (
  input  logic [1:0]              eew,
  input  logic [32*UNIT_BITS-1:0] beat_in,
  output logic [32*UNIT_BITS-1:0] beat_out
);

  localparam int N = 32 * UNIT_BITS;

  logic [N-1:0] as_e8;
  logic [N-1:0] as_e16;
  logic [N-1:0] as_e32;
  logic [N-1:0] as_mask;

  // Lane L, lane-local unit q of an element width of s bytes is unit 4q+L of the beat.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar b = 0; b < 8; b++) begin : g_byte
      localparam int Q8 = b;
      localparam int Q16 = b / 2;
      localparam int R16 = b % 2;
      localparam int Q32 = b / 4;
      localparam int R32 = b % 4;
      localparam int LANE_POS = 8 * lane + b;
      localparam int POS8 = 4 * Q8 + lane;
      localparam int POS16 = 2 * (4 * Q16 + lane) + R16;
      localparam int POS32 = 4 * (4 * Q32 + lane) + R32;
      if (TO_LANE) begin : g_to_lane
        assign as_e8[LANE_POS*UNIT_BITS +: UNIT_BITS] = beat_in[POS8*UNIT_BITS +: UNIT_BITS];
        assign as_e16[LANE_POS*UNIT_BITS +: UNIT_BITS] = beat_in[POS16*UNIT_BITS +: UNIT_BITS];
        assign as_e32[LANE_POS*UNIT_BITS +: UNIT_BITS] = beat_in[POS32*UNIT_BITS +: UNIT_BITS];
      end else begin : g_to_byte
        assign as_e8[POS8*UNIT_BITS +: UNIT_BITS] = beat_in[LANE_POS*UNIT_BITS +: UNIT_BITS];
        assign as_e16[POS16*UNIT_BITS +: UNIT_BITS] = beat_in[LANE_POS*UNIT_BITS +: UNIT_BITS];
        assign as_e32[POS32*UNIT_BITS +: UNIT_BITS] = beat_in[LANE_POS*UNIT_BITS +: UNIT_BITS];
      end
    end
  end

  // mask layout: bit 4q+L of the beat is bit q of lane L
  if (UNIT_BITS == 8) begin : g_mask
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar q = 0; q < 64; q++) begin : g_bit
        if (TO_LANE) begin : g_to_lane
          assign as_mask[64*lane + q] = beat_in[4*q + lane];
        end else begin : g_to_byte
          assign as_mask[4*q + lane] = beat_in[64*lane + q];
        end
      end
    end
  end else begin : g_no_mask
    assign as_mask = beat_in;
  end

  always_comb begin
    case (eew)
      EEW_8: beat_out = as_e8;
      EEW_16: beat_out = as_e16;
      EEW_32: beat_out = as_e32;
      default: beat_out = as_mask;
    endcase
  end

endmodule
