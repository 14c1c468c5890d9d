// Vector stores and reshuffles. In-order export words from the lanes wait in a small
// queue, and each one is turned back into byte order, with byte enables limited to the
// elements below vl and to the bytes from the descriptor's first active one, into the
// current beat. A unit-stride store then writes one line per step, made of the tail of
// the previous beat and the head of the current one at the register's byte offset; a
// strided store writes one request per active element.
// A reshuffle hands the byte-order beat back for import at the new element width.
module vpu_lsu_store
  import vpu_pkg::*;
#(
  // exp_ready is high while at most EXP_DEPTH-5 words wait: one word more may land in
  // that cycle and three after it falls, which leaves one entry always free
  parameter int EXP_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   exp_push,
  input  logic [BEAT_BITS-1:0]   exp_data,
  input  logic [BEAT_BITS/8-1:0] exp_bytes,
  output logic                   exp_ready,
  output logic                   exp_held,

  input  logic                   start_valid,
  output logic                   start_ready,
  input  logic [1:0]             start_kind,
  input  logic [1:0]             start_eew,
  input  logic [1:0]             start_to_eew,
  input  logic [ADDR_BITS-1:0]   start_addr,
  input  logic [ADDR_BITS-1:0]   start_stride,
  input  logic [10:0]            start_bytes,
  input  logic [10:0]            start_skip,
  output logic                   idle,

  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [BEAT_BITS-1:0]   req_data,
  output logic [BEAT_BITS/8-1:0] req_mask,

  output logic                   shuf_valid,
  input  logic                   shuf_ready,
  output logic [BEAT_BITS-1:0]   shuf_data,
  output logic [1:0]             shuf_eew,
  output logic [4:0]             shuf_word
);

  localparam int EXP_BITS = $clog2(EXP_DEPTH);
  localparam int LINE_BITS = ADDR_BITS - 5;
  localparam logic [1:0] KIND_UNIT = 2'd0;
  localparam logic [1:0] KIND_STRIDED = 2'd1;
  localparam logic [1:0] KIND_SHUFFLE = 2'd2;

  // export word queue
  logic [BEAT_BITS-1:0]   fifo_data [EXP_DEPTH];
  logic [BEAT_BITS/8-1:0] fifo_bytes [EXP_DEPTH];
  logic [EXP_BITS-1:0]    fifo_wr;
  logic [EXP_BITS-1:0]    fifo_rd;
  logic [EXP_BITS:0]      fifo_count;
  logic [EXP_BITS:0]      fifo_count_next;
  logic [EXP_BITS:0]      fifo_count_kept;
  logic [EXP_BITS-1:0]    fifo_wr_step;
  logic                   ready_kept;
  logic                   ready_pushed;
  logic                   fifo_pop;

  // the word's valid comes late from the lanes and only selects between prepared counts
  assign fifo_count_kept = fifo_count - (EXP_BITS+1)'(fifo_pop);
  assign fifo_count_next = exp_push ? fifo_count_kept + (EXP_BITS+1)'(1) : fifo_count_kept;
  assign fifo_wr_step = (fifo_wr == EXP_BITS'(EXP_DEPTH - 1)) ? '0 : fifo_wr + EXP_BITS'(1);
  assign exp_held = fifo_count != '0;
  assign ready_kept = fifo_count_kept <= (EXP_BITS+1)'(EXP_DEPTH - 5);
  assign ready_pushed = fifo_count_kept < (EXP_BITS+1)'(EXP_DEPTH - 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
      exp_ready <= 1'b0;
    end else begin
      fifo_wr <= exp_push ? fifo_wr_step : fifo_wr;
      if (fifo_pop) begin
        fifo_rd <= (fifo_rd == EXP_BITS'(EXP_DEPTH - 1)) ? '0 : fifo_rd + EXP_BITS'(1);
      end
      fifo_count <= fifo_count_next;
      exp_ready <= exp_push ? ready_pushed : ready_kept;
    end
  end

  // The free entry at the write pointer takes the export bus in every cycle, so the
  // word's valid only moves the pointer and never reaches the 288 enables.
  always_ff @(posedge clk) begin
    fifo_data[fifo_wr] <= exp_data;
    fifo_bytes[fifo_wr] <= exp_bytes;
  end

  // descriptor
  logic                   active;
  logic [1:0]             kind;
  logic [1:0]             eew;
  logic [4:0]             offset;
  logic [10:0]            bytes_bound;
  logic [10:0]            skip_bound;
  logic [ADDR_BITS-1:0]   stride;
  logic [ADDR_BITS-1:0]   beat_stride;
  logic [5:0]             last_beat;
  logic                   start_fire;

  assign start_ready = ~active;
  assign start_fire = start_valid & start_ready;
  assign idle = ~active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_UNIT;
      eew <= EEW_8;
      last_beat <= 6'd31;
    end else if (start_fire) begin
      kind <= start_kind;
      eew <= start_eew;
      last_beat <= (start_kind == KIND_UNIT && start_addr[4:0] != 5'd0) ? 6'd32 : 6'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      shuf_eew <= start_to_eew;
      offset <= start_addr[4:0];
      bytes_bound <= start_bytes;
      skip_bound <= start_skip;
      stride <= start_stride;
      case (start_eew)
        EEW_16: beat_stride <= {start_stride[ADDR_BITS-5:0], 4'd0};
        EEW_32: beat_stride <= {start_stride[ADDR_BITS-4:0], 3'd0};
        default: beat_stride <= {start_stride[ADDR_BITS-6:0], 5'd0};
      endcase
    end
  end

  // stage A: next export word in byte order, into the current beat
  logic [5:0]             fill_beat;
  logic                   fill_done;
  logic                   fill_blank;
  logic                   cur_valid;
  logic                   cur_take;
  logic                   cur_load;
  logic [BEAT_BITS-1:0]   cur_data;
  logic                   strided_send;
  logic                   elem_next;
  logic                   beat_end;
  logic [31:0]            cur_mask;
  logic [31:0]            cur_mask_next;
  logic                   beat_rest;
  logic                   cur_lo_any;
  logic                   cur_hi_any;
  logic [5:0]             cur_index;
  logic [BEAT_BITS-1:0]   head_data;
  logic [31:0]            head_lane_bytes;
  logic [31:0]            head_bytes;
  logic [31:0]            bound;
  logic [31:0]            floor;
  logic [31:0]            fill_mask;
  logic [31:0]            low_part;

  vpu_lsu_permute #(
    .UNIT_BITS(8),
    .TO_LANE(1'b0)
  ) u_data_order (
    .eew(eew),
    .beat_in(fifo_data[fifo_rd]),
    .beat_out(head_data)
  );

  vpu_lsu_permute #(
    .UNIT_BITS(1),
    .TO_LANE(1'b0)
  ) u_bytes_order (
    .eew(eew),
    .beat_in(fifo_bytes[fifo_rd]),
    .beat_out(head_lane_bytes)
  );

  // bytes of this beat below the active byte count
  always_comb begin
    if ({1'b0, fill_beat[4:0], 5'd0} >= bytes_bound && !bytes_bound[10]) begin
      bound = 32'd0;
    end else if (fill_beat[4:0] == bytes_bound[9:5] && !bytes_bound[10]) begin
      bound = ~(32'hffff_ffff << bytes_bound[4:0]);
    end else begin
      bound = 32'hffff_ffff;
    end
  end

  // Bytes of this beat at or above the skipped byte count. Mask and whole-register stores
  // count vstart in bytes, which the lanes cannot mark: their byte enables follow whole
  // elements of the layout that the register is held in, and in the mask layout one lane
  // byte stands for four bytes of memory.
  always_comb begin
    if (fill_beat[4:0] < skip_bound[9:5] || skip_bound[10]) begin
      floor = 32'd0;
    end else if (fill_beat[4:0] == skip_bound[9:5]) begin
      floor = 32'hffff_ffff << skip_bound[4:0];
    end else begin
      floor = 32'hffff_ffff;
    end
  end

  assign head_bytes = (eew == EEW_MASK) ? 32'hffff_ffff : head_lane_bytes;
  assign fill_blank = fill_beat[5];
  assign fill_mask = fill_blank ? 32'd0 : head_bytes & bound & floor;
  assign low_part = 32'hffff_ffff >> offset;
  assign cur_load = active & ~fill_done & (~cur_valid | cur_take) & (fill_blank | (fifo_count != '0));
  assign fifo_pop = cur_load & ~fill_blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat <= 6'd0;
      fill_done <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      if (start_fire) begin
        fill_beat <= 6'd0;
        fill_done <= 1'b0;
      end else if (cur_load) begin
        fill_beat <= fill_beat + 6'd1;
        fill_done <= fill_beat == last_beat;
      end
      if (cur_load) begin
        cur_valid <= 1'b1;
      end else if (cur_take) begin
        cur_valid <= 1'b0;
      end
    end
  end

  // A strided store shifts the current beat down by one element per element sent, so
  // the element in flight is always in its lowest bytes.
  always_comb begin
    cur_mask_next = cur_mask;
    if (cur_load) begin
      cur_mask_next = fill_mask;
    end else if (elem_next) begin
      case (eew)
        EEW_16: cur_mask_next = {2'b00, cur_mask[31:2]};
        EEW_32: cur_mask_next = {4'b0000, cur_mask[31:4]};
        default: cur_mask_next = {1'b0, cur_mask[31:1]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    cur_mask <= cur_mask_next;
    beat_rest <= |cur_mask_next;
    if (cur_load) begin
      cur_data <= fill_blank ? '0 : head_data;
      cur_lo_any <= |(fill_mask & low_part);
      cur_hi_any <= |(fill_mask & ~low_part);
      cur_index <= fill_beat;
    end else if (elem_next) begin
      case (eew)
        EEW_16: cur_data <= {16'd0, cur_data[BEAT_BITS-1:16]};
        EEW_32: cur_data <= {32'd0, cur_data[BEAT_BITS-1:32]};
        default: cur_data <= {8'd0, cur_data[BEAT_BITS-1:8]};
      endcase
    end
  end

  // stage B, unit-stride: line l joins the tail of beat l-1 and the head of beat l
  logic [BEAT_BITS-1:0]   rot_data;
  logic [31:0]            rot_mask;
  logic [BEAT_BITS-1:0]   prev_data;
  logic [31:0]            prev_mask;
  logic                   prev_hi_any;
  logic [BEAT_BITS-1:0]   line_data;
  logic [31:0]            line_mask;
  logic                   line_used;

  always_comb begin
    rot_data = BEAT_BITS'(({cur_data, cur_data} << {offset, 3'b000}) >> BEAT_BITS);
    rot_mask = 32'(({cur_mask, cur_mask} << offset) >> 32);
    for (int j = 0; j < 32; j++) begin
      if (5'(j) < offset) begin
        line_data[8*j +: 8] = prev_data[8*j +: 8];
        line_mask[j] = prev_mask[j];
      end else begin
        line_data[8*j +: 8] = rot_data[8*j +: 8];
        line_mask[j] = rot_mask[j];
      end
    end
  end

  assign line_used = prev_hi_any | cur_lo_any;

  // stage B, strided: one element, or one part of an element that crosses a line
  logic                   part;
  logic [LINE_BITS-1:0]   part_line;
  logic [LINE_BITS-1:0]   unit_line;
  logic [ADDR_BITS-1:0]   elem_addr;
  logic [ADDR_BITS-1:0]   beat_addr;
  logic [ADDR_BITS-1:0]   beat_addr_next;
  logic [4:0]             elem_offset;
  logic [3:0]             elem_mask;
  logic [31:0]            elem_rot;
  logic [35:0]            elem_spread;
  logic [31:0]            part0_mask;
  logic [31:0]            part1_mask;
  logic                   part0_any;
  logic                   part1_any;

  assign elem_offset = elem_addr[4:0];
  assign beat_addr_next = beat_addr + beat_stride;

  always_comb begin
    case (eew)
      EEW_16: begin
        elem_mask = {2'b00, cur_mask[1:0]};
        elem_rot = elem_offset[0] ? {cur_data[7:0], cur_data[15:8], cur_data[7:0], cur_data[15:8]} : {2{cur_data[15:0]}};
      end
      EEW_32: begin
        elem_mask = cur_mask[3:0];
        case (elem_offset[1:0])
          2'd1: elem_rot = {cur_data[23:0], cur_data[31:24]};
          2'd2: elem_rot = {cur_data[15:0], cur_data[31:16]};
          2'd3: elem_rot = {cur_data[7:0], cur_data[31:8]};
          default: elem_rot = cur_data[31:0];
        endcase
      end
      default: begin
        elem_mask = {3'b000, cur_mask[0]};
        elem_rot = {4{cur_data[7:0]}};
      end
    endcase
    elem_spread = {32'd0, elem_mask} << elem_offset;
    part0_mask = elem_spread[31:0];
    part1_mask = {28'd0, elem_spread[35:32]};
    part0_any = elem_mask[0] | (elem_mask[1] & (elem_offset <= 5'd30)) | (elem_mask[2] & (elem_offset <= 5'd29)) | (elem_mask[3] & (elem_offset <= 5'd28));
    part1_any = (elem_mask[1] & (elem_offset == 5'd31)) | (elem_mask[2] & (elem_offset >= 5'd30)) | (elem_mask[3] & (elem_offset >= 5'd29));
  end

  // stage B control
  always_comb begin
    req_valid = 1'b0;
    req_addr = {unit_line, 5'd0};
    req_data = line_data;
    req_mask = line_mask;
    cur_take = 1'b0;
    shuf_valid = 1'b0;
    strided_send = 1'b0;
    elem_next = 1'b0;
    beat_end = 1'b0;
    case (kind)
      KIND_UNIT: begin
        req_valid = cur_valid & line_used;
        cur_take = cur_valid & (~line_used | req_ready);
      end
      KIND_STRIDED: begin
        req_addr = part ? {part_line, 5'd0} : {elem_addr[ADDR_BITS-1:5], 5'd0};
        req_data = {8{elem_rot}};
        req_mask = part ? part1_mask : part0_mask;
        if (cur_valid) begin
          if (!part && !beat_rest) begin
            beat_end = 1'b1;
          end else begin
            req_valid = part | part0_any;
            strided_send = ~req_valid | req_ready;
            elem_next = strided_send & (part | ~part1_any);
          end
        end
        cur_take = beat_end;
      end
      KIND_SHUFFLE: begin
        shuf_valid = cur_valid;
        cur_take = cur_valid & shuf_ready;
      end
      default: begin
        cur_take = cur_valid;
      end
    endcase
  end

  assign shuf_data = cur_data;
  assign shuf_word = cur_index[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      prev_hi_any <= 1'b0;
      part <= 1'b0;
    end else begin
      if (start_fire) begin
        active <= 1'b1;
        prev_hi_any <= 1'b0;
        part <= 1'b0;
      end else begin
        if (cur_take) begin
          prev_hi_any <= cur_hi_any;
          if (cur_index == last_beat) begin
            active <= 1'b0;
          end
        end
        if (elem_next || beat_end) begin
          part <= 1'b0;
        end else if (strided_send) begin
          part <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      elem_addr <= start_addr;
      beat_addr <= start_addr;
      unit_line <= start_addr[ADDR_BITS-1:5];
    end else begin
      if (beat_end) begin
        elem_addr <= beat_addr_next;
        beat_addr <= beat_addr_next;
      end else if (elem_next) begin
        elem_addr <= elem_addr + stride;
      end
      if (cur_take) begin
        unit_line <= unit_line + LINE_BITS'(1);
      end
    end
    part_line <= elem_addr[ADDR_BITS-1:5] + LINE_BITS'(1);
    if (cur_take) begin
      prev_data <= rot_data;
    end
    if (start_fire) begin
      prev_mask <= 32'd0;
    end else if (cur_take) begin
      prev_mask <= rot_mask;
    end
  end

endmodule
