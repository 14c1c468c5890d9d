// Unit bench of the context engine: switch handshake, header write and read, spill
// beats and their save-area addresses, spill time, restore on first use, a switch to a
// fresh context and the dirty bits after a fresh restore and after a core reset. Lanes,
// load/store unit and L2 are models in the bench.
module tb_vpu_context;
  import vpu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  localparam logic [39:0] BASE_A = 40'h10_0000_0000;
  localparam logic [39:0] BASE_B = 40'h20_0000_0000;

  logic                   ctx_valid;
  logic                   ctx_ready;
  logic [ADDR_BITS-1:0]   ctx_save_base;
  logic [ADDR_BITS-1:0]   ctx_restore_base;
  logic                   ctx_fresh;
  logic                   ctx_spill_busy;
  logic                   ctx_spill_done;
  logic [GROUPS-1:0]      grp_need;
  logic [GROUPS-1:0]      grp_restored;
  logic [GROUPS-1:0]      grp_write;
  logic                   seq_idle;
  logic                   ctx_hold;
  logic [86:0]            hdr_state;
  logic                   hdr_load_valid;
  logic [86:0]            hdr_load;
  logic                   cx_st_valid;
  logic                   cx_st_ready;
  logic                   cx_st_pending;
  logic [ADDR_BITS-1:0]   cx_st_addr;
  logic [BEAT_BITS-1:0]   cx_st_data;
  logic                   cx_ld_valid;
  logic                   cx_ld_ready;
  logic [ADDR_BITS-1:0]   cx_ld_addr;
  logic                   cx_rsp_valid;
  logic [BEAT_BITS-1:0]   cx_rsp_data;
  logic                   cx_imp_valid;
  logic                   cx_imp_ready;
  logic [4:0]             cx_imp_reg;
  logic [4:0]             cx_imp_word;
  logic [BEAT_BITS-1:0]   cx_imp_data;
  logic [LANES-1:0]       exp_valid;
  logic [LANES-1:0]       exp_spill;
  logic [LANES-1:0][5:0]  exp_entry;
  logic [LANES-1:0][63:0] exp_data;
  logic                   spl_valid;
  logic [2:0]             spl_group;
  logic                   spl_half;
  logic [LANES-1:0]       spl_ready;
  logic                   imp_valid;
  logic                   imp_raw;
  logic [LANES-1:0]       imp_pending;
  logic                   bist_en;
  logic [1:0]             bist_sel;
  logic                   bist_ce;
  logic                   bist_we;
  logic [5:0]             bist_addr;
  logic [BEAT_BITS-1:0]   bist_wdata;
  logic [BEAT_BITS-1:0]   bist_rdata;
  logic                   restore_busy;
  logic                   cnt_spill;
  logic                   cnt_restore;

  vpu_context u_ctx (.*);

  assign bist_en = 1'b0;
  assign bist_sel = 2'd0;
  assign bist_ce = 1'b0;
  assign bist_we = 1'b0;
  assign bist_addr = '0;
  assign bist_wdata = '0;

  int cycle;
  int errors;
  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string name, input logic ok);
    if (!ok) begin
      $display("ERROR %s", name);
      errors++;
    end
  endtask

  // register file of the four lanes: regs[r][w] is the 256-bit beat w of register r
  logic [BEAT_BITS-1:0] regs [32][32];

  function automatic logic [BEAT_BITS-1:0] pattern(input int owner, input int r, input int w);
    logic [BEAT_BITS-1:0] beat;
    for (int l = 0; l < LANES; l++) begin
      beat[64*l +: 64] = {8'(owner), 8'(r), 8'(w), 8'(l), 32'h5a5a_0000 + 32'(owner * 4096 + r * 32 + w)};
    end
    return beat;
  endfunction

  // lane model: spill halves are exported in a scrambled order, same in every lane
  logic       export_busy;
  int         export_delay;
  int         export_index;
  logic [2:0] export_group;
  logic       export_half;
  logic       export_stall;

  always_ff @(posedge clk) begin
    exp_valid <= '0;
    exp_spill <= '0;
    if (!rst_n) begin
      export_busy <= 1'b0;
    end else if (spl_valid && spl_ready == '1) begin
      export_busy <= 1'b1;
      export_delay <= 2;
      export_index <= 0;
      export_group <= spl_group;
      export_half <= spl_half;
    end else if (export_busy) begin
      if (export_delay > 0) begin
        export_delay <= export_delay - 1;
      end else if (!export_stall) begin
        automatic int e = (export_index * 37 + 11) % 64;
        automatic int r = 4 * export_group + 2 * export_half + e / 32;
        exp_valid <= '1;
        exp_spill <= '1;
        for (int l = 0; l < LANES; l++) begin
          exp_entry[l] <= 6'(e);
          exp_data[l] <= regs[r][e % 32][64*l +: 64];
        end
        export_index <= export_index + 1;
        if (export_index == 63) begin
          export_busy <= 1'b0;
        end
      end
    end
  end

  // the lanes' export reader also leaves spill readiness for in-order exports now and then
  logic ordered_export;

  assign spl_ready = (export_busy || ordered_export) ? '0 : '1;

  // L2 model with in-order load responses
  logic [BEAT_BITS-1:0] l2 [logic [34:0]];
  logic [ADDR_BITS-1:0] stores [$];
  int                   load_due [$];
  logic [ADDR_BITS-1:0] load_addr [$];
  logic                 store_stall;
  int                   last_spill_store;
  int                   header_store_at;
  int                   first_spill_store;

  // The load/store unit holds up to two stores in its port registers, and L2 takes one
  // in each cycle that it does not stall. cx_st_pending is high while a store waits there.
  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [BEAT_BITS-1:0] data;
    logic                 spill;
  } port_store_t;

  port_store_t st_port [$];
  int          st_held;
  int          last_l2_store;

  assign cx_st_ready = st_held < 2;
  assign cx_st_pending = st_held != 0;
  assign cx_ld_ready = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      st_port.delete();
    end else begin
      if (st_port.size() != 0 && !store_stall) begin
        l2[st_port[0].addr[39:5]] = st_port[0].data;
        stores.push_back(st_port[0].addr);
        last_l2_store <= cycle;
        if (st_port[0].spill) begin
          last_spill_store <= cycle;
          if (first_spill_store < 0) begin
            first_spill_store <= cycle;
          end
        end else begin
          header_store_at <= cycle;
        end
        void'(st_port.pop_front());
      end
      if (cx_st_valid && cx_st_ready) begin
        st_port.push_back('{cx_st_addr, cx_st_data, cnt_spill});
      end
    end
    st_held <= st_port.size();
  end

  // ctx_spill_done comes once L2 has taken every store, at most three cycles later
  always @(posedge clk) begin
    if (rst_n && ctx_spill_done) begin
      if (st_held != 0) begin
        $display("ERROR ctx_spill_done while %0d stores wait for L2", st_held);
        errors++;
      end else if (cycle - last_l2_store > 3) begin
        $display("ERROR ctx_spill_done %0d cycles after the last store", cycle - last_l2_store);
        errors++;
      end
    end
  end

  always_ff @(posedge clk) begin
    cx_rsp_valid <= 1'b0;
    if (cx_ld_valid && cx_ld_ready) begin
      load_due.push_back(cycle + 8);
      load_addr.push_back(cx_ld_addr);
    end
    if (!rst_n) begin
      load_due.delete();
      load_addr.delete();
    end else if (load_due.size() != 0 && load_due[0] <= cycle) begin
      automatic logic [39:0] a = load_addr.pop_front();
      void'(load_due.pop_front());
      cx_rsp_valid <= 1'b1;
      cx_rsp_data <= l2.exists(a[39:5]) ? l2[a[39:5]] : '0;
    end
  end

  // load/store unit model for restore words: the lanes take them a cycle later, queue
  // them and write each, in order, 2 to 6 cycles after taking it, as a bank frees up
  typedef struct {
    logic [4:0]           r;
    logic [4:0]           w;
    logic [BEAT_BITS-1:0] data;
    int                   due;
  } lane_word_t;

  logic       import_stall;
  int         imported [GROUPS];
  logic [4:0] import_reg;
  logic [4:0] import_word;
  logic [BEAT_BITS-1:0] import_data;
  lane_word_t lane_queue [$];

  assign cx_imp_ready = !import_stall;

  always @(posedge clk) begin
    imp_valid <= cx_imp_valid && cx_imp_ready;
    imp_raw <= cx_imp_valid && cx_imp_ready;
    import_reg <= cx_imp_reg;
    import_word <= cx_imp_word;
    import_data <= cx_imp_data;
    if (!rst_n) begin
      lane_queue.delete();
    end else begin
      if (lane_queue.size() != 0 && lane_queue[0].due <= cycle) begin
        regs[lane_queue[0].r][lane_queue[0].w] <= lane_queue[0].data;
        imported[lane_queue[0].r / 4] <= imported[lane_queue[0].r / 4] + 1;
        void'(lane_queue.pop_front());
      end
      if (imp_valid && imp_raw) begin
        lane_queue.push_back('{import_reg, import_word, import_data, cycle + 2 + int'($urandom % 5)});
      end
    end
    imp_pending <= (lane_queue.size() != 0) ? '1 : '0;
  end

  // restored bits rise only after all 128 words of the group were written in the lanes
  logic [GROUPS-1:0] restored_seen;
  logic              restore_check;

  always_ff @(posedge clk) begin
    restored_seen <= grp_restored;
    if (restore_check) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (grp_restored[g] && !restored_seen[g] && imported[g] != 128) begin
          $display("ERROR group %0d restored after %0d words", g, imported[g]);
          errors++;
        end
      end
    end
  end

  // random back-pressure on L2 stores and lane exports
  logic stress;

  always_ff @(posedge clk) begin
    store_stall <= stress && (($urandom % 4) == 0);
    ordered_export <= stress && (($urandom % 3) == 0);
    export_stall <= stress && (($urandom % 8) == 0);
  end

  // switch handshake
  int accepted_at;

  task automatic switch_to(input logic [39:0] save, input logic [39:0] restore, input logic fresh);
    @(negedge clk);
    ctx_valid = 1'b1;
    ctx_save_base = save;
    ctx_restore_base = restore;
    ctx_fresh = fresh;
    while (!ctx_ready) @(negedge clk);
    accepted_at = cycle;
    @(negedge clk);
    ctx_valid = 1'b0;
  endtask

  logic [BEAT_BITS-1:0] image_a [32][32];
  logic [86:0]          header_a;
  logic [86:0]          header_b;
  int                   spill_cycles;
  int                   bad;
  int                   timeout;

  initial begin
    errors = 0;
    cycle = 0;
    ctx_valid = 1'b0;
    ctx_save_base = '0;
    ctx_restore_base = '0;
    ctx_fresh = 1'b0;
    grp_need = '0;
    grp_write = '0;
    seq_idle = 1'b1;
    hdr_state = '0;
    export_busy = 1'b0;
    stress = 1'b0;
    ordered_export = 1'b0;
    import_stall = 1'b0;
    restore_check = 1'b0;
    first_spill_store = -1;
    for (int g = 0; g < GROUPS; g++) begin
      imported[g] = 0;
    end

    // context A in the registers, context B's image at BASE_B
    for (int r = 0; r < 32; r++) begin
      for (int w = 0; w < 32; w++) begin
        regs[r][w] = pattern(1, r, w);
        image_a[r][w] = regs[r][w];
        l2[35'((BASE_B + 40'd32 + 40'(r * 1024 + w * 32)) >> 5)] = pattern(2, r, w);
      end
    end
    header_a = {14'd256, 1'b0, 8'h12, 64'h0123_4567_89ab_cdef};
    header_b = {14'd77, 1'b0, 8'h0b, 64'hfedc_ba98_7654_3210};
    l2[35'(BASE_B >> 5)] = {169'd0, header_b};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check("reset: all restored", grp_restored == '1 && !ctx_spill_busy);
    restore_check = 1'b1;

    // context A writes every group
    grp_write = '1;
    @(negedge clk);
    grp_write = '0;
    hdr_state = header_a;

    // no switch while the sequencer is busy
    seq_idle = 1'b0;
    ctx_valid = 1'b1;
    ctx_save_base = BASE_A;
    ctx_restore_base = BASE_B;
    repeat (10) @(negedge clk);
    check("switch waits for an idle sequencer", !ctx_ready && ctx_hold);
    seq_idle = 1'b1;

    // switch A to B; B waits on group 5 first
    grp_need = 8'b0010_0000;
    stores.delete();
    switch_to(BASE_A, BASE_B, 1'b0);
    timeout = 0;
    while (!ctx_spill_done && timeout < 5000) begin
      @(negedge clk);
      timeout++;
      if (hdr_load_valid) begin
        check("header of B loaded", hdr_load == header_b);
      end
    end
    spill_cycles = last_spill_store - accepted_at;
    $display("spill cycles %0d", spill_cycles);
    check("spill within 1300 cycles", spill_cycles <= 1300);
    check("spill beats", stores.size() == 1025);
    check("header first", stores.size() > 0 && stores[0] == BASE_A);
    check("header of A stored", l2[35'(BASE_A >> 5)][86:0] == header_a);
    check("waited-on group spilled first", stores.size() > 1 && stores[1][14:12] == 3'd5);

    // every spill beat holds A's register contents at its save-area offset
    bad = 0;
    for (int r = 0; r < 32; r++) begin
      for (int w = 0; w < 32; w++) begin
        automatic logic [34:0] a = 35'((BASE_A + 40'd32 + 40'(r * 1024 + w * 32)) >> 5);
        if (!l2.exists(a) || l2[a] != image_a[r][w]) begin
          bad++;
        end
      end
    end
    check($sformatf("spill image (%0d bad beats)", bad), bad == 0);

    // group 5 is restored on first use, with B's contents
    timeout = 0;
    while (!grp_restored[5] && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    check("group 5 restored", grp_restored[5]);
    check("only group 5 restored", grp_restored == 8'b0010_0000);
    grp_need = 8'b0000_0001;
    timeout = 0;
    while (!grp_restored[0] && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    bad = 0;
    for (int r = 0; r < 32; r++) begin
      for (int w = 0; w < 32; w++) begin
        if ((r / 4 == 5 || r / 4 == 0) && regs[r][w] != pattern(2, r, w)) begin
          bad++;
        end
      end
    end
    check($sformatf("restored contents (%0d bad words)", bad), bad == 0);
    grp_need = '0;

    // B writes groups 0 and 5, then a switch to a fresh context under store back-pressure
    grp_write = 8'b0010_0001;
    @(negedge clk);
    grp_write = '0;
    hdr_state = header_b;
    repeat (5) @(negedge clk);
    stores.delete();
    first_spill_store = -1;
    stress = 1'b1;
    restore_check = 1'b0;
    switch_to(BASE_B, BASE_A, 1'b1);
    repeat (3) @(negedge clk);
    check("fresh header", hdr_load == {14'd0, 1'b1, 72'd0});
    timeout = 0;
    while (!ctx_spill_done && timeout < 5000) begin
      @(negedge clk);
      timeout++;
    end
    stress = 1'b0;
    ordered_export = 1'b0;
    check("second spill beats", stores.size() == 257);
    check("fresh context: nothing restored before use", grp_restored == '0);
    bad = 0;
    for (int r = 0; r < 32; r++) begin
      for (int w = 0; w < 32; w++) begin
        if (r / 4 == 5 || r / 4 == 0) begin
          automatic logic [34:0] a = 35'((BASE_B + 40'd32 + 40'(r * 1024 + w * 32)) >> 5);
          if (l2[a] != pattern(2, r, w)) begin
            bad++;
          end
        end
      end
    end
    check($sformatf("second spill image (%0d bad beats)", bad), bad == 0);

    // The fresh context reads group 3 without writing it. The group is restored without
    // any load and marked dirty, so that the next switch saves what was read.
    stores.delete();
    grp_need = 8'b0000_1000;
    timeout = 0;
    while (!grp_restored[3] && timeout < 20) begin
      check("fresh restore loads nothing", !cx_ld_valid && !cx_imp_valid);
      @(negedge clk);
      timeout++;
    end
    check("fresh group restored on use", grp_restored == 8'b0000_1000);
    grp_need = '0;
    switch_to(BASE_B, BASE_A, 1'b0);
    timeout = 0;
    while (!ctx_spill_done && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    check("group read in a fresh context spilled", stores.size() == 129 && stores[0] == BASE_B);
    bad = 0;
    for (int k = 1; k < stores.size(); k++) begin
      if (((stores[k] - BASE_B - 40'd32) >> 12) != 40'd3) begin
        bad++;
      end
    end
    check($sformatf("only group 3 spilled (%0d other beats)", bad), bad == 0);

    // a core reset in the middle of a spill: every valid output low, bits back to reset
    grp_write = '1;
    @(negedge clk);
    grp_write = '0;
    stress = 1'b0;
    switch_to(BASE_A, BASE_B, 1'b1);
    repeat (300) @(negedge clk);
    check("spill running before reset", ctx_spill_busy);
    rst_n = 1'b0;
    @(negedge clk);
    check("outputs low in reset", !cx_st_valid && !cx_ld_valid && !cx_imp_valid && !spl_valid
          && !ctx_ready && !ctx_spill_busy && !hdr_load_valid);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("reset state", grp_restored == '1 && !ctx_spill_busy && !ctx_hold && !restore_busy);

    // after rst_n every group counts as dirty, written or not
    grp_write = 8'b0000_0100;
    @(negedge clk);
    grp_write = '0;
    stores.delete();
    switch_to(BASE_A, BASE_B, 1'b1);
    timeout = 0;
    while (!ctx_spill_done && timeout < 5000) begin
      @(negedge clk);
      timeout++;
    end
    check("spill after reset", stores.size() == 1025 && stores[0] == BASE_A);

    repeat (5) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_vpu_context");
    end else begin
      $display("FAIL tb_vpu_context: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40000;
    $display("ERROR timeout");
    $finish;
  end

endmodule
