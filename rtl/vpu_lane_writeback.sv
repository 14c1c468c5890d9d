// Write-back of the arithmetic engine. Step descriptions ride beside the slices for
// SLICE_LATENCY cycles; the results of each step become bank writes with bit masks for the
// inactive elements, compare bits are gathered into mask words, and the lane's local results
// join in between slice steps. Each write also advances the chaining count of its micro-operation.
module vpu_lane_writeback
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  step_t                             issue_step,
  input  logic                              slice_valid,
  input  logic [SLICES-1:0][31:0]           slice_result,
  input  logic [SLICES-1:0][3:0]            slice_compare,
  input  logic [SLICES-1:0][4:0]            slice_flags,

  input  logic                              local_valid,
  input  logic [TAG_BITS-1:0]               local_tag,
  input  logic                              local_last,
  input  logic [4:0]                        local_vd,
  input  logic [4:0]                        local_word,
  input  logic [STREAMS-1:0]                local_write,
  input  logic [STREAMS-1:0][63:0]          local_data,
  input  logic [STREAMS-1:0][63:0]          local_mask,

  output logic [STREAMS-1:0]                write_valid,
  output logic [STREAMS-1:0][2:0]           write_bank,
  output logic [STREAMS-1:0][6:0]           write_address,
  output logic [STREAMS-1:0][63:0]          write_data,
  output logic [STREAMS-1:0][63:0]          write_mask,

  output logic                              count_valid,
  output logic [TAG_BITS-1:0]               count_tag,
  output logic [5:0]                        count,
  output logic                              done,
  output logic [TAG_BITS-1:0]               done_tag,
  output logic [4:0]                        flags
);

  localparam int BITS = 64 * STREAMS;
  localparam int CHUNK_ELEMENTS = SLICES * 4;

  // step descriptions beside the slices
  step_t delay [SLICE_LATENCY];

  always_ff @(posedge clk) begin
    delay[0] <= issue_step;
    for (int d = 1; d < SLICE_LATENCY; d++) begin
      delay[d] <= delay[d - 1];
    end
  end

  step_t step;

  assign step = delay[SLICE_LATENCY - 1];

  // result words and element masks
  logic [BITS-1:0] wide_data;
  logic [BITS-1:0] wide_mask;
  logic [SLICES*16-1:0] narrow_half;
  logic [SLICES*16-1:0] narrow_half_mask;
  logic [63:0] narrow_data;
  logic [63:0] narrow_mask;
  logic [63:0] narrow_place;
  logic [CHUNK_ELEMENTS-1:0] compare_bits;

  always_comb begin
    for (int c = 0; c < SLICES; c++) begin
      wide_data[c * 32 +: 32] = slice_result[c];
    end
    for (int b = 0; b < BITS; b++) begin
      case (step.wide_eew)
        2'd0: wide_mask[b] = step.active[b / 8];
        2'd1: wide_mask[b] = step.active[b / 16];
        default: wide_mask[b] = step.active[b / 32];
      endcase
    end
    // The half is placed by shifting the whole word. A part-select on the left at a moving
    // offset reaches the netlist as a select below bit 0, which the simulator reads wrongly.
    for (int c = 0; c < SLICES; c++) begin
      narrow_half[c * 16 +: 16] = slice_result[c][15:0];
      narrow_half_mask[c * 16 +: 16] = {16{step.active[c]}};
    end
    narrow_data = 64'(narrow_half) << (step.part ? SLICES * 16 : 0);
    narrow_mask = 64'(narrow_half_mask) << (step.part ? SLICES * 16 : 0);
    narrow_place = 64'({SLICES * 16{1'b1}}) << (step.part ? SLICES * 16 : 0);
    compare_bits = '0;
    for (int c = 0; c < SLICES; c++) begin
      for (int e = 0; e < 4; e++) begin
        case (step.wide_eew)
          2'd0: compare_bits[c * 4 + e] = slice_compare[c][e];
          2'd1: begin
            if (e < 2) begin
              compare_bits[c * 2 + e] = slice_compare[c][e];
            end
          end
          default: begin
            if (e == 0) begin
              compare_bits[c] = slice_compare[c][e];
            end
          end
        endcase
      end
    end
  end

  // mask word and narrow word assembly
  logic [63:0] gather_data;
  logic [63:0] gather_mask;
  logic [63:0] merged_data;
  logic [63:0] merged_mask;

  always_comb begin
    logic [63:0] place;
    logic [63:0] bits;
    logic [63:0] keep;
    place = (64'(1) << (CHUNK_ELEMENTS >> step.wide_eew)) - 64'(1);
    place = place << step.mask_offset;
    bits = 64'(compare_bits) << step.mask_offset;
    keep = 64'(step.active) << step.mask_offset;
    merged_data = gather_data;
    merged_mask = gather_mask;
    if (step.dest == DEST_MASK) begin
      merged_data = (gather_data & ~place) | (bits & place);
      merged_mask = gather_mask | (keep & place);
    end else begin
      // the new half replaces the gathered bits, which have no reset
      merged_data = (gather_data & ~narrow_place) | narrow_data;
      merged_mask = gather_mask | narrow_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_mask <= '0;
    end else if (slice_valid && (step.dest == DEST_MASK || step.dest == DEST_NARROW)) begin
      gather_mask <= step.flush ? 64'd0 : merged_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid && (step.dest == DEST_MASK || step.dest == DEST_NARROW)) begin
      gather_data <= step.flush ? 64'd0 : merged_data;
    end
  end

  // write slots
  logic [STREAMS-1:0] next_valid;
  logic [STREAMS-1:0][4:0] next_word;
  logic [4:0] next_vd;
  logic [STREAMS-1:0][63:0] next_data;
  logic [STREAMS-1:0][63:0] next_mask;
  logic next_count_valid;
  logic [5:0] next_count;
  logic next_done;
  logic [TAG_BITS-1:0] next_tag;

  always_comb begin
    next_valid = '0;
    next_vd = step.vd;
    next_data = wide_data;
    next_mask = wide_mask;
    next_count_valid = 1'b0;
    next_count = '0;
    next_done = 1'b0;
    next_tag = step.tag;
    for (int i = 0; i < STREAMS; i++) begin
      next_word[i] = step.word + 5'(i);
    end
    if (slice_valid) begin
      next_done = step.last;
      case (step.dest)
        DEST_WIDE: begin
          next_valid = '1;
          next_count_valid = 1'b1;
          next_count = {1'b0, step.word} + 6'(STREAMS);
        end
        DEST_NARROW: begin
          next_valid[0] = step.flush;
          next_data[0] = merged_data;
          next_mask[0] = merged_mask;
          next_count_valid = step.flush;
          next_count = {1'b0, step.word} + 6'd1;
        end
        DEST_MASK: begin
          next_valid[0] = step.flush;
          next_word[0] = step.mask_word;
          next_data[0] = merged_data;
          next_mask[0] = merged_mask;
        end
        default: begin
        end
      endcase
    end else if (local_valid) begin
      next_done = local_last;
      next_tag = local_tag;
      next_vd = local_vd;
      next_valid = local_write;
      next_data = local_data;
      next_mask = local_mask;
      for (int i = 0; i < STREAMS; i++) begin
        next_word[i] = local_word + 5'(i);
      end
      next_count_valid = |local_write;
      next_count = {1'b0, local_word} + 6'(STREAMS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      count_valid <= 1'b0;
      done <= 1'b0;
      flags <= '0;
    end else begin
      write_valid <= next_valid;
      count_valid <= next_count_valid;
      done <= next_done;
      flags <= '0;
      if (slice_valid) begin
        flags <= flags_or(slice_flags);
      end
    end
  end

  function automatic logic [4:0] flags_or(input logic [SLICES-1:0][4:0] value);
    logic [4:0] total;
    total = '0;
    for (int c = 0; c < SLICES; c++) begin
      total = total | value[c];
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      write_bank[i] <= bank_of(next_vd, next_word[i]);
      write_address[i] <= bank_addr_of(next_vd, next_word[i]);
    end
    write_data <= next_data;
    write_mask <= next_mask;
    count_tag <= next_tag;
    count <= next_count;
    done_tag <= next_tag;
  end

endmodule
