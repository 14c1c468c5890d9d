// Vector loads. The request side walks the lines of a unit-stride register, or the
// elements of a strided one (two requests for an element that crosses a line), and
// queues a job for the assembly side. The assembly side builds the register's 32 beats
// in byte order from the responses: a unit-stride beat joins two adjacent lines at the
// register's byte offset, a strided beat collects one element per response. Beats that
// hold no element below vl leave at once, without a response.
module vpu_lsu_load
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start_valid,
  output logic                   start_ready,
  input  logic                   start_strided,
  input  logic [1:0]             start_eew,
  input  logic [ADDR_BITS-1:0]   start_addr,
  input  logic [ADDR_BITS-1:0]   start_stride,
  input  logic [VL_BITS-1:0]     start_elems,
  input  logic [5:0]             start_lines,
  output logic                   requests_done,
  output logic                   idle,

  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [5:0]             req_tag,

  input  logic                   rsp_valid,
  output logic                   rsp_ready,
  input  logic [BEAT_BITS-1:0]   rsp_data,
  input  logic [5:0]             rsp_tag,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic [1:0]             beat_eew,
  output logic [4:0]             beat_word
);

  localparam int LINE_BITS = ADDR_BITS - 5;

  // request side
  logic                  gen_active;
  logic                  gen_strided;
  logic [1:0]            gen_eew;
  logic [LINE_BITS-1:0]  gen_line;
  logic [LINE_BITS-1:0]  gen_next_line;
  logic [5:0]            gen_lines_left;
  logic [ADDR_BITS-1:0]  gen_addr;
  logic [ADDR_BITS-1:0]  gen_stride;
  logic [VL_BITS-1:0]    gen_elems_left;
  logic                  gen_second;
  logic [2:0]            gen_elem_bytes;
  logic                  gen_crossing;
  logic                  gen_fire;

  // job queue, two deep
  logic [1:0]            job_used;
  logic                  job_strided [2];
  logic [1:0]            job_eew [2];
  logic [4:0]            job_offset [2];
  logic [5:0]            job_lines [2];
  logic [VL_BITS-1:0]    job_elems [2];
  logic                  job_push;
  logic                  job_pop;

  always_comb begin
    case (gen_eew)
      EEW_16: gen_elem_bytes = 3'd2;
      EEW_32: gen_elem_bytes = 3'd4;
      default: gen_elem_bytes = 3'd1;
    endcase
  end

  assign gen_crossing = ({1'b0, gen_addr[4:0]} + {3'b000, gen_elem_bytes}) > 6'd32;
  assign start_ready = ~gen_active & ~(job_used[0] & job_used[1]);
  assign job_push = start_valid & start_ready;
  assign requests_done = ~gen_active;

  assign req_valid = gen_active;
  assign req_addr = gen_strided ? {gen_second ? gen_next_line : gen_addr[ADDR_BITS-1:5], 5'd0} : {gen_line, 5'd0};
  assign req_tag = gen_strided ? {gen_second, gen_addr[4:0]} : 6'd0;
  assign gen_fire = req_valid & req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_strided <= 1'b0;
      gen_eew <= EEW_8;
      gen_lines_left <= 6'd0;
      gen_elems_left <= '0;
      gen_second <= 1'b0;
    end else if (job_push) begin
      gen_active <= start_strided ? (start_elems != '0) : (start_lines != 6'd0);
      gen_strided <= start_strided;
      gen_eew <= start_eew;
      gen_lines_left <= start_lines;
      gen_elems_left <= start_elems;
      gen_second <= 1'b0;
    end else if (gen_fire) begin
      if (gen_strided) begin
        if (gen_crossing && !gen_second) begin
          gen_second <= 1'b1;
        end else begin
          gen_second <= 1'b0;
          gen_elems_left <= gen_elems_left - VL_BITS'(1);
          gen_active <= gen_elems_left != VL_BITS'(1);
        end
      end else begin
        gen_lines_left <= gen_lines_left - 6'd1;
        gen_active <= gen_lines_left != 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      gen_line <= start_addr[ADDR_BITS-1:5];
      gen_addr <= start_addr;
      gen_stride <= start_stride;
    end else if (gen_fire) begin
      gen_line <= gen_line + LINE_BITS'(1);
      if (!gen_crossing || gen_second) begin
        gen_addr <= gen_addr + gen_stride;
      end
    end
    gen_next_line <= gen_addr[ADDR_BITS-1:5] + LINE_BITS'(1);
  end

  // job queue: the job being assembled is always entry 0
  logic job_to_first;

  assign job_to_first = job_pop ? ~job_used[1] : ~job_used[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_used <= 2'b00;
    end else begin
      if (job_pop) begin
        job_used <= {1'b0, job_used[1]};
      end
      if (job_push) begin
        if (job_to_first) begin
          job_used[0] <= 1'b1;
        end else begin
          job_used[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_strided[0] <= job_strided[1];
      job_eew[0] <= job_eew[1];
      job_offset[0] <= job_offset[1];
      job_lines[0] <= job_lines[1];
      job_elems[0] <= job_elems[1];
    end
    if (job_push) begin
      job_strided[job_to_first ? 0 : 1] <= start_strided;
      job_eew[job_to_first ? 0 : 1] <= start_eew;
      job_offset[job_to_first ? 0 : 1] <= start_addr[4:0];
      job_lines[job_to_first ? 0 : 1] <= start_lines;
      job_elems[job_to_first ? 0 : 1] <= start_elems;
    end
  end

  // assembly side
  logic                  cur_valid;
  logic                  cur_strided;
  logic [1:0]            cur_eew;
  logic [4:0]            cur_offset;
  logic [5:0]            cur_lines;
  logic [VL_BITS-1:0]    cur_elems;
  logic [4:0]            beat;
  logic [4:0]            elem;
  logic                  primed;
  logic [BEAT_BITS-1:0]  prev_line;
  logic                  full;
  logic                  can_write;
  logic                  last_elem;
  logic [VL_BITS-1:0]    elem_index;
  logic                  elem_active;
  logic [2:0]            elem_bytes;
  logic                  rsp_crossing;
  logic                  rsp_done;
  logic                  need_prime;
  logic                  need_line;
  logic [BEAT_BITS-1:0]  joined;
  logic [31:0]           picked;
  logic [BEAT_BITS-1:0]  spread;
  logic [31:0]           spread_enable;
  logic [3:0]            part_enable;
  logic                  write;
  logic [BEAT_BITS-1:0]  write_data;
  logic [31:0]           write_enable;
  logic                  advance;
  logic                  job_end;

  assign cur_valid = job_used[0];
  assign cur_strided = job_strided[0];
  assign cur_eew = job_eew[0];
  assign cur_offset = job_offset[0];
  assign cur_lines = job_lines[0];
  assign cur_elems = job_elems[0];

  assign can_write = ~full | beat_ready;

  always_comb begin
    case (cur_eew)
      EEW_16: begin
        elem_bytes = 3'd2;
        elem_index = VL_BITS'({beat, 4'b0000}) + VL_BITS'(elem[3:0]);
        last_elem = elem[3:0] == 4'd15;
      end
      EEW_32: begin
        elem_bytes = 3'd4;
        elem_index = VL_BITS'({beat, 3'b000}) + VL_BITS'(elem[2:0]);
        last_elem = elem[2:0] == 3'd7;
      end
      default: begin
        elem_bytes = 3'd1;
        elem_index = VL_BITS'({beat, 5'b00000}) + VL_BITS'(elem);
        last_elem = elem == 5'd31;
      end
    endcase
  end

  assign elem_active = elem_index < cur_elems;
  assign rsp_crossing = ({1'b0, rsp_tag[4:0]} + {3'b000, elem_bytes}) > 6'd32;
  assign rsp_done = rsp_tag[5] | ~rsp_crossing;

  // unit-stride: beat b is bytes offset .. offset+31 of lines b and b+1
  assign need_prime = (cur_offset != 5'd0) & ~primed & (cur_lines != 6'd0);
  assign need_line = (cur_offset == 5'd0) ? ({1'b0, beat} < cur_lines) : ({1'b0, beat} + 6'd1 < cur_lines);

  // One funnel shifter serves both kinds: a unit-stride beat starts at the register's
  // offset in the pair of lines, a strided element at its own offset in its line.
  always_comb begin
    logic [2*BEAT_BITS-1:0] pair;
    logic [4:0] shift;
    pair = {rsp_data, (cur_strided || cur_offset == 5'd0) ? rsp_data : prev_line};
    shift = cur_strided ? rsp_tag[4:0] : cur_offset;
    joined = BEAT_BITS'(pair >> {shift, 3'b000});
  end

  // strided: the element's bytes, rotated down from its offset, spread over the beat
  always_comb begin
    picked = joined[31:0];
    for (int i = 0; i < 4; i++) begin
      part_enable[i] = ({1'b0, rsp_tag[4:0]} + 6'(i) >= 6'd32) == rsp_tag[5];
    end
    for (int j = 0; j < 32; j++) begin
      case (cur_eew)
        EEW_16: begin
          spread[8*j +: 8] = picked[8*(j % 2) +: 8];
          spread_enable[j] = (5'(j / 2) == {1'b0, elem[3:0]}) & part_enable[j % 2];
        end
        EEW_32: begin
          spread[8*j +: 8] = picked[8*(j % 4) +: 8];
          spread_enable[j] = (5'(j / 4) == {2'b00, elem[2:0]}) & part_enable[j % 4];
        end
        default: begin
          spread[8*j +: 8] = picked[7:0];
          spread_enable[j] = (5'(j) == elem) & part_enable[0];
        end
      endcase
    end
  end

  always_comb begin
    rsp_ready = 1'b0;
    write = 1'b0;
    write_data = joined;
    write_enable = 32'hffff_ffff;
    advance = 1'b0;
    if (cur_valid) begin
      if (cur_strided) begin
        write_data = spread;
        write_enable = spread_enable;
        if (!elem_active) begin
          advance = can_write;
        end else begin
          rsp_ready = can_write;
          write = can_write & rsp_valid;
          advance = can_write & rsp_valid & rsp_done & last_elem;
        end
      end else if (need_prime) begin
        rsp_ready = 1'b1;
      end else if (need_line) begin
        rsp_ready = can_write;
        write = can_write & rsp_valid;
        advance = write;
      end else begin
        advance = can_write;
        write = can_write;
      end
    end
  end

  assign job_end = advance & (beat == 5'd31);
  assign job_pop = job_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 5'd0;
      elem <= 5'd0;
      primed <= 1'b0;
      full <= 1'b0;
    end else begin
      if (beat_ready) begin
        full <= 1'b0;
      end
      if (advance) begin
        full <= 1'b1;
        beat <= beat + 5'd1;
        elem <= 5'd0;
      end else if (write && cur_strided && rsp_done) begin
        elem <= elem + 5'd1;
      end
      if (cur_valid && need_prime && rsp_valid) begin
        primed <= 1'b1;
      end
      if (job_end) begin
        primed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && rsp_ready && !cur_strided) begin
      prev_line <= rsp_data;
    end
    for (int j = 0; j < 32; j++) begin
      if (write && write_enable[j]) begin
        beat_data[8*j +: 8] <= write_data[8*j +: 8];
      end
    end
    if (advance) begin
      beat_eew <= cur_eew;
      beat_word <= beat;
    end
  end

  assign beat_valid = full;
  assign idle = ~gen_active & (job_used == 2'b00) & ~full;

endmodule
