// Operand fetch for one source operand (vs1, vs2 or the old vd) of the arithmetic engine.
// Word k of a read job goes through stream k mod STREAMS, each with its own operand queue, so the
// streams run ahead of one another as far as their banks allow. A stream asks for its next word
// only when the producer has passed it and its queue has room for it.
module vpu_lane_operand_fetch
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          job_push,
  input  read_job_t                     job,

  input  logic [SLOTS-1:0][5:0]         counts,
  input  logic [TAG_BITS-1:0]           head,
  input  logic [TAG_BITS-1:0]           occupancy,

  output logic [STREAMS-1:0]            request,
  output logic [STREAMS-1:0][2:0]       request_bank,
  output logic [STREAMS-1:0][6:0]       request_address,
  input  logic [STREAMS-1:0]            grant,

  input  logic [STREAMS-1:0]            fill,
  input  logic [STREAMS-1:0][63:0]      fill_data,

  input  logic [STREAMS-1:0]            pop,
  output logic [STREAMS-1:0][63:0]      word,
  output logic [STREAMS-1:0]            empty
);

  localparam int JOB_PTR_BITS = $clog2(JOB_DEPTH);
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 1);

  // read jobs
  read_job_t jobs [JOB_DEPTH];
  logic [JOB_PTR_BITS:0] job_write;
  logic [JOB_PTR_BITS:0] job_read;

  always_ff @(posedge clk) begin
    if (job_push) begin
      jobs[job_write[JOB_PTR_BITS-1:0]] <= job;
    end
  end

  logic [STREAMS-1:0][JOB_PTR_BITS:0] stream_job;
  logic job_release;

  always_comb begin
    job_release = (job_read != job_write);
    for (int i = 0; i < STREAMS; i++) begin
      if (stream_job[i] == job_read) begin
        job_release = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read <= '0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 1'b1;
      end
      if (job_release) begin
        job_read <= job_read + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < STREAMS; i++) begin : g_stream

    // current request of this stream
    logic active;
    logic [4:0] vreg;
    logic [4:0] word_index;
    logic [2:0] bank;
    logic [5:0] remaining;
    logic chained;
    logic [TAG_BITS-1:0] producer;
    logic [5:0] limit_current;
    logic [5:0] limit_pending;
    logic [LEVEL_BITS-1:0] level;
    logic asking;
    logic next_active;
    logic next_ready;
    logic next_room;

    // next job for this stream
    read_job_t pending;
    logic pending_valid;
    logic [5:0] pending_remaining;
    logic [4:0] pending_word;
    logic load;

    assign pending = jobs[stream_job[i][JOB_PTR_BITS-1:0]];
    assign pending_valid = (stream_job[i] != job_write);
    assign pending_word = pending.first + 5'(i);
    assign pending_remaining = (pending.words > 6'(i)) ? ((pending.words - 6'(i) + 6'(STREAMS - 1)) >> $clog2(STREAMS)) : 6'd0;
    assign load = pending_valid && (!active || (grant[i] && (remaining == 6'd1)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        stream_job[i] <= '0;
        asking <= 1'b0;
      end else begin
        asking <= next_active && next_ready && next_room;
        if (load) begin
          active <= (pending_remaining != 6'd0);
          stream_job[i] <= stream_job[i] + 1'b1;
        end else if (grant[i] && (remaining == 6'd1)) begin
          active <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        vreg <= pending.vreg;
        word_index <= pending_word;
        bank <= bank_of(pending.vreg, pending_word);
        remaining <= pending_remaining;
        chained <= pending.chained;
        producer <= pending.producer;
      end else if (grant[i]) begin
        word_index <= word_index + 5'(STREAMS);
        bank <= bank + 3'(STREAMS);
        remaining <= remaining - 6'd1;
      end
    end

    // The request of the next cycle is formed in this one, for each outcome of this cycle's
    // grant, so that the arbiter starts from a register. The limit of the next job is at hand
    // as well, and the stream can take its first word right after the last word of the previous.
    vpu_lane_chain_check u_chain (
      .chained   (chained),
      .producer  (producer),
      .head      (head),
      .occupancy (occupancy),
      .counts    (counts),
      .limit     (limit_current)
    );

    vpu_lane_chain_check u_chain_pending (
      .chained   (pending.chained),
      .producer  (pending.producer),
      .head      (head),
      .occupancy (occupancy),
      .counts    (counts),
      .limit     (limit_pending)
    );

    always_comb begin
      logic [5:0] advanced;
      logic [LEVEL_BITS+1:0] occupied;
      advanced = {1'b0, word_index} + 6'(STREAMS);
      if (load) begin
        next_active = (pending_remaining != 6'd0);
        next_ready = ({1'b0, pending_word} < limit_pending);
      end else if (grant[i]) begin
        next_active = active && (remaining != 6'd1);
        next_ready = (advanced < limit_current);
      end else begin
        next_active = active;
        next_ready = ({1'b0, word_index} < limit_current);
      end
      occupied = (LEVEL_BITS + 2)'(level) + (LEVEL_BITS + 2)'(fill[i]) + (LEVEL_BITS + 2)'(grant[i]) - (LEVEL_BITS + 2)'(pop[i]);
      next_room = occupied < (LEVEL_BITS + 2)'(QUEUE_DEPTH);
    end

    assign request[i] = asking;
    assign request_bank[i] = bank;
    assign request_address[i] = bank_addr_of(vreg, word_index);

    vpu_operand_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (64)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (fill[i]),
      .push_data (fill_data[i]),
      .pop       (pop[i]),
      .head      (word[i]),
      .empty     (empty[i]),
      .level     (level)
    );

  end

endmodule
