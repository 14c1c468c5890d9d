// Lane testbench: runs tests/cases/lane/<test>/script.hex at the ports of one lane
`timescale 1ns / 1ps

module vpu_lane_bench;
  import vpu_pkg::*;

  // script records, as model/gen_lane_cases.py writes them
  localparam int FORMAT = 2;
  localparam int UOP_WORDS = (UOP_BITS + 63) / 64;
  localparam int NOTE_WORDS = 3;
  parameter int SCRIPT_DEPTH = 1 << 19;

  localparam logic [7:0] CMD_UOP = 8'h01;
  localparam logic [7:0] CMD_IMPORT = 8'h02;
  localparam logic [7:0] CMD_EXPECT_WORD = 8'h03;
  localparam logic [7:0] CMD_SPILL = 8'h04;
  localparam logic [7:0] CMD_EXPECT_HASH = 8'h05;
  localparam logic [7:0] CMD_EXPECT_SCALAR = 8'h06;
  localparam logic [7:0] CMD_WAIT_IDLE = 8'h07;
  localparam logic [7:0] CMD_EXPECT_FLAGS = 8'h08;
  localparam logic [7:0] CMD_WAIT_PENDING = 8'h09;
  localparam logic [7:0] CMD_KNOB = 8'h0a;
  localparam logic [7:0] CMD_RESET = 8'h0b;
  localparam logic [7:0] CMD_BIST = 8'h0c;
  localparam logic [7:0] CMD_CHECK_GAP = 8'h0d;
  localparam logic [7:0] CMD_EXPECT_FMAS = 8'h0f;
  localparam logic [7:0] CMD_HEADER = 8'h10;
  localparam logic [7:0] CMD_NOTE = 8'h11;
  localparam logic [7:0] CMD_END = 8'hff;

  localparam int KNOB_PATIENCE = 1;
  localparam int KNOB_EXP_READY = 2;

  localparam longint CYCLE_LIMIT = 2000000;
  localparam int STALL_LIMIT = 5000;
  localparam int MARKS = 4096;
  localparam logic [63:0] FNV_START = 64'hcbf2_9ce4_8422_2325;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;

  // in-order words after exp_ready falls, and BIST cycles
  localparam int ORDER_SLACK = 3;
  localparam int BIST_LIMIT = 2600;

  // The interface gives lane_busy no latency; the context engine needs it only before a
  // micro-operation retires, so we ask for it from the third cycle after the transfer.
  localparam int BUSY_DELAY = 3;

  // clock and run state
  real period_ns = 0.9009;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;
  int messages = 40;
  bit verbose = 1'b0;
  bit trace = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("messages=%d", messages));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= messages) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic string describe(input uop_t u);
    return $sformatf("kind %0d vd %0d vs1 %0d vs2 %0d sew %0d eew %0d/%0d vl %0d vstart %0d base %0d masked %b %b %0d",
                     u.kind, u.vd, u.vs1, u.vs2, u.sew, u.vd_eew, u.src_eew, u.vl, u.vstart, u.elem_base, u.masked,
                     u.funct6, u.funct3);
  endfunction

  function automatic logic [63:0] fnv(input logic [63:0] h, input logic [63:0] value, input int count);
    for (int k = 0; k < count; k++) begin
      h = (h ^ {56'd0, value[8*k +: 8]}) * FNV_PRIME;
    end
    return h;
  endfunction

  // lane ports
  logic [1:0]                  lane_id = '0;
  logic                        uop_valid = 1'b0;
  uop_t                        uop = '0;
  logic                        uop_ready;
  logic                        uop_retire;
  logic                        lane_busy;
  logic                        imp_valid = 1'b0;
  logic                        imp_ready;
  logic                        imp_raw = 1'b0;
  logic [4:0]                  imp_reg = '0;
  logic [4:0]                  imp_word = '0;
  logic [63:0]                 imp_data = '0;
  logic                        imp_pending;
  logic                        exp_ready = 1'b1;
  logic                        exp_valid;
  logic                        exp_spill;
  logic [5:0]                  exp_entry;
  logic [63:0]                 exp_data;
  logic [7:0]                  exp_bytes;
  logic                        spl_valid = 1'b0;
  logic                        spl_ready;
  logic [2:0]                  spl_group = '0;
  logic                        spl_half = 1'b0;
  logic [2:0]                  patience = 3'd4;
  logic                        scl_valid;
  logic [31:0]                 scl_data;
  logic [4:0]                  fflags_set;
  logic [2:0]                  fma_issued;
  logic                        bist_start = 1'b0;
  logic [2:0]                  bist_bank = '0;
  logic                        bist_busy;
  logic                        bist_done;
  logic                        bist_fail;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  vpu_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_id    (lane_id),
    .uop_valid  (uop_valid),
    .uop        (uop),
    .uop_ready  (uop_ready),
    .uop_retire (uop_retire),
    .lane_busy  (lane_busy),
    .imp_valid  (imp_valid),
    .imp_ready  (imp_ready),
    .imp_raw    (imp_raw),
    .imp_reg    (imp_reg),
    .imp_word   (imp_word),
    .imp_data   (imp_data),
    .imp_pending(imp_pending),
    .exp_ready  (exp_ready),
    .exp_valid  (exp_valid),
    .exp_spill  (exp_spill),
    .exp_entry  (exp_entry),
    .exp_data   (exp_data),
    .exp_bytes  (exp_bytes),
    .spl_valid  (spl_valid),
    .spl_ready  (spl_ready),
    .spl_group  (spl_group),
    .spl_half   (spl_half),
    .patience   (patience),
    .scl_valid  (scl_valid),
    .scl_data   (scl_data),
    .fflags_set (fflags_set),
    .fma_issued (fma_issued),
    .bist_start (bist_start),
    .bist_bank  (bist_bank),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // restore data of a seeded fill, the same as the generator's
  function automatic logic [63:0] seeded_word(input logic [63:0] seed, input logic [4:0] r, input logic [4:0] w);
    logic [63:0] x;
    x = {8'd0, seed[43:0], r, w, lane_id};
    x = x + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  // queued stimulus and expectations
  typedef struct {
    logic [UOP_BITS-1:0] bits;
    int                  gap;
    int                  mark;
  } uop_entry_t;

  typedef struct {
    logic        raw;
    logic [4:0]  register;
    logic [4:0]  word;
    logic [63:0] data;
    int          gap;
    longint      after_exports;
    longint      after_uops;
  } import_entry_t;

  typedef struct {
    logic [2:0]  group;
    logic        half;
    int          bound;
    int          gap;
    logic [63:0] hash;
  } spill_entry_t;

  // one expected in-order word, or a run of words checked by their hash
  typedef struct {
    bit          by_hash;
    int          count;
    logic [63:0] data;
    logic [63:0] care;
    logic [7:0]  bytes;
    logic [7:0]  bytes_care;
    logic [5:0]  entry;
    logic [4:0]  register;
  } export_entry_t;

  typedef struct {
    int     mark;
    longint sent;
    uop_t   uop;
  } flight_entry_t;

  uop_entry_t    uop_queue [$];
  import_entry_t import_queue [$];
  spill_entry_t  spill_queue [$];
  export_entry_t export_queue [$];
  logic [63:0]   scalar_queue [$];
  flight_entry_t flight [$];

  longint      uops_sent = 0;
  longint      uops_retired = 0;
  longint      exports_seen = 0;
  longint      last_uop_cycle = -100;
  longint      last_import_cycle = -100;
  longint      last_raw_cycle = -100;
  longint      last_spill_cycle = -100;
  longint      last_progress = 0;
  longint      retire_cycle [MARKS];
  bit          retire_seen [MARKS];
  logic [4:0]  flags_seen = '0;
  longint      fmas_seen = 0;
  longint      fma_first = -1;
  longint      fma_last = -1;
  int          exp_ready_mode = 0;
  logic [15:0] lfsr = 16'hace1;
  int          words_while_low = 0;
  logic        raw_taken = 1'b0;
  int          reset_edges = 0;
  logic [63:0] export_hash = FNV_START;
  int          hash_words = 0;

  // spill half in progress, whose group and half the bench keeps for its messages
  bit          spill_active = 1'b0;
  longint      spill_start = 0;
  int          spill_bound = 0;
  int          spill_words = 0;
  logic [63:0] spill_hash = '0;
  logic [63:0] spill_seen = '0;
  logic [63:0] spill_data [64];
  logic [2:0]  spill_group = '0;
  logic        spill_half = 1'b0;

  task automatic check_export();
    // The comparisons below take an unknown bit for a match, so a four-state run checks for them first.
    if ($isunknown({exp_data, exp_bytes, exp_entry})) begin
      fail($sformatf("in-order export %0d has unknown bits: %h bytes %b entry %h", exports_seen, exp_data, exp_bytes,
                     exp_entry));
    end
    if (export_queue.size() == 0) begin
      fail($sformatf("unexpected in-order export %h", exp_data));
    end else if (export_queue[0].by_hash) begin
      export_hash = fnv(fnv(fnv(export_hash, exp_data, 8), {56'd0, exp_bytes}, 1), {58'd0, exp_entry}, 1);
      hash_words++;
      if (hash_words == export_queue[0].count) begin
        if (export_hash != export_queue[0].data) begin
          fail($sformatf("in-order words %0d to %0d (v%0d) differ from the model; KILIM_LANE_WORDS=1 names them",
                         exports_seen + 1 - hash_words, exports_seen, export_queue[0].register));
        end
        export_hash = FNV_START;
        hash_words = 0;
        void'(export_queue.pop_front());
      end
    end else begin
      if (((exp_data ^ export_queue[0].data) & export_queue[0].care) != '0
          || ((exp_bytes ^ export_queue[0].bytes) & export_queue[0].bytes_care) != '0
          || exp_entry != export_queue[0].entry) begin
        fail($sformatf("in-order export %0d is v%0d word %0d %h bytes %b, expected word %0d %h bytes %b (care %h %b)",
                       exports_seen, export_queue[0].register, exp_entry, exp_data, exp_bytes, export_queue[0].entry,
                       export_queue[0].data, export_queue[0].bytes, export_queue[0].care, export_queue[0].bytes_care));
      end
      void'(export_queue.pop_front());
    end
  endtask

  task automatic check_spill_word();
    if ($isunknown({exp_data, exp_entry})) begin
      fail($sformatf("spill word has unknown bits: %h entry %h", exp_data, exp_entry));
    end
    if (!spill_active) begin
      fail($sformatf("spill word for entry %0d outside a spill half", exp_entry));
    end else if (spill_seen[exp_entry]) begin
      fail($sformatf("spill entry %0d exported twice", exp_entry));
    end else begin
      spill_seen[exp_entry] = 1'b1;
      spill_data[exp_entry] = exp_data;
      spill_words++;
      if (spill_words == 64) begin
        logic [63:0] h;
        h = FNV_START;
        for (int e = 0; e < 64; e++) begin
          h = fnv(h, spill_data[e], 8);
        end
        if (h != spill_hash) begin
          fail($sformatf("spill half of v%0d and v%0d differs from the model", 4 * spill_group + 2 * spill_half,
                         4 * spill_group + 2 * spill_half + 1));
        end
        if (verbose) begin
          $display("spill half of %0d cycles (bound %0d, patience %0d)", cycle - spill_start, spill_bound, patience);
        end
        if (spill_bound != 0 && cycle - spill_start > spill_bound) begin
          fail($sformatf("spill half took %0d cycles, at most %0d allowed", cycle - spill_start, spill_bound));
        end
        spill_active = 1'b0;
      end
    end
  endtask

  // Monitors and drivers. Everything here samples the lane's outputs as they were in the
  // cycle that this edge ends, and drives its inputs for the next cycle, as the top's flops do.
  always @(posedge clk) begin
    if (!rst_n) begin
      // at power-up the flops hold any value until an edge has let the reset act
      reset_edges++;
      if (reset_edges >= 2
          && (uop_ready || imp_ready || spl_ready || exp_valid || scl_valid || uop_retire || imp_pending)) begin
        fail("a ready or valid output is high during reset");
      end
      uop_valid <= 1'b0;
      imp_valid <= 1'b0;
      spl_valid <= 1'b0;
      raw_taken <= 1'b0;
    end else begin
      reset_edges = 0;
      if ($isunknown({uop_ready, uop_retire, lane_busy, imp_ready, imp_pending, exp_valid, exp_valid && exp_spill,
                      spl_ready, scl_valid})) begin
        fail("a ready, valid or busy output is unknown");
      end
      if (uop_retire || exp_valid || scl_valid || uop_valid || imp_valid || (spl_valid && spl_ready)) begin
        last_progress = cycle;
      end

      // retires, in order
      if (uop_retire) begin
        if (flight.size() == 0) begin
          fail("uop_retire without a micro-operation in flight");
        end else begin
          if (flight[0].mark != 0) begin
            retire_cycle[flight[0].mark] = cycle;
            retire_seen[flight[0].mark] = 1'b1;
          end
          void'(flight.pop_front());
          uops_retired++;
          if (trace) begin
            $display("trace %0d: retire %0d", cycle, uops_retired);
          end
        end
      end

      if (!lane_busy && ((flight.size() != 0 && cycle - flight[0].sent >= BUSY_DELAY)
                         || (spill_active && cycle - spill_start >= BUSY_DELAY))) begin
        fail($sformatf("lane_busy is low with %0d micro-operations in flight and spill %b", flight.size(),
                       spill_active));
      end

      if (raw_taken && !imp_pending) begin
        fail("imp_pending is low in the cycle after a restore word was taken");
      end
      raw_taken <= imp_valid && imp_raw;

      // exports
      if (exp_valid && exp_spill) begin
        check_spill_word();
      end
      if (exp_valid && !exp_spill) begin
        check_export();
        exports_seen++;
        if (!exp_ready) begin
          words_while_low++;
          if (words_while_low > ORDER_SLACK) begin
            fail("more than three in-order words after exp_ready fell");
          end
        end
      end
      if (exp_ready) begin
        words_while_low = 0;
      end

      // scalar results
      if (scl_valid) begin
        if ($isunknown(scl_data)) begin
          fail($sformatf("scalar result has unknown bits: %h", scl_data));
        end
        if (scalar_queue.size() == 0) begin
          fail($sformatf("unexpected scalar result %h", scl_data));
        end else begin
          if (((scl_data ^ scalar_queue[0][31:0]) & scalar_queue[0][63:32]) != '0) begin
            fail($sformatf("scalar result %h, expected %h (care %h)", scl_data, scalar_queue[0][31:0],
                           scalar_queue[0][63:32]));
          end
          void'(scalar_queue.pop_front());
        end
      end

      if ($isunknown({fflags_set, fma_issued})) begin
        fail($sformatf("fflags_set %b or fma_issued %b has unknown bits", fflags_set, fma_issued));
      end
      flags_seen = flags_seen | fflags_set;
      fmas_seen = fmas_seen + longint'(fma_issued);
      if (fma_issued != '0) begin
        if (fma_first < 0) begin
          fma_first = cycle;
        end
        fma_last = cycle;
      end

      // spill halves, held until the lane takes them; the group and half mean nothing after that
      if (spl_valid && spl_ready) begin
        spl_valid <= 1'b0;
        spl_group <= lfsr[2:0];
        spl_half <= lfsr[3];
        last_spill_cycle = cycle;
        if (spill_active) begin
          fail("spl_ready is high before the previous spill half has ended");
        end
        spill_active = 1'b1;
        spill_group = spl_group;
        spill_half = spl_half;
        spill_start = cycle;
        spill_words = 0;
        spill_seen = '0;
        spill_bound = spill_queue[0].bound;
        spill_hash = spill_queue[0].hash;
        void'(spill_queue.pop_front());
      end else if (!spl_valid && spill_queue.size() != 0 && cycle + 1 - last_spill_cycle >= spill_queue[0].gap) begin
        spl_valid <= 1'b1;
        spl_group <= spill_queue[0].group;
        spl_half <= spill_queue[0].half;
      end

      // import words, never in the cycle of their own micro-operation
      // words and micro-operations are noise in cycles without valid
      imp_valid <= 1'b0;
      imp_raw <= lfsr[4];
      imp_reg <= lfsr[9:5];
      imp_word <= lfsr[14:10];
      imp_data <= {4{lfsr}};
      if (import_queue.size() != 0 && imp_ready && cycle + 1 - last_import_cycle >= import_queue[0].gap
          && uops_sent >= import_queue[0].after_uops && exports_seen >= import_queue[0].after_exports) begin
        imp_valid <= 1'b1;
        imp_raw <= import_queue[0].raw;
        imp_reg <= import_queue[0].register;
        imp_word <= import_queue[0].word;
        imp_data <= import_queue[0].data;
        last_import_cycle = cycle + 1;
        if (import_queue[0].raw) begin
          last_raw_cycle = cycle + 1;
        end
        void'(import_queue.pop_front());
      end

      // micro-operations, on the lane's ready of the cycle before, as the top registers it
      uop_valid <= 1'b0;
      uop <= uop_t'(UOP_BITS'({16{lfsr}}));
      if (uop_queue.size() != 0 && uop_ready && cycle + 1 - last_uop_cycle >= uop_queue[0].gap) begin
        if (trace) begin
          $display("trace %0d: send %0d %s", cycle + 1, uops_sent + 1, describe(uop_t'(uop_queue[0].bits)));
        end
        uop_valid <= 1'b1;
        uop <= uop_t'(uop_queue[0].bits);
        flight.push_back('{mark: uop_queue[0].mark, sent: cycle + 1, uop: uop_t'(uop_queue[0].bits)});
        last_uop_cycle = cycle + 1;
        uops_sent++;
        void'(uop_queue.pop_front());
      end

      // export back-pressure
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (exp_ready_mode == 0) begin
        exp_ready <= 1'b1;
      end else begin
        exp_ready <= (int'(lfsr[7:0]) % exp_ready_mode) != 0;
      end
    end
  end

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("error: watchdog: the run passed %0d cycles", CYCLE_LIMIT);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // waits of the script
  function automatic bit quiet();
    return uop_queue.size() == 0 && import_queue.size() == 0 && spill_queue.size() == 0 && !spl_valid
      && !spill_active && flight.size() == 0 && !lane_busy && !imp_pending && !uop_valid && !imp_valid;
  endfunction

  task automatic wait_idle(input int pc);
    int calm;
    calm = 0;
    last_progress = cycle;
    while (calm < 2) begin
      @(negedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("record %0d: the lane stopped (%0d queued, %0d in flight, busy %b, pending %b, spill %b)",
                       pc, uop_queue.size(), flight.size(), lane_busy, imp_pending, spill_active));
        $display("  %0d sent, %0d retired, %0d in-order words, %0d import words queued", uops_sent, uops_retired,
                 exports_seen, import_queue.size());
        foreach (flight[i]) begin
          $display("  in flight: %s", describe(flight[i].uop));
        end
        break;
      end
    end
    if (export_queue.size() != 0) begin
      fail($sformatf("record %0d: expected in-order words never came", pc));
      export_queue.delete();
    end
    if (scalar_queue.size() != 0) begin
      fail($sformatf("record %0d: %0d expected scalar results never came", pc, scalar_queue.size()));
      scalar_queue.delete();
    end
  endtask

  // As the context engine does, look at imp_pending from the second cycle after the last
  // restore word; the next micro-operation may then come in the following cycle.
  task automatic wait_pending(input int pc);
    last_progress = cycle;
    while (import_queue.size() != 0 || imp_valid || cycle < last_raw_cycle + 2 || imp_pending) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("record %0d: imp_pending stayed high", pc));
        break;
      end
    end
  endtask

  task automatic flush();
    uop_queue.delete();
    import_queue.delete();
    spill_queue.delete();
    export_queue.delete();
    scalar_queue.delete();
    flight.delete();
    spill_active = 1'b0;
    uops_sent = 0;
    uops_retired = 0;
    exports_seen = 0;
    export_hash = FNV_START;
    hash_words = 0;
    flags_seen = '0;
    fmas_seen = 0;
    fma_first = -1;
    fma_last = -1;
    words_while_low = 0;
  endtask

  // The bank select changes in the start cycle alone, so a run on the bank of the cycle
  // before shows as damage in the wrong bank.
  task automatic bist(input int pc, input logic [2:0] bank, input logic [2:0] previous);
    int waited;
    bit seen_busy;
    bist_bank = previous;
    @(negedge clk);
    bist_bank = bank;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    bist_bank = previous;
    waited = 0;
    seen_busy = 1'b0;
    while (!(seen_busy && !bist_busy)) begin
      seen_busy = seen_busy | bist_busy;
      @(negedge clk);
      waited++;
      if (waited > BIST_LIMIT) begin
        fail($sformatf("record %0d: BIST of bank %0d did not end within %0d cycles", pc, bank, BIST_LIMIT));
        break;
      end
    end
    if (!bist_done || bist_fail) begin
      fail($sformatf("record %0d: BIST of bank %0d ended with done %b, fail %b", pc, bank, bist_done, bist_fail));
    end
  endtask

  // script
  logic [63:0] script [SCRIPT_DEPTH];

  initial begin
    string test;
    string path;
    string text;
    logic [63:0] head;
    logic [7:0] command;
    logic [7:0] flags;
    logic [23:0] a;
    logic [23:0] b;
    logic [64*UOP_WORDS-1:0] wide;
    longint count;
    int pc;
    int words;
    bit done;

    for (int m = 0; m < MARKS; m++) begin
      retire_seen[m] = 1'b0;
      retire_cycle[m] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      script[i] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
      wait (1'b0);
    end
    path = {"tests/cases/lane/", test, "/script.hex"};
    $readmemh(path, script);
    count = longint'(script[1]);
    if (script[0][63:56] != CMD_HEADER || script[0][23:0] != 24'(FORMAT) || script[2] != 64'(UOP_BITS)
        || count < 4 || count > SCRIPT_DEPTH || script[count-1][63:56] != CMD_END) begin
      $display("error: %s is missing, cut short, or written for another format or micro-operation", path);
      $display("BENCH FAIL: no script");
      $finish;
      wait (1'b0);
    end
    lane_id = script[0][25:24];
    $display("run %s: %0d words at lane %0d, clock %0.4f ns", test, count, lane_id, period_ns);

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    done = 1'b0;
    pc = 3;
    while (pc < count && !done) begin
      head = script[pc];
      command = head[63:56];
      flags = head[55:48];
      a = head[47:24];
      b = head[23:0];
      case (command)
        CMD_UOP: begin
          for (int k = 0; k < UOP_WORDS; k++) begin
            wide[64*k +: 64] = script[pc + 1 + k];
          end
          uop_queue.push_back('{bits: wide[UOP_BITS-1:0], gap: int'(a), mark: int'(b)});
          pc += 1 + UOP_WORDS;
        end
        CMD_IMPORT: begin
          words = int'(script[pc + 1][63:56]);
          for (int k = 0; k < words; k++) begin
            import_queue.push_back('{raw: flags[0], register: a[12:8], word: 5'(k),
                                     data: flags[1] ? seeded_word(script[pc + 2], a[12:8], 5'(k)) : script[pc + 2 + k],
                                     gap: int'(a[23:16]), after_exports: longint'(script[pc + 1][55:0]),
                                     after_uops: longint'(b)});
          end
          pc += flags[1] ? 3 : 2 + words;
        end
        CMD_EXPECT_WORD: begin
          export_queue.push_back('{by_hash: 1'b0, count: 1, data: script[pc + 1], care: script[pc + 2],
                                   bytes: script[pc + 3][7:0], bytes_care: script[pc + 3][15:8], entry: b[5:0],
                                   register: a[4:0]});
          pc += 4;
        end
        CMD_EXPECT_HASH: begin
          export_queue.push_back('{by_hash: 1'b1, count: int'(b), data: script[pc + 1], care: '1, bytes: '0,
                                   bytes_care: '0, entry: '0, register: a[4:0]});
          pc += 2;
        end
        CMD_SPILL: begin
          spill_queue.push_back('{group: a[3:1], half: a[0], bound: int'(b), gap: int'(script[pc + 1]),
                                  hash: script[pc + 2]});
          pc += 3;
        end
        CMD_EXPECT_SCALAR: begin
          scalar_queue.push_back(script[pc + 1]);
          pc += 2;
        end
        CMD_WAIT_IDLE: begin
          wait_idle(pc);
          pc += 1;
        end
        CMD_EXPECT_FLAGS: begin
          if (flags_seen != a[4:0]) begin
            fail($sformatf("record %0d: FP flags raised %b, expected %b", pc, flags_seen, a[4:0]));
          end
          flags_seen = '0;
          pc += 1;
        end
        CMD_EXPECT_FMAS: begin
          longint window;
          if (fmas_seen != longint'(a)) begin
            fail($sformatf("record %0d: %0d FMA element operations issued, expected %0d", pc, fmas_seen, a));
          end
          window = fma_last - fma_first + 1;
          if (verbose && fmas_seen != 0) begin
            $display("%0d FMA element operations in %0d cycles", fmas_seen, window);
          end
          if (fmas_seen != 0 && fmas_seen * 100 < longint'(b) * window * SLICES) begin
            fail($sformatf("record %0d: %0d FMA element operations in %0d cycles, under %0d%% of %0d a cycle", pc,
                           fmas_seen, window, b, SLICES));
          end
          fmas_seen = 0;
          fma_first = -1;
          fma_last = -1;
          pc += 1;
        end
        CMD_WAIT_PENDING: begin
          wait_pending(pc);
          pc += 1;
        end
        CMD_KNOB: begin
          case (int'(a))
            KNOB_PATIENCE: patience = b[2:0];
            KNOB_EXP_READY: exp_ready_mode = int'(b);
            default: fail($sformatf("record %0d: unknown knob %0d", pc, a));
          endcase
          pc += 1;
        end
        CMD_RESET: begin
          repeat (int'(b)) @(negedge clk);
          rst_n = 1'b0;
          flush();
          repeat (int'(a)) @(negedge clk);
          rst_n = 1'b1;
          pc += 1;
        end
        CMD_BIST: begin
          bist(pc, a[2:0], b[2:0]);
          pc += 1;
        end
        CMD_CHECK_GAP: begin
          int first;
          int second;
          int reference_first;
          int reference_second;
          longint gap;
          longint reference;
          first = int'(script[pc + 1][63:48]);
          second = int'(script[pc + 1][47:32]);
          reference_first = int'(script[pc + 1][31:16]);
          reference_second = int'(script[pc + 1][15:0]);
          if (!retire_seen[first] || !retire_seen[second] || !retire_seen[reference_first]
              || !retire_seen[reference_second]) begin
            fail($sformatf("record %0d: a timed micro-operation never retired", pc));
          end else begin
            gap = retire_cycle[second] - retire_cycle[first];
            reference = retire_cycle[reference_second] - retire_cycle[reference_first];
            if (verbose) begin
              $display("chain of %0d cycles, %0d in the reference pair", gap, reference);
            end
            if (gap > reference + longint'(a)) begin
              fail($sformatf("record %0d: the consumer retired %0d cycles after its producer, %0d in the %s",
                             pc, gap, reference, "reference pair"));
            end
          end
          pc += 2;
        end
        CMD_NOTE: begin
          if (verbose) begin
            text = "";
            for (int k = 0; k < 8 * NOTE_WORDS; k++) begin
              text = {text, string'(script[pc + 1 + k / 8][8 * (7 - k % 8) +: 8])};
            end
            $display("cycle %0d: %s", cycle, text);
          end
          pc += 1 + NOTE_WORDS;
        end
        CMD_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("record %0d: unknown command %h", pc, command));
          done = 1'b1;
        end
      endcase
    end

    $display("%0d micro-operations retired since the last reset, %0d in-order words, %0d cycles", uops_retired,
             exports_seen, cycle);
    if (!done) begin
      fail("the script ended without its end record");
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
