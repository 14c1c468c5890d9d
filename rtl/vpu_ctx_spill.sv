// Spill engine of the context switch. It writes the outgoing header, then spills every
// candidate group in halves of two registers through the spill pair of staging
// buffers: one buffer fills from the lanes' spill exports while the other drains to
// L2. The group that the sequencer waits on goes first. A buffer is offered to the
// lanes again in the cycle its last word is read, so the lanes never wait on a drain
// that L2 keeps up with.
module vpu_ctx_spill
  import vpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic [ADDR_BITS-1:0]       save_base,
  input  logic [86:0]                header,
  output logic                       spill_busy,
  output logic                       spill_done,

  input  logic [GROUPS-1:0]          candidates,
  input  logic [GROUPS-1:0]          need,
  output logic [GROUPS-1:0]          group_read,
  output logic [GROUPS-1:0]          draining,

  output logic                       spl_valid,
  output logic [2:0]                 spl_group,
  output logic                       spl_half,
  input  logic [LANES-1:0]           spl_ready,
  input  logic                       exp_valid,
  input  logic [5:0]                 exp_entry,
  input  logic [BEAT_BITS-1:0]       exp_data,

  output logic                       cx_st_valid,
  input  logic                       cx_st_ready,
  output logic [ADDR_BITS-1:0]       cx_st_addr,
  output logic [BEAT_BITS-1:0]       cx_st_data,
  input  logic                       cx_st_pending,
  output logic                       beat_stored,
  output logic                       header_stored,

  input  logic [1:0]                 bist_en,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [5:0]                 bist_addr,
  input  logic [BEAT_BITS-1:0]       bist_wdata,
  output logic [1:0][BEAT_BITS-1:0]  bist_rdata
);

  typedef enum logic [1:0] {
    BUF_FREE = 2'd0,
    BUF_FILL = 2'd1,
    BUF_FULL = 2'd2
  } buf_state_e;

  // staging buffer states
  buf_state_e [1:0]  state;
  logic [1:0][2:0]   buf_group;
  logic [1:0]        buf_half;
  logic              issue_buf;
  logic              fill_buf;
  logic              drain_buf;
  logic [5:0]        fill_count;
  logic [5:0]        drain_index;

  // group being handed to the lanes
  logic              active;
  logic [2:0]        group;
  logic              half;
  logic [GROUPS-1:0] open;
  logic [GROUPS-1:0] urgent;
  logic [GROUPS-1:0] pick_from;
  logic [2:0]        pick;

  assign open = candidates & ~draining;
  assign urgent = open & need;
  assign pick_from = (urgent != '0) ? urgent : open;

  always_comb begin
    pick = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (pick_from[g]) begin
        pick = 3'(g);
      end
    end
  end

  // exports one cycle after the lanes
  logic                 word_valid;
  logic [5:0]           word_entry;
  logic [BEAT_BITS-1:0] word_data;

  always_ff @(posedge clk) begin
    word_entry <= exp_entry;
    word_data <= exp_data;
  end

  // store queue: the header first, then spill beats in entry order
  localparam int QUEUE = 2;

  logic [ADDR_BITS-1:0] queue_addr [QUEUE];
  logic [BEAT_BITS-1:0] queue_data [QUEUE];
  logic [QUEUE-1:0]     queue_last;
  logic [QUEUE-1:0]     queue_spill;
  logic [2:0]           queue_group [QUEUE];
  logic                 queue_rd;
  logic                 queue_wr;
  logic [1:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;

  logic                 header_sent;
  logic                 header_push;
  logic                 drain_read;
  logic                 read_valid;
  logic                 read_buf;
  logic                 read_last;
  logic [2:0]           read_group;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 take_last;
  logic                 issue;
  logic                 issue_free;
  logic                 fill_done;
  logic                 finish;

  assign queue_pop = cx_st_valid & cx_st_ready;
  assign header_push = spill_busy & ~header_sent & (queue_count != 2'(QUEUE)) & ~read_valid;
  assign queue_push = header_push | read_valid;
  assign drain_read = header_sent & (state[drain_buf] == BUF_FULL)
                    & ((queue_count + 2'(read_valid) - 2'(queue_pop)) < 2'(QUEUE));
  assign take_last = drain_read & (drain_index == 6'd63);

  // A buffer may be offered while its last word is read, because the first export
  // word of the new half is written two cycles later at the earliest. The offer is held
  // from a register until the lanes take it, so spl_valid never waits on spl_ready.
  logic offer;
  logic offer_taken;
  logic last_read_due;

  assign last_read_due = header_sent & (state[drain_buf] == BUF_FULL) & (drain_index == 6'd63)
                       & ((queue_count + 2'(read_valid)) < 2'(QUEUE));
  assign issue_free = (state[issue_buf] == BUF_FREE) | (last_read_due & (drain_buf == issue_buf));
  assign issue = active & ~offer & issue_free;
  assign offer_taken = offer & (&spl_ready);
  assign spl_valid = offer;
  assign fill_done = word_valid & (fill_count == 6'd63);

  // staging buffers
  logic [1:0]                 ram_ce;
  logic [1:0]                 ram_we;
  logic [1:0][5:0]            ram_addr;
  logic [1:0][BEAT_BITS-1:0]  ram_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign ram_we[b] = word_valid & (fill_buf == 1'(b));
    assign ram_ce[b] = ram_we[b] | (drain_read & (drain_buf == 1'(b)));
    assign ram_addr[b] = ram_we[b] ? word_entry : drain_index;

    vpu_stage_ram u_ram (
      .clk        (clk),
      .ce         (ram_ce[b]),
      .we         (ram_we[b]),
      .addr       (ram_addr[b]),
      .wdata      (word_data),
      .rdata      (ram_rdata[b]),
      .bist_en    (bist_en[b]),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata = ram_rdata;

  // save area: header at the base, group g register 4g+k word w at 32 + 4096g + 1024k + 32w
  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_buf <= drain_buf;
      read_last <= buf_half[drain_buf] & (drain_index == 6'd63);
      read_group <= buf_group[drain_buf];
      read_addr <= save_base + ADDR_BITS'(32) + {25'd0, buf_group[drain_buf], buf_half[drain_buf], drain_index, 5'd0};
    end
    if (queue_push) begin
      queue_addr[queue_wr] <= read_valid ? read_addr : save_base;
      queue_data[queue_wr] <= read_valid ? ram_rdata[read_buf] : {{(BEAT_BITS-87){1'b0}}, header};
      queue_group[queue_wr] <= read_group;
    end
  end

  assign cx_st_valid = queue_count != 2'd0;
  assign cx_st_addr = queue_addr[queue_rd];
  assign cx_st_data = queue_data[queue_rd];
  assign beat_stored = queue_pop & queue_spill[queue_rd];
  assign header_stored = queue_pop & ~queue_spill[queue_rd];

  // The spill ends when nothing is left to pick, read or store, and L2 has taken every
  // beat that the load/store unit still held in its port registers.
  logic [GROUPS-1:0] stored;

  assign stored = (queue_pop & queue_last[queue_rd]) ? (GROUPS'(1) << queue_group[queue_rd]) : '0;
  assign finish = spill_busy & header_sent & (open == '0) & ~active & ~offer
                & (state[0] == BUF_FREE) & (state[1] == BUF_FREE) & ~read_valid & ~word_valid
                & ((draining & ~stored) == '0) & (queue_count == 2'd0) & ~cx_st_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {BUF_FREE, BUF_FREE};
      buf_group <= '0;
      buf_half <= '0;
      issue_buf <= 1'b0;
      fill_buf <= 1'b0;
      drain_buf <= 1'b0;
      fill_count <= 6'd0;
      drain_index <= 6'd0;
      active <= 1'b0;
      group <= 3'd0;
      half <= 1'b0;
      draining <= '0;
      group_read <= '0;
      word_valid <= 1'b0;
      offer <= 1'b0;
      spl_group <= 3'd0;
      spl_half <= 1'b0;
      queue_rd <= 1'b0;
      queue_wr <= 1'b0;
      queue_count <= 2'd0;
      queue_last <= '0;
      queue_spill <= '0;
      header_sent <= 1'b0;
      read_valid <= 1'b0;
      spill_busy <= 1'b0;
      spill_done <= 1'b0;
    end else begin
      word_valid <= exp_valid;
      group_read <= '0;
      if (issue) begin
        offer <= 1'b1;
        spl_group <= group;
        spl_half <= half;
      end else if (offer_taken) begin
        offer <= 1'b0;
      end

      // switch
      if (start) begin
        spill_busy <= 1'b1;
        header_sent <= 1'b0;
      end else if (finish) begin
        spill_busy <= 1'b0;
      end
      spill_done <= finish;
      if (header_push) begin
        header_sent <= 1'b1;
      end

      // next group, the one waited on first
      if (~active & spill_busy & (open != '0)) begin
        active <= 1'b1;
        group <= pick;
        half <= 1'b0;
      end

      // fill
      if (fill_done) begin
        state[fill_buf] <= BUF_FULL;
        fill_buf <= ~fill_buf;
        if (buf_half[fill_buf]) begin
          group_read[buf_group[fill_buf]] <= 1'b1;
        end
      end
      if (word_valid) begin
        fill_count <= fill_count + 6'd1;
      end

      // drain
      read_valid <= drain_read;
      if (drain_read) begin
        drain_index <= drain_index + 6'd1;
      end
      if (take_last) begin
        state[drain_buf] <= BUF_FREE;
        drain_buf <= ~drain_buf;
      end

      // hand a half to the lanes
      if (issue) begin
        state[issue_buf] <= BUF_FILL;
        buf_group[issue_buf] <= group;
        buf_half[issue_buf] <= half;
        issue_buf <= ~issue_buf;
        half <= 1'b1;
        if (half) begin
          active <= 1'b0;
        end
      end

      // store queue
      queue_wr <= queue_wr ^ queue_push;
      queue_rd <= queue_rd ^ queue_pop;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_last[queue_wr] <= read_valid & read_last;
        queue_spill[queue_wr] <= read_valid;
      end
      draining <= (draining & ~stored) | ((~active & spill_busy & (open != '0)) ? (GROUPS'(1) << pick) : '0);
    end
  end

endmodule
