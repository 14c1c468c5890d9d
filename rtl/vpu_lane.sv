// One lane of Kilim-VPU: 2,048 bits of each of the 32 vector registers in eight 1R1W banks,
// SLICES element slices and the engines that feed them. Micro-operations arrive in lockstep with
// the other lanes; the control dispatches them to the arithmetic engine (operand fetch, issue,
// slices, write-back), the import writer and the export reader, which share the banks through
// one read arbiter and per-bank write selection. The lane's BIST engine tests one bank at a time.
module vpu_lane
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    lane_id,

  input  logic                          uop_valid,
  input  uop_t                          uop,
  output logic                          uop_ready,
  output logic                          uop_retire,
  output logic                          lane_busy,

  input  logic                          imp_valid,
  output logic                          imp_ready,
  input  logic                          imp_raw,
  input  logic [4:0]                    imp_reg,
  input  logic [4:0]                    imp_word,
  input  logic [63:0]                   imp_data,
  output logic                          imp_pending,

  input  logic                          exp_ready,
  output logic                          exp_valid,
  output logic                          exp_spill,
  output logic [5:0]                    exp_entry,
  output logic [63:0]                   exp_data,
  output logic [7:0]                    exp_bytes,

  input  logic                          spl_valid,
  output logic                          spl_ready,
  input  logic [2:0]                    spl_group,
  input  logic                          spl_half,
  input  logic [2:0]                    patience,

  output logic                          scl_valid,
  output logic [31:0]                   scl_data,
  output logic [4:0]                    fflags_set,
  output logic [2:0]                    fma_issued,

  input  logic                          bist_start,
  input  logic [2:0]                    bist_bank,
  output logic                          bist_busy,
  output logic                          bist_done,
  output logic                          bist_fail,

  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

  localparam int REQUESTERS = 3 * STREAMS + 3;
  localparam int VD_BASE = 0;
  localparam int VS2_BASE = STREAMS;
  localparam int VS1_BASE = 2 * STREAMS;
  localparam int ARITH_MASK = 3 * STREAMS;
  localparam int IMPORT_MASK = 3 * STREAMS + 1;
  localparam int EXPORT_MASK = 3 * STREAMS + 2;

  // control
  logic arith_ready;
  logic arith_push;
  issue_t arith_issue;
  read_job_t vs1_job;
  read_job_t vs2_job;
  read_job_t vd_job;
  logic vs1_push;
  logic vs2_push;
  logic vd_push;
  mask_job_t arith_mask_job;
  logic arith_mask_push;
  logic import_ready;
  logic import_push;
  transfer_t import_job;
  mask_job_t import_mask_job;
  logic export_ready;
  logic export_push;
  transfer_t export_job;
  mask_job_t export_mask_job;
  logic arith_count_valid;
  logic [TAG_BITS-1:0] arith_count_tag;
  logic [5:0] arith_count;
  logic arith_done;
  logic [TAG_BITS-1:0] arith_done_tag;
  logic import_count_valid;
  logic [TAG_BITS-1:0] import_count_tag;
  logic [5:0] import_count;
  logic import_done;
  logic [TAG_BITS-1:0] import_done_tag;
  logic export_done;
  logic [TAG_BITS-1:0] export_done_tag;
  logic export_count_valid;
  logic [TAG_BITS-1:0] export_count_tag;
  logic [5:0] export_count;
  logic [SLOTS-1:0][5:0] counts;
  logic [TAG_BITS-1:0] head;
  logic [TAG_BITS-1:0] occupancy;
  logic [SLOTS-1:0] exported;
  logic [SLOTS-1:0] finished;
  logic control_busy;

  vpu_lane_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_id            (lane_id),
    .uop_valid          (uop_valid),
    .uop                (uop),
    .uop_ready          (uop_ready),
    .uop_retire         (uop_retire),
    .busy               (control_busy),
    .arith_ready        (arith_ready),
    .arith_push         (arith_push),
    .arith_issue        (arith_issue),
    .vs1_job            (vs1_job),
    .vs1_push           (vs1_push),
    .vs2_job            (vs2_job),
    .vs2_push           (vs2_push),
    .vd_job             (vd_job),
    .vd_push            (vd_push),
    .arith_mask_job     (arith_mask_job),
    .arith_mask_push    (arith_mask_push),
    .import_ready       (import_ready),
    .import_push        (import_push),
    .import_job         (import_job),
    .import_mask_job    (import_mask_job),
    .export_ready       (export_ready),
    .export_push        (export_push),
    .export_job         (export_job),
    .export_mask_job    (export_mask_job),
    .arith_count_valid  (arith_count_valid),
    .arith_count_tag    (arith_count_tag),
    .arith_count        (arith_count),
    .arith_done         (arith_done),
    .arith_done_tag     (arith_done_tag),
    .import_count_valid (import_count_valid),
    .import_count_tag   (import_count_tag),
    .import_count       (import_count),
    .import_done        (import_done),
    .import_done_tag    (import_done_tag),
    .export_done        (export_done),
    .export_done_tag    (export_done_tag),
    .export_count_valid (export_count_valid),
    .export_count_tag   (export_count_tag),
    .export_count       (export_count),
    .counts             (counts),
    .head               (head),
    .occupancy          (occupancy),
    .exported           (exported),
    .finished           (finished)
  );

  // read requests and grants
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0][2:0] request_bank;
  logic [REQUESTERS-1:0][6:0] request_address;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] fill;
  logic [REQUESTERS-1:0][63:0] fill_data;
  logic [7:0] export_candidate;
  logic [7:0][6:0] export_address;
  logic [7:0] export_priority;
  logic export_grant;
  logic [2:0] export_bank;
  logic [7:0] export_pick;
  logic export_fill;
  logic [63:0] export_data;
  logic [7:0] bank_read;
  logic [7:0][6:0] bank_read_address;
  logic [7:0][63:0] bank_data;

  // operand fetch
  logic [STREAMS-1:0][63:0] vs1_word;
  logic [STREAMS-1:0][63:0] vs2_word;
  logic [STREAMS-1:0][63:0] vd_word;
  logic [STREAMS-1:0] vs1_empty;
  logic [STREAMS-1:0] vs2_empty;
  logic [STREAMS-1:0] vd_empty;
  logic [STREAMS-1:0] vs1_pop;
  logic [STREAMS-1:0] vs2_pop;
  logic [STREAMS-1:0] vd_pop;

  vpu_lane_operand_fetch u_fetch_vd (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_push        (vd_push),
    .job             (vd_job),
    .counts          (counts),
    .head            (head),
    .occupancy       (occupancy),
    .request         (request[VD_BASE +: STREAMS]),
    .request_bank    (request_bank[VD_BASE +: STREAMS]),
    .request_address (request_address[VD_BASE +: STREAMS]),
    .grant           (grant[VD_BASE +: STREAMS]),
    .fill            (fill[VD_BASE +: STREAMS]),
    .fill_data       (fill_data[VD_BASE +: STREAMS]),
    .pop             (vd_pop),
    .word            (vd_word),
    .empty           (vd_empty)
  );

  vpu_lane_operand_fetch u_fetch_vs2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_push        (vs2_push),
    .job             (vs2_job),
    .counts          (counts),
    .head            (head),
    .occupancy       (occupancy),
    .request         (request[VS2_BASE +: STREAMS]),
    .request_bank    (request_bank[VS2_BASE +: STREAMS]),
    .request_address (request_address[VS2_BASE +: STREAMS]),
    .grant           (grant[VS2_BASE +: STREAMS]),
    .fill            (fill[VS2_BASE +: STREAMS]),
    .fill_data       (fill_data[VS2_BASE +: STREAMS]),
    .pop             (vs2_pop),
    .word            (vs2_word),
    .empty           (vs2_empty)
  );

  vpu_lane_operand_fetch u_fetch_vs1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_push        (vs1_push),
    .job             (vs1_job),
    .counts          (counts),
    .head            (head),
    .occupancy       (occupancy),
    .request         (request[VS1_BASE +: STREAMS]),
    .request_bank    (request_bank[VS1_BASE +: STREAMS]),
    .request_address (request_address[VS1_BASE +: STREAMS]),
    .grant           (grant[VS1_BASE +: STREAMS]),
    .fill            (fill[VS1_BASE +: STREAMS]),
    .fill_data       (fill_data[VS1_BASE +: STREAMS]),
    .pop             (vs1_pop),
    .word            (vs1_word),
    .empty           (vs1_empty)
  );

  // v0 for masked arithmetic
  logic [63:0] arith_mask_word;
  logic arith_mask_valid;
  logic arith_mask_pop;

  vpu_lane_mask_fetch u_arith_mask (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_push        (arith_mask_push),
    .job             (arith_mask_job),
    .counts          (counts),
    .head            (head),
    .occupancy       (occupancy),
    .request         (request[ARITH_MASK]),
    .request_bank    (request_bank[ARITH_MASK]),
    .request_address (request_address[ARITH_MASK]),
    .grant           (grant[ARITH_MASK]),
    .fill            (fill[ARITH_MASK]),
    .fill_data       (fill_data[ARITH_MASK]),
    .pop             (arith_mask_pop),
    .word            (arith_mask_word),
    .valid           (arith_mask_valid)
  );

  // issue
  logic slice_in_valid;
  logic [5:0] slice_funct6;
  logic [2:0] slice_funct3;
  logic [4:0] slice_vs1_field;
  logic [1:0] slice_sew;
  logic [2:0] slice_frm;
  logic [SLICES-1:0][31:0] slice_a;
  logic [SLICES-1:0][31:0] slice_b;
  logic [SLICES-1:0][31:0] slice_c;
  logic [SLICES-1:0][3:0] slice_mask;
  logic [SLICES-1:0][3:0] slice_active;
  step_t slice_step;
  logic local_in_valid;
  local_t local_op;
  logic [STREAMS-1:0][63:0] local_vs1;
  logic [STREAMS-1:0][63:0] local_vs2;

  vpu_lane_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (arith_push),
    .descriptor      (arith_issue),
    .ready           (arith_ready),
    .counts          (counts),
    .head            (head),
    .occupancy       (occupancy),
    .vs1_word        (vs1_word),
    .vs1_empty       (vs1_empty),
    .vs1_pop         (vs1_pop),
    .vs2_word        (vs2_word),
    .vs2_empty       (vs2_empty),
    .vs2_pop         (vs2_pop),
    .vd_word         (vd_word),
    .vd_empty        (vd_empty),
    .vd_pop          (vd_pop),
    .mask_word       (arith_mask_word),
    .mask_valid      (arith_mask_valid),
    .mask_pop        (arith_mask_pop),
    .slice_valid     (slice_in_valid),
    .slice_funct6    (slice_funct6),
    .slice_funct3    (slice_funct3),
    .slice_vs1_field (slice_vs1_field),
    .slice_sew       (slice_sew),
    .slice_frm       (slice_frm),
    .slice_a         (slice_a),
    .slice_b         (slice_b),
    .slice_c         (slice_c),
    .slice_mask      (slice_mask),
    .slice_active    (slice_active),
    .slice_step      (slice_step),
    .local_valid     (local_in_valid),
    .local_op        (local_op),
    .local_vs1       (local_vs1),
    .local_vs2       (local_vs2),
    .fma_issued      (fma_issued)
  );

  // element slices
  logic [SLICES-1:0] slice_out_valid;
  logic [SLICES-1:0][31:0] slice_result;
  logic [SLICES-1:0][3:0] slice_compare;
  logic [SLICES-1:0][4:0] slice_flags;

  for (genvar c = 0; c < SLICES; c++) begin : g_slice
    vpu_slice u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_in_valid),
      .funct6    (slice_funct6),
      .funct3    (slice_funct3),
      .vs1_field (slice_vs1_field),
      .sew       (slice_sew),
      .frm       (slice_frm),
      .opa       (slice_a[c]),
      .opb       (slice_b[c]),
      .opc       (slice_c[c]),
      .mask_bits (slice_mask[c]),
      .active    (slice_active[c]),
      .out_valid (slice_out_valid[c]),
      .result    (slice_result[c]),
      .cmp_bits  (slice_compare[c]),
      .fflags    (slice_flags[c])
    );
  end

  // lane-local steps
  logic local_out_valid;
  logic [TAG_BITS-1:0] local_tag;
  logic local_last;
  logic [4:0] local_vd;
  logic [4:0] local_word;
  logic [STREAMS-1:0] local_write;
  logic [STREAMS-1:0][63:0] local_data;
  logic [STREAMS-1:0][63:0] local_mask;

  vpu_lane_local u_local (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (local_in_valid),
    .op           (local_op),
    .vs1          (local_vs1),
    .vs2          (local_vs2),
    .out_valid    (local_out_valid),
    .out_tag      (local_tag),
    .out_last     (local_last),
    .out_vd       (local_vd),
    .out_word     (local_word),
    .out_write    (local_write),
    .out_data     (local_data),
    .out_mask     (local_mask),
    .scalar_valid (scl_valid),
    .scalar_data  (scl_data)
  );

  // write-back
  logic [STREAMS-1:0] result_write;
  logic [STREAMS-1:0][2:0] result_bank;
  logic [STREAMS-1:0][6:0] result_address;
  logic [STREAMS-1:0][63:0] result_data;
  logic [STREAMS-1:0][63:0] result_mask;

  vpu_lane_writeback u_writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_step    (slice_step),
    .slice_valid   (slice_out_valid[0]),
    .slice_result  (slice_result),
    .slice_compare (slice_compare),
    .slice_flags   (slice_flags),
    .local_valid   (local_out_valid),
    .local_tag     (local_tag),
    .local_last    (local_last),
    .local_vd      (local_vd),
    .local_word    (local_word),
    .local_write   (local_write),
    .local_data    (local_data),
    .local_mask    (local_mask),
    .write_valid   (result_write),
    .write_bank    (result_bank),
    .write_address (result_address),
    .write_data    (result_data),
    .write_mask    (result_mask),
    .count_valid   (arith_count_valid),
    .count_tag     (arith_count_tag),
    .count         (arith_count),
    .done          (arith_done),
    .done_tag      (arith_done_tag),
    .flags         (fflags_set)
  );

  // import writer
  logic import_write;
  logic [2:0] import_bank;
  logic [6:0] import_address;
  logic [63:0] import_data;
  logic [63:0] import_mask;
  logic export_active;
  logic [TAG_BITS-1:0] export_tag;
  logic [5:0] export_words;

  vpu_lane_importer u_importer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .imp_valid            (imp_valid),
    .imp_ready            (imp_ready),
    .imp_raw              (imp_raw),
    .imp_reg              (imp_reg),
    .imp_word             (imp_word),
    .imp_data             (imp_data),
    .imp_pending          (imp_pending),
    .job_push             (import_push),
    .job                  (import_job),
    .job_ready            (import_ready),
    .mask_job_push        (import_push && import_job.mask_active),
    .mask_job             (import_mask_job),
    .counts               (counts),
    .head                 (head),
    .occupancy            (occupancy),
    .exported             (exported),
    .finished             (finished),
    .export_active        (export_active),
    .export_tag           (export_tag),
    .export_words         (export_words),
    .mask_request         (request[IMPORT_MASK]),
    .mask_request_bank    (request_bank[IMPORT_MASK]),
    .mask_request_address (request_address[IMPORT_MASK]),
    .mask_grant           (grant[IMPORT_MASK]),
    .mask_fill            (fill[IMPORT_MASK]),
    .mask_fill_data       (fill_data[IMPORT_MASK]),
    .busy_valid           (result_write),
    .busy_bank            (result_bank),
    .write_valid          (import_write),
    .write_bank           (import_bank),
    .write_address        (import_address),
    .write_data           (import_data),
    .write_mask           (import_mask),
    .count_valid          (import_count_valid),
    .count_tag            (import_count_tag),
    .count                (import_count),
    .done                 (import_done),
    .done_tag             (import_done_tag)
  );

  // export reader
  logic spilling;

  vpu_lane_exporter u_exporter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .spl_valid            (spl_valid),
    .spl_ready            (spl_ready),
    .spl_group            (spl_group),
    .spl_half             (spl_half),
    .patience             (patience),
    .exp_ready            (exp_ready),
    .job_push             (export_push),
    .job                  (export_job),
    .job_ready            (export_ready),
    .mask_job_push        (export_push && export_job.mask_active),
    .mask_job             (export_mask_job),
    .counts               (counts),
    .head                 (head),
    .occupancy            (occupancy),
    .mask_request         (request[EXPORT_MASK]),
    .mask_request_bank    (request_bank[EXPORT_MASK]),
    .mask_request_address (request_address[EXPORT_MASK]),
    .mask_grant           (grant[EXPORT_MASK]),
    .mask_fill            (fill[EXPORT_MASK]),
    .mask_fill_data       (fill_data[EXPORT_MASK]),
    .candidate            (export_candidate),
    .candidate_address    (export_address),
    .priority_bank        (export_priority),
    .grant                (export_grant),
    .grant_bank           (export_pick),
    .fill                 (export_fill),
    .fill_data            (export_data),
    .exp_valid            (exp_valid),
    .exp_spill            (exp_spill),
    .exp_entry            (exp_entry),
    .exp_data             (exp_data),
    .exp_bytes            (exp_bytes),
    .active               (export_active),
    .active_tag           (export_tag),
    .words_read           (export_words),
    .done                 (export_done),
    .done_tag             (export_done_tag),
    .count_valid          (export_count_valid),
    .count_tag            (export_count_tag),
    .count                (export_count),
    .spilling             (spilling)
  );

  // bank arbiter and read crossbar
  vpu_bank_arbiter #(
    .REQUESTERS (REQUESTERS)
  ) u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request),
    .request_bank     (request_bank),
    .request_address  (request_address),
    .grant            (grant),
    .export_candidate (export_candidate),
    .export_address   (export_address),
    .export_priority  (export_priority),
    .export_grant     (export_grant),
    .export_bank      (export_bank),
    .export_pick      (export_pick),
    .bank_read        (bank_read),
    .bank_address     (bank_read_address)
  );

  vpu_lane_crossbar #(
    .REQUESTERS (REQUESTERS)
  ) u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant        (grant),
    .grant_bank   (request_bank),
    .export_grant (export_grant),
    .export_bank  (export_bank),
    .bank_data    (bank_data),
    .fill         (fill),
    .fill_data    (fill_data),
    .export_fill  (export_fill),
    .export_data  (export_data)
  );

  // memory BIST, started from registers
  logic mbist_start;
  logic mbist_we;
  logic mbist_re;
  logic [6:0] mbist_address;
  logic [63:0] mbist_wdata;
  logic [2:0] bist_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      bist_target <= '0;
    end else begin
      mbist_start <= bist_start && !bist_busy;
      if (bist_start && !bist_busy) begin
        bist_target <= bist_bank;
      end
    end
  end

  vpu_mbist #(
    .ADDR_BITS (7),
    .DATA_BITS (64)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_we    (mbist_we),
    .mem_re    (mbist_re),
    .mem_addr  (mbist_address),
    .mem_wdata (mbist_wdata),
    .mem_rdata (bank_data[bist_target])
  );

  // banks, with write-back ahead of imports on each write port
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write;
    logic [6:0] write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      write = 1'b0;
      write_address = import_address;
      write_data = import_data;
      write_mask = import_mask;
      if (import_write && (import_bank == 3'(b))) begin
        write = 1'b1;
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (result_write[i] && (result_bank[i] == 3'(b))) begin
          write = 1'b1;
          write_address = result_address[i];
          write_data = result_data[i];
          write_mask = result_mask[i];
        end
      end
    end

    vpu_bank_ram u_bank (
      .clk        (clk),
      .ren        (bank_read[b]),
      .raddr      (bank_read_address[b]),
      .rdata      (bank_data[b]),
      .wen        (write),
      .waddr      (write_address),
      .wdata      (write_data),
      .wmask      (write_mask),
      .bist_en    (bist_busy && (bist_target == 3'(b))),
      .bist_we    (mbist_we),
      .bist_re    (mbist_re),
      .bist_addr  (mbist_address),
      .bist_wdata (mbist_wdata)
    );
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= control_busy || spilling || spl_valid;
    end
  end

  assign scan_out = '0;

endmodule
