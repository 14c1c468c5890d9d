// Restore engine: brings one group of the incoming context back from its save area.
// The 128 beats are read from L2 into the restore pair, half 0 into the first buffer
// and half 1 into the second, and each half is written to the lanes as raw import
// words once it is complete. The group counts as restored when the lanes have taken
// its last word and report no restore word still waiting for a bank.
module vpu_ctx_restore
  import vpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic [2:0]                 start_group,
  input  logic [ADDR_BITS-1:0]       restore_base,
  output logic                       busy,
  output logic                       done,
  output logic [2:0]                 group,

  output logic                       cx_ld_valid,
  input  logic                       cx_ld_ready,
  output logic [ADDR_BITS-1:0]       cx_ld_addr,
  input  logic                       rsp_valid,
  input  logic [BEAT_BITS-1:0]       rsp_data,

  output logic                       cx_imp_valid,
  input  logic                       cx_imp_ready,
  output logic [4:0]                 cx_imp_reg,
  output logic [4:0]                 cx_imp_word,
  output logic [BEAT_BITS-1:0]       cx_imp_data,
  input  logic                       lane_taken,
  input  logic                       lane_pending,

  input  logic [1:0]                 bist_en,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [5:0]                 bist_addr,
  input  logic [BEAT_BITS-1:0]       bist_wdata,
  output logic [1:0][BEAT_BITS-1:0]  bist_rdata
);

  logic [7:0] read_index;
  logic [7:0] write_index;
  logic [7:0] drain_index;
  logic [7:0] taken;
  logic       settle;
  logic       settle_seen;

  // L2 reads: beat i of group g at 32 + 4096 g + 32 i
  assign cx_ld_valid = busy & ~read_index[7];

  always_ff @(posedge clk) begin
    if (start) begin
      cx_ld_addr <= restore_base + ADDR_BITS'(32) + {25'd0, start_group, 12'd0};
    end else if (cx_ld_valid & cx_ld_ready) begin
      cx_ld_addr <= cx_ld_addr + ADDR_BITS'(32);
    end
  end

  // Responses are written straight into the staging buffer: the load/store unit
  // drives them from its response register.
  // import queue
  localparam int QUEUE = 2;

  logic [BEAT_BITS-1:0] queue_data [QUEUE];
  logic [6:0]           queue_index [QUEUE];
  logic                 queue_rd;
  logic                 queue_wr;
  logic [1:0]           queue_count;
  logic                 queue_pop;
  logic                 read_valid;
  logic                 read_buf;
  logic [6:0]           read_entry;
  logic                 drain_read;
  logic                 half_ready;

  // a half drains once all its 64 beats are in
  assign half_ready = drain_index[6] ? write_index[7] : (write_index >= 8'd64);
  assign queue_pop = cx_imp_valid & cx_imp_ready;
  assign drain_read = busy & ~drain_index[7] & half_ready
                    & ((queue_count + 2'(read_valid) - 2'(queue_pop)) < 2'(QUEUE));

  // staging buffers
  logic [1:0]                 ram_ce;
  logic [1:0]                 ram_we;
  logic [1:0][5:0]            ram_addr;
  logic [1:0][BEAT_BITS-1:0]  ram_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign ram_we[b] = rsp_valid & (write_index[6] == 1'(b));
    assign ram_ce[b] = ram_we[b] | (drain_read & (drain_index[6] == 1'(b)));
    assign ram_addr[b] = ram_we[b] ? write_index[5:0] : drain_index[5:0];

    vpu_stage_ram u_ram (
      .clk        (clk),
      .ce         (ram_ce[b]),
      .we         (ram_we[b]),
      .addr       (ram_addr[b]),
      .wdata      (rsp_data),
      .rdata      (ram_rdata[b]),
      .bist_en    (bist_en[b]),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata = ram_rdata;

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_buf <= drain_index[6];
      read_entry <= drain_index[6:0];
    end
    if (read_valid) begin
      queue_data[queue_wr] <= ram_rdata[read_buf];
      queue_index[queue_wr] <= read_entry;
    end
  end

  // beat i of the group is register 4g + i div 32, word i mod 32
  assign cx_imp_valid = queue_count != 2'd0;
  assign cx_imp_data = queue_data[queue_rd];
  assign cx_imp_reg = {group, queue_index[queue_rd][6:5]};
  assign cx_imp_word = queue_index[queue_rd][4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      group <= 3'd0;
      read_index <= 8'd0;
      write_index <= 8'd0;
      drain_index <= 8'd0;
      taken <= 8'd0;
      settle <= 1'b0;
      settle_seen <= 1'b0;
      read_valid <= 1'b0;
      queue_rd <= 1'b0;
      queue_wr <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      done <= 1'b0;
      settle_seen <= settle;
      if (start) begin
        busy <= 1'b1;
        group <= start_group;
        read_index <= 8'd0;
        write_index <= 8'd0;
        drain_index <= 8'd0;
        taken <= 8'd0;
      end else begin
        if (cx_ld_valid & cx_ld_ready) begin
          read_index <= read_index + 8'd1;
        end
        if (rsp_valid) begin
          write_index <= write_index + 8'd1;
        end
        if (drain_read) begin
          drain_index <= drain_index + 8'd1;
        end
        if (busy & lane_taken) begin
          taken <= taken + 8'd1;
          if (taken == 8'd127) begin
            settle <= 1'b1;
          end
        end
        // A lane flags the last word from the cycle after it was taken, and the flag
        // reaches us a cycle later still, so it counts from the second cycle on.
        if (settle & settle_seen & ~lane_pending) begin
          settle <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
      read_valid <= drain_read;
      queue_wr <= queue_wr ^ read_valid;
      queue_rd <= queue_rd ^ queue_pop;
      queue_count <= queue_count + 2'(read_valid) - 2'(queue_pop);
    end
  end

endmodule
