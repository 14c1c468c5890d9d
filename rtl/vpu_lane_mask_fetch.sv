// v0 fetch for one engine: reads the mask words of its queued jobs in order, two words ahead
module vpu_lane_mask_fetch
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          job_push,
  input  mask_job_t                     job,

  input  logic [SLOTS-1:0][5:0]         counts,
  input  logic [TAG_BITS-1:0]           head,
  input  logic [TAG_BITS-1:0]           occupancy,

  output logic                          request,
  output logic [2:0]                    request_bank,
  output logic [6:0]                    request_address,
  input  logic                          grant,

  input  logic                          fill,
  input  logic [63:0]                   fill_data,

  input  logic                          pop,
  output logic [63:0]                   word,
  output logic                          valid
);

  localparam int JOB_PTR_BITS = $clog2(JOB_DEPTH);

  // mask jobs
  mask_job_t jobs [JOB_DEPTH];
  logic [JOB_PTR_BITS:0] job_write;
  logic [JOB_PTR_BITS:0] job_read;
  mask_job_t pending;
  logic pending_valid;
  logic load;

  assign pending = jobs[job_read[JOB_PTR_BITS-1:0]];
  assign pending_valid = (job_read != job_write);

  always_ff @(posedge clk) begin
    if (job_push) begin
      jobs[job_write[JOB_PTR_BITS-1:0]] <= job;
    end
  end

  // current request
  logic active;
  logic [4:0] word_index;
  logic [2:0] bank;
  logic [5:0] remaining;
  logic chained;
  logic [TAG_BITS-1:0] producer;
  logic [5:0] limit_current;
  logic asking;
  logic next_active;
  logic next_ready;
  logic next_room;
  logic [1:0] level;
  logic empty;

  assign load = pending_valid && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read <= '0;
      active <= 1'b0;
      asking <= 1'b0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 1'b1;
      end
      asking <= next_active && next_ready && next_room;
      if (load) begin
        job_read <= job_read + 1'b1;
        active <= (pending.words != 6'd0);
      end else if (grant && (remaining == 6'd1)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_index <= pending.first;
      bank <= bank_of(5'd0, pending.first);
      remaining <= pending.words;
      chained <= pending.chained;
      producer <= pending.producer;
    end else if (grant) begin
      word_index <= word_index + 5'd1;
      bank <= bank + 3'd1;
      remaining <= remaining - 6'd1;
    end
  end

  vpu_lane_chain_check u_chain (
    .chained   (chained),
    .producer  (producer),
    .head      (head),
    .occupancy (occupancy),
    .counts    (counts),
    .limit     (limit_current)
  );


  // the request of the next cycle, for each outcome of this cycle's grant
  always_comb begin
    logic [2:0] occupied;
    if (load) begin
      next_active = (pending.words != 6'd0);
      next_ready = 1'b0;
    end else if (grant) begin
      next_active = active && (remaining != 6'd1);
      next_ready = (({1'b0, word_index} + 6'd1) < limit_current);
    end else begin
      next_active = active;
      next_ready = ({1'b0, word_index} < limit_current);
    end
    occupied = {1'b0, level} + {2'b00, fill} + {2'b00, grant} - {2'b00, pop};
    next_room = occupied < 3'd2;
  end

  assign request = asking;
  assign request_bank = bank;
  assign request_address = bank_addr_of(5'd0, word_index);

  vpu_operand_queue #(
    .DEPTH (2),
    .WIDTH (64)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fill),
    .push_data (fill_data),
    .pop       (pop),
    .head      (word),
    .empty     (empty),
    .level     (level)
  );

  assign valid = !empty;

endmodule
