// Issue stage of the arithmetic engine. It takes the queued micro-operations in order and issues
// one step per cycle once every operand word of the step is in its queue: SLICES chunks to the
// slices, or a word step to the lane's own mask and scalar logic. It also works out which
// elements of the step are active and passes that with the step towards write-back. A step
// right after a merge-out issues only once the merge-out has exported every word it writes.
module vpu_lane_issue
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              push,
  input  issue_t                            descriptor,
  output logic                              ready,

  input  logic [SLOTS-1:0][5:0]             counts,
  input  logic [TAG_BITS-1:0]               head,
  input  logic [TAG_BITS-1:0]               occupancy,

  input  logic [STREAMS-1:0][63:0]          vs1_word,
  input  logic [STREAMS-1:0]                vs1_empty,
  output logic [STREAMS-1:0]                vs1_pop,
  input  logic [STREAMS-1:0][63:0]          vs2_word,
  input  logic [STREAMS-1:0]                vs2_empty,
  output logic [STREAMS-1:0]                vs2_pop,
  input  logic [STREAMS-1:0][63:0]          vd_word,
  input  logic [STREAMS-1:0]                vd_empty,
  output logic [STREAMS-1:0]                vd_pop,
  input  logic [63:0]                       mask_word,
  input  logic                              mask_valid,
  output logic                              mask_pop,

  output logic                              slice_valid,
  output logic [5:0]                        slice_funct6,
  output logic [2:0]                        slice_funct3,
  output logic [4:0]                        slice_vs1_field,
  output logic [1:0]                        slice_sew,
  output logic [2:0]                        slice_frm,
  output logic [SLICES-1:0][31:0]           slice_a,
  output logic [SLICES-1:0][31:0]           slice_b,
  output logic [SLICES-1:0][31:0]           slice_c,
  output logic [SLICES-1:0][3:0]            slice_mask,
  output logic [SLICES-1:0][3:0]            slice_active,
  output step_t                             slice_step,

  output logic                              local_valid,
  output local_t                            local_op,
  output logic [STREAMS-1:0][63:0]          local_vs1,
  output logic [STREAMS-1:0][63:0]          local_vs2,

  output logic [2:0]                        fma_issued
);

  localparam int PTR_BITS = $clog2(JOB_DEPTH);
  localparam int PARTS = 4 / SLICES;
  localparam int CHUNK_ELEMENTS = SLICES * 4;
  localparam int SEL_BITS = (STREAMS > 1) ? $clog2(STREAMS) : 1;

  // descriptor queue
  issue_t queue [JOB_DEPTH];
  logic [PTR_BITS:0] queue_write;
  logic [PTR_BITS:0] queue_read;
  logic queue_pop;

  assign ready = ((queue_write - queue_read) != (PTR_BITS + 1)'(JOB_DEPTH));

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write[PTR_BITS-1:0]] <= descriptor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // current micro-operation and step
  issue_t current;
  logic current_valid;
  logic [STEP_BITS-1:0] step;
  logic signed [13:0] high_left;
  logic signed [13:0] low_left;
  logic [11:0] bit_position;
  logic [SEL_BITS-1:0] vs1_select;
  logic [SEL_BITS-1:0] vs2_select;
  logic vs1_part;
  logic vs2_part;
  logic fire;
  logic last_step;
  logic is_local;
  logic [7:0] step_elements;

  assign is_local = (current.local_kind != LOCAL_SLICE);
  assign queue_pop = (queue_write != queue_read) && (!current_valid || (fire && last_step));

  always_comb begin
    if (current.local_kind == LOCAL_LOGIC || current.local_kind == LOCAL_POPCOUNT || current.local_kind == LOCAL_FIRST) begin
      step_elements = 8'(64 * STREAMS);
    end else begin
      step_elements = 8'(CHUNK_ELEMENTS) >> current.wide_eew;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (queue_pop) begin
      current_valid <= 1'b1;
    end else if (fire && last_step) begin
      current_valid <= 1'b0;
    end
  end

  // the last step is known a cycle ahead
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      last_step <= (queue[queue_read[PTR_BITS-1:0]].local_kind == LOCAL_EMPTY) || (queue[queue_read[PTR_BITS-1:0]].steps == STEP_BITS'(1));
    end else if (fire) begin
      last_step <= (step + STEP_BITS'(2) == current.steps);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current <= queue[queue_read[PTR_BITS-1:0]];
      step <= '0;
      high_left <= $signed({2'b00, queue[queue_read[PTR_BITS-1:0]].high});
      low_left <= $signed({2'b00, queue[queue_read[PTR_BITS-1:0]].low});
      bit_position <= '0;
      vs1_select <= '0;
      vs2_select <= '0;
      vs1_part <= 1'b0;
      vs2_part <= 1'b0;
    end else if (fire) begin
      step <= step + 1'b1;
      high_left <= high_left - $signed({6'd0, step_elements});
      low_left <= low_left - $signed({6'd0, step_elements});
      bit_position <= bit_position + {4'd0, step_elements};
      if (current.vs1_narrow) begin
        vs1_part <= (PARTS > 1) ? !vs1_part : 1'b0;
        if (PARTS == 1 || vs1_part) begin
          vs1_select <= SEL_BITS'((32'(vs1_select) + 1) % STREAMS);
        end
      end
      if (current.vs2_narrow) begin
        vs2_part <= (PARTS > 1) ? !vs2_part : 1'b0;
        if (PARTS == 1 || vs2_part) begin
          vs2_select <= SEL_BITS'((32'(vs2_select) + 1) % STREAMS);
        end
      end
    end
  end

  // operand readiness
  logic vs1_ready;
  logic vs2_ready;
  logic vd_ready;
  logic operands_ready;
  logic [SLICE_LATENCY-1:0] slice_history;
  logic slice_busy;

  // stream of the next narrow word
  logic [63:0] vs1_narrow_word;
  logic [63:0] vs2_narrow_word;
  logic vs1_narrow_empty;
  logic vs2_narrow_empty;

  if (STREAMS > 1) begin : g_narrow_select
    assign vs1_narrow_word = vs1_word[vs1_select];
    assign vs2_narrow_word = vs2_word[vs2_select];
    assign vs1_narrow_empty = vs1_empty[vs1_select];
    assign vs2_narrow_empty = vs2_empty[vs2_select];
  end else begin : g_narrow_single
    assign vs1_narrow_word = vs1_word[0];
    assign vs2_narrow_word = vs2_word[0];
    assign vs1_narrow_empty = vs1_empty[0];
    assign vs2_narrow_empty = vs2_empty[0];
  end

  assign vs1_ready = !current.use_vs1 || (current.vs1_narrow ? !vs1_narrow_empty : !(|vs1_empty));
  assign vs2_ready = !current.use_vs2 || (current.vs2_narrow ? !vs2_narrow_empty : !(|vs2_empty));
  assign vd_ready = !current.use_vd || !(|vd_empty);
  assign operands_ready = vs1_ready && vs2_ready && vd_ready && (!current.use_mask || mask_valid);

  // A step after a merge-out waits for the words it writes to be exported. The merge-out
  // is the micro-operation just ahead; its count is taken a cycle late, which only holds
  // the step longer, and not at all in the first cycle of a micro-operation.
  logic [5:0] export_limit;
  logic [5:0] export_limit_next;
  logic export_fresh;
  logic [4:0] write_word;
  logic export_clear;

  vpu_lane_chain_check u_export_chain (
    .chained   (current.after_export),
    .producer  (current.tag - TAG_BITS'(1)),
    .head      (head),
    .occupancy (occupancy),
    .counts    (counts),
    .limit     (export_limit_next)
  );

  always_ff @(posedge clk) begin
    export_limit <= export_limit_next;
    export_fresh <= !queue_pop;
  end

  always_comb begin
    case (current.dest)
      DEST_WIDE: write_word = current.dest_first + 5'(32'(step) * STREAMS + STREAMS - 1);
      DEST_NARROW: write_word = current.dest_first + 5'((32'(step) * STREAMS) / 2);
      default: write_word = current.mask_word + bit_position[10:6];
    endcase
  end

  assign export_clear = !current.after_export || (export_fresh && ({1'b0, write_word} < export_limit));

  // a local step waits until every slice step ahead of it has reached write-back
  assign slice_busy = |slice_history;
  assign fire = current_valid && operands_ready && (!is_local || !slice_busy) && export_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_history <= '0;
    end else begin
      slice_history <= {slice_history[SLICE_LATENCY-2:0], fire && !is_local};
    end
  end

  // queue pops
  logic narrow_word_done_vs1;
  logic narrow_word_done_vs2;
  logic mask_word_done;

  assign narrow_word_done_vs1 = (PARTS == 1) || vs1_part || last_step;
  assign narrow_word_done_vs2 = (PARTS == 1) || vs2_part || last_step;
  assign mask_word_done = last_step || (6'(bit_position[5:0] + 6'(step_elements)) == 6'd0);

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      vs1_pop[i] = fire && current.use_vs1 && (current.vs1_narrow ? (narrow_word_done_vs1 && (vs1_select == SEL_BITS'(i))) : 1'b1);
      vs2_pop[i] = fire && current.use_vs2 && (current.vs2_narrow ? (narrow_word_done_vs2 && (vs2_select == SEL_BITS'(i))) : 1'b1);
      vd_pop[i] = fire && current.use_vd;
    end
  end

  assign mask_pop = fire && current.use_mask && mask_word_done;

  // active elements of the step
  logic [CHUNK_ELEMENTS-1:0] element_active;
  logic [CHUNK_ELEMENTS-1:0] element_mask;
  logic [SLICES-1:0][3:0] chunk_active;
  logic [SLICES-1:0][3:0] chunk_mask;

  always_comb begin
    logic [63:0] shifted;
    shifted = mask_word >> bit_position[5:0];
    for (int k = 0; k < CHUNK_ELEMENTS; k++) begin
      // an unmasked merge (vmv.v.*, vfmv.v.f) takes opa everywhere
      element_mask[k] = shifted[k] || !current.use_mask;
      element_active[k] = (k < 32'(step_elements)) && ($signed(14'(k)) < high_left) && ($signed(14'(k)) >= low_left);
      if (current.mask_active) begin
        element_active[k] = element_active[k] && shifted[k];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < SLICES; c++) begin
      for (int e = 0; e < 4; e++) begin
        chunk_active[c][e] = 1'b0;
        chunk_mask[c][e] = 1'b0;
        case (current.wide_eew)
          2'd0: begin
            chunk_active[c][e] = element_active[c * 4 + e];
            chunk_mask[c][e] = element_mask[c * 4 + e];
          end
          2'd1: begin
            if (e < 2) begin
              chunk_active[c][e] = element_active[c * 2 + e];
              chunk_mask[c][e] = element_mask[c * 2 + e];
            end
          end
          default: begin
            if (e == 0) begin
              chunk_active[c][e] = element_active[c];
              chunk_mask[c][e] = element_mask[c];
            end
          end
        endcase
      end
    end
  end

  // operand chunks
  logic [31:0] scalar_replicated;
  logic [SLICES-1:0][31:0] chunk_a;
  logic [SLICES-1:0][31:0] chunk_b;
  logic [SLICES-1:0][31:0] chunk_c;

  always_comb begin
    case (current.sew)
      2'd0: scalar_replicated = {4{current.scalar[7:0]}};
      2'd1: scalar_replicated = {2{current.scalar[15:0]}};
      default: scalar_replicated = current.scalar;
    endcase
  end

  always_comb begin
    logic [63:0] narrow_vs1;
    logic [63:0] narrow_vs2;
    narrow_vs1 = vs1_narrow_word >> (vs1_part ? SLICES * 16 : 0);
    narrow_vs2 = vs2_narrow_word >> (vs2_part ? SLICES * 16 : 0);
    for (int c = 0; c < SLICES; c++) begin
      if (current.scalar_operand) begin
        chunk_a[c] = scalar_replicated;
      end else if (current.vs1_narrow) begin
        chunk_a[c] = {16'd0, narrow_vs1[c * 16 +: 16]};
      end else begin
        chunk_a[c] = vs1_word[c / 2][(c % 2) * 32 +: 32];
      end
      if (current.vs2_narrow) begin
        chunk_b[c] = {16'd0, narrow_vs2[c * 16 +: 16]};
      end else begin
        chunk_b[c] = vs2_word[c / 2][(c % 2) * 32 +: 32];
      end
      chunk_c[c] = vd_word[c / 2][(c % 2) * 32 +: 32];
    end
  end

  // step description for write-back
  step_t step_next;
  logic [11:0] next_position;

  assign next_position = bit_position + {4'd0, step_elements};

  always_comb begin
    step_next.tag = current.tag;
    step_next.last = last_step;
    step_next.dest = current.dest;
    step_next.vd = current.vd;
    if (current.dest == DEST_NARROW) begin
      step_next.word = current.dest_first + 5'((32'(step) * STREAMS) / 2);
    end else begin
      step_next.word = current.dest_first + 5'(32'(step) * STREAMS);
    end
    step_next.part = (PARTS > 1) ? step[0] : 1'b0;
    if (current.dest == DEST_MASK) begin
      step_next.flush = last_step || (next_position[5:0] == 6'd0);
    end else begin
      step_next.flush = last_step || (PARTS == 1) || step[0];
    end
    step_next.wide_eew = current.wide_eew;
    step_next.mask_offset = bit_position[5:0];
    step_next.mask_word = current.mask_word + bit_position[10:6];
    step_next.active = element_active;
  end

  // slice inputs
  logic [2:0] fma_count;

  always_comb begin
    fma_count = '0;
    for (int c = 0; c < SLICES; c++) begin
      fma_count = fma_count + {2'b00, element_active[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      local_valid <= 1'b0;
      fma_issued <= '0;
    end else begin
      slice_valid <= fire && !is_local;
      local_valid <= fire && is_local;
      fma_issued <= (fire && !is_local && current.fma) ? fma_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !is_local) begin
      slice_funct6 <= current.funct6;
      slice_funct3 <= current.funct3;
      slice_vs1_field <= current.vs1_field;
      slice_sew <= current.sew;
      slice_frm <= current.frm;
      slice_a <= chunk_a;
      slice_b <= chunk_b;
      slice_c <= chunk_c;
      slice_mask <= chunk_mask;
      slice_active <= chunk_active;
      slice_step <= step_next;
    end
  end

  // local steps
  function automatic logic [7:0] clamp_window(input logic signed [13:0] value);
    if (value <= 14'sd0) begin
      return 8'd0;
    end else if (value >= 14'sd128) begin
      return 8'd128;
    end else begin
      return value[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (fire && is_local) begin
      local_op.tag <= current.tag;
      local_op.kind <= current.local_kind;
      local_op.last <= last_step;
      local_op.vd <= current.vd;
      local_op.word <= 5'(32'(step) * STREAMS);
      local_op.step <= step;
      local_op.funct6 <= current.funct6;
      local_op.sew <= current.sew;
      local_op.mask_active <= current.mask_active;
      local_op.high <= clamp_window(high_left);
      local_op.low <= clamp_window(low_left);
      local_op.scalar <= current.scalar;
      local_vs1 <= vs1_word;
      local_vs2 <= vs2_word;
    end
  end

endmodule
