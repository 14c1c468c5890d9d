// Lane-local steps: word-wise mask logic, vcpop.m, vfirst.m and the scalar moves.
// The first stage forms the active bits and the per-16-bit counts; the second writes words or
// gathers the lane's scalar result, which leaves with the micro-operation's last step.
module vpu_lane_local
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  local_t                            op,
  input  logic [STREAMS-1:0][63:0]          vs1,
  input  logic [STREAMS-1:0][63:0]          vs2,

  output logic                              out_valid,
  output logic [TAG_BITS-1:0]               out_tag,
  output logic                              out_last,
  output logic [4:0]                        out_vd,
  output logic [4:0]                        out_word,
  output logic [STREAMS-1:0]                out_write,
  output logic [STREAMS-1:0][63:0]          out_data,
  output logic [STREAMS-1:0][63:0]          out_mask,
  output logic                              scalar_valid,
  output logic [31:0]                       scalar_data
);

  localparam int BITS = 64 * STREAMS;
  localparam int WORD_GROUPS = BITS / 16;

  // stage 1: active bits, logic results and group counts
  logic [BITS-1:0] active;
  logic [BITS-1:0] operand_a;
  logic [BITS-1:0] operand_b;
  logic [BITS-1:0] selected;
  logic [BITS-1:0] logic_result;

  always_comb begin
    for (int k = 0; k < BITS; k++) begin
      active[k] = (9'(k) < {1'b0, op.high}) && (9'(k) >= {1'b0, op.low});
    end
    operand_a = vs1;
    operand_b = vs2;
    selected = operand_b & active & (op.mask_active ? operand_a : {BITS{1'b1}});
    case (op.funct6[2:0])
      3'b000: logic_result = operand_b & ~operand_a;
      3'b001: logic_result = operand_b & operand_a;
      3'b010: logic_result = operand_b | operand_a;
      3'b011: logic_result = operand_b ^ operand_a;
      3'b100: logic_result = operand_b | ~operand_a;
      3'b101: logic_result = ~(operand_b & operand_a);
      3'b110: logic_result = ~(operand_b | operand_a);
      default: logic_result = ~(operand_b ^ operand_a);
    endcase
  end

  logic stage_valid;
  local_t stage_op;
  logic [BITS-1:0] stage_data;
  logic [BITS-1:0] stage_mask;
  logic [WORD_GROUPS-1:0][4:0] stage_count;
  logic [WORD_GROUPS-1:0] stage_any;
  logic [WORD_GROUPS-1:0][3:0] stage_first;
  logic [31:0] stage_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_op <= op;
      stage_data <= logic_result;
      stage_mask <= active;
      if (op.kind == LOCAL_MOVE_IN) begin
        case (op.sew)
          2'd0: begin
            stage_data <= BITS'({8{op.scalar[7:0]}});
            stage_mask <= BITS'({56'd0, {8{active[0]}}});
          end
          2'd1: begin
            stage_data <= BITS'({4{op.scalar[15:0]}});
            stage_mask <= BITS'({48'd0, {16{active[0]}}});
          end
          default: begin
            stage_data <= BITS'({2{op.scalar}});
            stage_mask <= BITS'({32'd0, {32{active[0]}}});
          end
        endcase
      end
      case (op.sew)
        2'd0: stage_element <= {{24{operand_b[7]}}, operand_b[7:0]};
        2'd1: stage_element <= {{16{operand_b[15]}}, operand_b[15:0]};
        default: stage_element <= operand_b[31:0];
      endcase
      for (int g = 0; g < WORD_GROUPS; g++) begin
        logic [4:0] total;
        logic [3:0] first;
        total = '0;
        first = '0;
        for (int k = 15; k >= 0; k--) begin
          total = total + {4'd0, selected[g * 16 + k]};
          if (selected[g * 16 + k]) begin
            first = 4'(k);
          end
        end
        stage_count[g] <= total;
        stage_first[g] <= first;
        stage_any[g] <= |selected[g * 16 +: 16];
      end
    end
  end

  // stage 2: writes and scalar results
  logic [11:0] population;
  logic found;
  logic [11:0] first_index;
  logic [11:0] step_population;
  logic step_found;
  logic [11:0] step_first;

  always_comb begin
    step_population = '0;
    step_found = 1'b0;
    step_first = '0;
    for (int g = WORD_GROUPS - 1; g >= 0; g--) begin
      step_population = step_population + {7'd0, stage_count[g]};
      if (stage_any[g]) begin
        step_found = 1'b1;
        step_first = 12'(g * 16) + {8'd0, stage_first[g]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      population <= '0;
      found <= 1'b0;
      first_index <= '0;
      out_valid <= 1'b0;
      scalar_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      scalar_valid <= 1'b0;
      if (stage_valid) begin
        case (stage_op.kind)
          LOCAL_POPCOUNT: begin
            population <= stage_op.last ? 12'd0 : population + step_population;
            scalar_valid <= stage_op.last;
          end
          LOCAL_FIRST: begin
            if (!found && step_found) begin
              found <= !stage_op.last;
              first_index <= 12'(32'(stage_op.step) * BITS) + step_first;
            end else if (stage_op.last) begin
              found <= 1'b0;
            end
            scalar_valid <= stage_op.last;
          end
          LOCAL_MOVE_OUT: begin
            scalar_valid <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_tag <= stage_op.tag;
      out_last <= stage_op.last;
      out_vd <= stage_op.vd;
      out_word <= stage_op.word;
      out_data <= stage_data;
      out_mask <= stage_mask;
      for (int i = 0; i < STREAMS; i++) begin
        out_write[i] <= (stage_op.kind == LOCAL_LOGIC) || ((stage_op.kind == LOCAL_MOVE_IN) && (i == 0));
      end
      case (stage_op.kind)
        LOCAL_POPCOUNT: scalar_data <= {20'd0, population + step_population};
        LOCAL_FIRST: begin
          if (found) begin
            scalar_data <= {20'd0, first_index};
          end else if (step_found) begin
            scalar_data <= {20'd0, 12'(32'(stage_op.step) * BITS) + step_first};
          end else begin
            scalar_data <= 32'hffff_ffff;
          end
        end
        default: scalar_data <= stage_element;
      endcase
    end
  end

endmodule
