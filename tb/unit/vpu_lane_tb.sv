// Lane unit testbench: four lanes in lockstep against a register model
//
// The bench fills the registers through restore imports, runs micro-operations, reads registers
// back through in-order exports and compares every word with its own model. It also measures the
// FMA issue rate of chained vfmacc.vv streams, alone, with operands that share banks, and beside
// a spill of four groups. FP values are small integers, so every FP32 result is exact. Like the
// top, the bench offers micro-operations and import words on a registered AND of the four
// lanes' ready, and it checks that a lane's imp_pending falls only once every restore word it
// took is in its banks.
module vpu_lane_tb;
  import vpu_pkg::*;

  localparam int CYCLE_LIMIT = 200000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // shared inputs
  logic uop_valid;
  uop_t uop;
  logic imp_valid;
  logic imp_raw;
  logic [4:0] imp_reg;
  logic [4:0] imp_word;
  logic [3:0][63:0] imp_data;
  logic exp_ready;
  logic spl_valid;
  logic [2:0] spl_group;
  logic spl_half;
  logic [2:0] patience;
  logic bist_start;
  logic [2:0] bist_bank;

  // lane outputs
  logic [3:0] uop_ready;
  logic [3:0] uop_retire;
  logic [3:0] lane_busy;
  logic [3:0] imp_ready;
  logic [3:0] imp_pending;
  logic [3:0] exp_valid;
  logic [3:0] exp_spill;
  logic [3:0][5:0] exp_entry;
  logic [3:0][63:0] exp_data;
  logic [3:0][7:0] exp_bytes;
  logic [3:0] spl_ready;
  logic [3:0] scl_valid;
  logic [3:0][31:0] scl_data;
  logic [3:0][4:0] fflags_set;
  logic [3:0][2:0] fma_issued;
  logic [3:0] bist_busy;
  logic [3:0] bist_done;
  logic [3:0] bist_fail;
  logic [3:0][LANE_SCAN_CHAINS-1:0] scan_out;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    vpu_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .lane_id    (2'(l)),
      .uop_valid  (uop_valid),
      .uop        (uop),
      .uop_ready  (uop_ready[l]),
      .uop_retire (uop_retire[l]),
      .lane_busy  (lane_busy[l]),
      .imp_valid  (imp_valid),
      .imp_ready  (imp_ready[l]),
      .imp_raw    (imp_raw),
      .imp_reg    (imp_reg),
      .imp_word   (imp_word),
      .imp_data   (imp_data[l]),
      .imp_pending(imp_pending[l]),
      .exp_ready  (exp_ready),
      .exp_valid  (exp_valid[l]),
      .exp_spill  (exp_spill[l]),
      .exp_entry  (exp_entry[l]),
      .exp_data   (exp_data[l]),
      .exp_bytes  (exp_bytes[l]),
      .spl_valid  (spl_valid),
      .spl_ready  (spl_ready[l]),
      .spl_group  (spl_group),
      .spl_half   (spl_half),
      .patience   (patience),
      .scl_valid  (scl_valid[l]),
      .scl_data   (scl_data[l]),
      .fflags_set (fflags_set[l]),
      .fma_issued (fma_issued[l]),
      .bist_start (bist_start),
      .bist_bank  (bist_bank),
      .bist_busy  (bist_busy[l]),
      .bist_done  (bist_done[l]),
      .bist_fail  (bist_fail[l]),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    ('0),
      .scan_out   (scan_out[l])
    );
  end

  // register model, per lane
  logic [63:0] model [4][32][32];
  int errors;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "watchdog: no progress after %0d cycles", cycle);
    end
  end

  // element access
  function automatic logic [31:0] element(input int lane, input int r, input int eew, input int j);
    int per;
    int width;
    logic [63:0] w;
    per = 8 >> eew;
    width = 8 << eew;
    w = model[lane][r][j / per] >> ((j % per) * width);
    return 32'(w) & ((eew == 2) ? 32'hffff_ffff : ((32'd1 << width) - 32'd1));
  endfunction

  task automatic set_element(input int lane, input int r, input int eew, input int j, input logic [31:0] value);
    int per;
    int width;
    logic [63:0] field;
    per = 8 >> eew;
    width = 8 << eew;
    field = (eew == 2) ? 64'hffff_ffff : ((64'd1 << width) - 64'd1);
    field = field << ((j % per) * width);
    model[lane][r][j / per] = (model[lane][r][j / per] & ~field) | ((64'(value) << ((j % per) * width)) & field);
  endtask

  function automatic logic mask_bit(input int lane, input int r, input int position);
    return model[lane][r][position / 64][position % 64];
  endfunction

  function automatic logic active(input int lane, input uop_t u, input int j, input logic use_mask);
    int global_index;
    global_index = int'(u.elem_base) + 4 * j + lane;
    if (global_index >= int'(u.vl) || global_index < int'(u.vstart)) begin
      return 1'b0;
    end
    if (use_mask && u.masked && !mask_bit(lane, 0, int'(u.elem_base) / 4 + j)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // small integers as FP32
  function automatic logic [31:0] f32(input int value);
    int magnitude;
    int exponent;
    logic [31:0] result;
    if (value == 0) begin
      return 32'd0;
    end
    magnitude = (value < 0) ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    result[31] = (value < 0);
    result[30:23] = 8'(exponent + 127);
    result[22:0] = 23'((magnitude << (23 - exponent)) & 32'h7f_ffff);
    return result;
  endfunction

  function automatic int integer_of(input logic [31:0] value);
    int exponent;
    int magnitude;
    if (value[30:0] == '0) begin
      return 0;
    end
    exponent = int'(value[30:23]) - 127;
    magnitude = int'({1'b1, value[22:0]}) >> (23 - exponent);
    return value[31] ? -magnitude : magnitude;
  endfunction

  // micro-operation builders
  function automatic uop_t arith(input logic [5:0] funct6, input logic [2:0] funct3, input int vd, input int vs1,
    input int vs2, input int sew, input int vl);
    uop_t u;
    u = '0;
    u.kind = UOP_ARITH;
    u.funct6 = funct6;
    u.funct3 = funct3;
    u.vd = 5'(vd);
    u.vs1 = 5'(vs1);
    u.vs1_field = 5'(vs1);
    u.vs2 = 5'(vs2);
    u.sew = 2'(sew);
    u.vd_eew = 2'(sew);
    u.src_eew = 2'(sew);
    u.vl = VL_BITS'(vl);
    return u;
  endfunction

  function automatic uop_t transfer(input uop_kind_e kind, input int r, input int eew, input int vl);
    uop_t u;
    u = '0;
    u.kind = kind;
    u.vd = 5'(r);
    u.vs2 = 5'(r);
    u.sew = 2'(eew);
    u.vd_eew = 2'(eew);
    u.src_eew = 2'(eew);
    u.vl = VL_BITS'(vl);
    return u;
  endfunction

  // registered AND of the lanes' ready, as at the top
  logic uop_room;
  logic imp_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uop_room <= 1'b0;
      imp_room <= 1'b0;
    end else begin
      uop_room <= &uop_ready;
      imp_room <= &imp_ready;
    end
  end

  // port drivers
  task automatic send(input uop_t u);
    while (!uop_room) begin
      @(negedge clk);
    end
    uop = u;
    uop_valid = 1'b1;
    @(negedge clk);
    uop_valid = 1'b0;
  endtask

  task automatic import_word(input logic raw, input int r, input int w, input logic [3:0][63:0] data);
    while (!imp_room) begin
      @(negedge clk);
    end
    imp_valid = 1'b1;
    imp_raw = raw;
    imp_reg = 5'(r);
    imp_word = 5'(w);
    imp_data = data;
    @(negedge clk);
    imp_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = (lane_busy == '0 && !uop_valid) ? quiet + 1 : 0;
    end
  endtask

  // export monitor
  logic [63:0] ordered_data [4][$];
  logic [7:0] ordered_bytes [4][$];
  logic [5:0] ordered_entry [4][$];
  logic [63:0] spill_data [4][64];
  logic [63:0] spill_seen [4];
  int spill_words;
  int retired;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (exp_valid[l]) begin
          if (exp_spill[l]) begin
            if (spill_seen[l][exp_entry[l]]) begin
              $display("error: lane %0d exported spill entry %0d twice", l, exp_entry[l]);
              errors++;
            end
            spill_seen[l][exp_entry[l]] <= 1'b1;
            spill_data[l][exp_entry[l]] <= exp_data[l];
          end else begin
            ordered_data[l].push_back(exp_data[l]);
            ordered_bytes[l].push_back(exp_bytes[l]);
            ordered_entry[l].push_back(exp_entry[l]);
          end
        end
      end
      if (exp_valid[0] && exp_spill[0]) begin
        spill_words <= spill_words + 1;
      end
      if (uop_retire[0]) begin
        retired <= retired + 1;
      end
      // lockstep: every lane makes the same choices
      for (int l = 1; l < 4; l++) begin
        if (exp_valid[l] != exp_valid[0] || (exp_valid[0] && (exp_entry[l] != exp_entry[0] || exp_spill[l] != exp_spill[0]))
          || uop_ready[l] != uop_ready[0] || imp_ready[l] != imp_ready[0] || spl_ready[l] != spl_ready[0]
          || imp_pending[l] != imp_pending[0]
          || uop_retire[l] != uop_retire[0] || scl_valid[l] != scl_valid[0]) begin
          $display("error: lane %0d left lockstep at cycle %0d", l, cycle);
          errors++;
        end
      end
    end
  end

  // Restore words taken and not yet seen in the banks. In a cycle where imp_pending is low,
  // every restore word that the lane took before that cycle must be in its bank.
  typedef struct packed {
    logic [4:0] r;
    logic [4:0] w;
    logic [3:0][63:0] data;
  } raw_word_t;
  raw_word_t raw_taken [$];
  logic raw_just_taken;
  int raw_last;
  int raw_settle_max;

  // The context engine counts on imp_pending from the cycle after the last word was taken.
  always @(posedge clk) begin
    if (!rst_n) begin
      raw_taken.delete();
      raw_just_taken <= 1'b0;
    end else begin
      if (raw_just_taken && imp_pending[0] !== 1'b1) begin
        $display("error: imp_pending low in the cycle after a restore word was taken, cycle %0d", cycle);
        errors++;
      end
      if (imp_pending == '0) begin
        raw_taken.delete();
      end else if (raw_taken.size() != 0 && cycle - raw_last > raw_settle_max) begin
        raw_settle_max <= cycle - raw_last;
      end
      raw_just_taken <= imp_valid && imp_raw;
      if (imp_valid && imp_raw) begin
        raw_taken.push_back({imp_reg, imp_word, imp_data});
        raw_last <= cycle;
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_peek
    for (genvar b = 0; b < 8; b++) begin : g_bank
      always @(negedge clk) begin
        if (rst_n && !imp_pending[l]) begin
          foreach (raw_taken[i]) begin
            if (bank_of(raw_taken[i].r, raw_taken[i].w) == 3'(b)
                && g_lane[l].u_lane.g_bank[b].u_bank.u_macro.array[bank_addr_of(raw_taken[i].r, raw_taken[i].w)] !== raw_taken[i].data[l]) begin
              $display("error: lane %0d dropped imp_pending at cycle %0d before v%0d word %0d was written", l, cycle,
                raw_taken[i].r, raw_taken[i].w);
              errors++;
            end
          end
        end
      end
    end
  end

  // scalar results
  logic [31:0] scalar_result [4];
  logic scalar_seen;

  always @(posedge clk) begin
    if (scl_valid[0]) begin
      for (int l = 0; l < 4; l++) begin
        scalar_result[l] <= scl_data[l];
      end
      scalar_seen <= 1'b1;
    end
  end

  // FMA issue count, from the first FMA issued until the expected total
  int fma_total;
  int fma_target;
  int fma_start;
  int fma_stop;
  logic counting;
  logic measured;

  always @(posedge clk) begin
    if (fma_target != 0 && !measured) begin
      if (!counting && fma_issued[0] != 3'd0) begin
        counting <= 1'b1;
        fma_start <= cycle;
        fma_total <= int'(fma_issued[0]);
      end else if (counting) begin
        fma_total <= fma_total + int'(fma_issued[0]);
        if (fma_total + int'(fma_issued[0]) >= fma_target) begin
          counting <= 1'b0;
          measured <= 1'b1;
          fma_stop <= cycle + 1;
        end
      end
    end
  end

  // read a register back and compare it with the model
  task automatic check_register(input int r, input string what, input bit quiet = 1'b0);
    int mismatches;
    for (int l = 0; l < 4; l++) begin
      ordered_data[l].delete();
      ordered_bytes[l].delete();
      ordered_entry[l].delete();
    end
    send(transfer(UOP_EXPORT, r, 2, 256));
    wait_idle();
    mismatches = 0;
    for (int l = 0; l < 4; l++) begin
      if (ordered_data[l].size() != 32) begin
        $display("error: %s: lane %0d exported %0d words of v%0d", what, l, ordered_data[l].size(), r);
        errors++;
        continue;
      end
      for (int w = 0; w < 32; w++) begin
        if (ordered_data[l][w] !== model[l][r][w] || ordered_entry[l][w] != 6'(w)) begin
          if (mismatches < 4) begin
            $display("error: %s: lane %0d v%0d word %0d is %h, expected %h", what, l, r, w, ordered_data[l][w], model[l][r][w]);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
    if (mismatches == 0 && !quiet) begin
      $display("ok   %s (v%0d)", what, r);
    end
  endtask

  // model of the element-wise operations used here
  task automatic model_arith(input uop_t u);
    logic [31:0] results [4][256];
    logic write [4][256];
    int eew;
    int elements;
    for (int l = 0; l < 4; l++) begin
      eew = int'(u.sew);
      if (u.funct6[5:4] == 2'b11 && u.funct3 == OPMVV) begin
        eew = eew + 1;
      end
      elements = 256 >> eew;
      for (int j = 0; j < elements; j++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] r;
        int half_offset;
        int width;
        width = 8 << eew;
        c = element(l, int'(u.vd), eew, j);
        b = element(l, int'(u.vs2), eew, j);
        a = (u.funct3 == OPIVX || u.funct3 == OPMVX || u.funct3 == OPFVF || u.funct3 == OPIVI) ? u.scalar : element(l, int'(u.vs1), eew, j);
        r = c;
        write[l][j] = active(l, u, j, u.funct6 != 6'b010111);
        case (u.funct6)
          6'b000000: r = a + b;
          6'b101101: r = c + a * b;
          6'b101100: r = f32(integer_of(c) + integer_of(a) * integer_of(b));
          6'b010111: r = (u.masked && !mask_bit(l, 0, int'(u.elem_base) / 4 + j)) ? b : a;
          6'b110000: begin
            half_offset = (256 >> eew);
            a = element(l, int'(u.vs1), eew - 1, j + (u.vs1_half ? half_offset : 0));
            b = element(l, int'(u.vs2), eew - 1, j + (u.vs2_half ? half_offset : 0));
            r = a + b;
          end
          default: r = c;
        endcase
        if (width < 32) begin
          r = r & ((32'd1 << width) - 32'd1);
        end
        results[l][j] = r;
      end
      for (int j = 0; j < elements; j++) begin
        if (write[l][j]) begin
          set_element(l, int'(u.vd), eew, j, results[l][j]);
        end
      end
    end
  endtask

  task automatic model_compare(input uop_t u);
    for (int l = 0; l < 4; l++) begin
      logic bits [256];
      logic write [256];
      int elements;
      elements = 256 >> u.sew;
      for (int j = 0; j < elements; j++) begin
        bits[j] = (element(l, int'(u.vs2), int'(u.sew), j) == element(l, int'(u.vs1), int'(u.sew), j));
        write[j] = active(l, u, j, 1'b1);
      end
      for (int j = 0; j < elements; j++) begin
        int p;
        p = int'(u.elem_base) / 4 + j;
        if (write[j]) begin
          model[l][u.vd][p / 64][p % 64] = bits[j];
        end
      end
    end
  endtask

  // run a stream of chained vfmacc.vv and report its FMA issue rate
  task automatic fma_stream(input int vd, input int vs1, input int vs2, input int count, input string what, output int percent);
    uop_t u;
    u = arith(6'b101100, OPFVV, vd, vs1, vs2, 2, 256);
    measured = 1'b0;
    fma_target = count * 64;
    for (int i = 0; i < count; i++) begin
      send(u);
      model_arith(u);
    end
    while (!measured) begin
      @(negedge clk);
    end
    fma_target = 0;
    wait_idle();
    percent = (fma_total * 100) / ((fma_stop - fma_start) * SLICES);
    $display("FIGURE %s_fma_issue_pct %0d (%0d FMAs in %0d cycles)", what, percent, fma_total, fma_stop - fma_start);
  endtask

  // spill driver: groups 4 to 7, both halves, as soon as the lanes take them
  logic spill_go;
  logic spill_finished;
  int spill_start;
  int spill_stop;
  int spill_first_group;

  always begin
    int last_register;
    spill_finished = 1'b0;
    last_register = -1;
    wait (spill_go);
    spill_start = cycle;
    for (int g = spill_first_group; g < 8; g++) begin
      for (int h = 0; h < 2; h++) begin
        while (spl_ready != 4'hf) begin
          @(negedge clk);
        end
        repeat (2) @(negedge clk);
        check_spill(last_register);
        spl_group = 3'(g);
        spl_half = 1'(h);
        spl_valid = 1'b1;
        @(negedge clk);
        spl_valid = 1'b0;
        last_register = 4 * g + 2 * h;
      end
    end
    @(negedge clk);
    while (spl_ready != 4'hf) begin
      @(negedge clk);
    end
    spill_stop = cycle;
    repeat (2) @(negedge clk);
    check_spill(last_register);
    spill_finished = 1'b1;
    wait (!spill_go);
  end

  // compare the words of one spill half with the model
  task automatic check_spill(input int first_register);
    int mismatches;
    mismatches = 0;
    for (int l = 0; l < 4; l++) begin
      for (int e = 0; e < 64; e++) begin
        if (first_register >= 0 && (!spill_seen[l][e] || spill_data[l][e] !== model[l][first_register + e / 32][e % 32])) begin
          mismatches++;
        end
      end
      spill_seen[l] = '0;
    end
    if (mismatches != 0) begin
      $display("error: spill half of v%0d: %0d words wrong or missing", first_register, mismatches);
      errors += mismatches;
    end
  endtask

  // small-integer FP32 contents for the FMA runs
  task automatic fill_small(input int r);
    logic [3:0][63:0] data;
    for (int w = 0; w < 32; w++) begin
      for (int l = 0; l < 4; l++) begin
        data[l] = {f32(((w * 2 + 1 + l + r) % 7) - 3), f32(((w * 2 + l + r) % 5) - 2)};
        model[l][r][w] = data[l];
      end
      import_word(1'b1, r, w, data);
    end
  endtask

  // BF16 contents: every element is a small integer, exact in BF16
  task automatic fill_bf16(input int r);
    logic [3:0][63:0] data;
    for (int w = 0; w < 32; w++) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] value;
          value = f32(((w * 4 + k + l + r) % 9) - 4);
          data[l][k * 16 +: 16] = value[31:16];
        end
        model[l][r][w] = data[l];
      end
      import_word(1'b1, r, w, data);
    end
  endtask

  // BF16 conversions and widening multiply-add
  task automatic model_bf16(input uop_t u);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 64; k++) begin
        logic [31:0] result;
        logic [31:0] a;
        logic [31:0] b;
        int j;
        j = k + (u.vs2_half ? 64 : 0);
        a = {element(l, int'(u.vs1), 1, k + (u.vs1_half ? 64 : 0))[15:0], 16'd0};
        b = {element(l, int'(u.vs2), 1, j)[15:0], 16'd0};
        if (!active(l, u, k, 1'b1)) begin
          continue;
        end
        if (u.funct6 == 6'b111011) begin
          result = f32(integer_of(element(l, int'(u.vd), 2, k)) + integer_of(a) * integer_of(b));
          set_element(l, int'(u.vd), 2, k, result);
        end else if (u.vs1_field == 5'b01101) begin
          set_element(l, int'(u.vd), 2, k, b);
        end else begin
          result = element(l, int'(u.vs2), 2, k);
          set_element(l, int'(u.vd), 1, k + (u.vd_half ? 64 : 0), {16'd0, result[31:16]});
        end
      end
    end
  endtask

  // A random mix of element-wise operations, compares, mask logic, loads, stores and
  // reshuffles on random registers, widths and lengths. Stores are compared with the model as
  // it stood when they were sent, which checks the order of reads and writes across engines.
  logic [63:0] expected_words [4][$];
  logic exp_jitter;

  always @(negedge clk) begin
    if (exp_jitter) begin
      exp_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  task automatic random_sequence(input int count);
    uop_t u;
    logic [3:0][63:0] data;
    int kind;
    int sew;
    int vmax;
    int mismatches;
    for (int l = 0; l < 4; l++) begin
      ordered_data[l].delete();
      expected_words[l].delete();
    end
    exp_jitter = 1'b1;
    for (int i = 0; i < count; i++) begin
      kind = $urandom_range(0, 9);
      sew = $urandom_range(0, 2);
      vmax = 1024 >> sew;
      case (kind)
        0, 1, 2: begin
          u = arith((kind == 2) ? 6'b101101 : 6'b000000, (kind == 2) ? OPMVV : ((kind == 1) ? OPIVX : OPIVV),
            $urandom_range(0, 31), $urandom_range(0, 31), $urandom_range(0, 31), sew, $urandom_range(0, vmax));
          u.scalar = $urandom();
          u.masked = ($urandom_range(0, 3) == 0) && (u.vd != 5'd0);
          if ($urandom_range(0, 7) == 0) begin
            u.vstart = VL_BITS'($urandom_range(0, 40));
          end
          send(u);
          model_arith(u);
        end
        3: begin
          u = arith(6'b011000, OPIVV, $urandom_range(0, 31), $urandom_range(0, 31), $urandom_range(0, 31), sew, $urandom_range(0, vmax));
          u.vd_eew = EEW_MASK;
          u.masked = ($urandom_range(0, 1) == 0);
          if (u.vd == u.vs1 || u.vd == u.vs2) begin
            u.vd = u.vd + 5'd1;
          end
          send(u);
          model_compare(u);
        end
        4: begin
          u = '0;
          u.kind = UOP_MASK;
          u.funct6 = {3'b011, 3'($urandom_range(0, 7))};
          u.funct3 = OPMVV;
          u.vd = 5'($urandom_range(0, 31));
          u.vs1 = 5'($urandom_range(0, 31));
          u.vs2 = 5'($urandom_range(0, 31));
          u.vl = VL_BITS'($urandom_range(0, 8192));
          send(u);
          for (int l = 0; l < 4; l++) begin
            logic [63:0] result [32];
            for (int w = 0; w < 32; w++) begin
              logic [63:0] a;
              logic [63:0] b;
              a = model[l][u.vs1][w];
              b = model[l][u.vs2][w];
              case (u.funct6[2:0])
                3'b000: result[w] = b & ~a;
                3'b001: result[w] = b & a;
                3'b010: result[w] = b | a;
                3'b011: result[w] = b ^ a;
                3'b100: result[w] = b | ~a;
                3'b101: result[w] = ~(b & a);
                3'b110: result[w] = ~(b | a);
                default: result[w] = ~(b ^ a);
              endcase
            end
            for (int p = 0; p < 2048; p++) begin
              if (4 * p + l < int'(u.vl)) begin
                model[l][u.vd][p / 64][p % 64] = result[p / 64][p % 64];
              end
            end
          end
        end
        5, 6: begin
          u = transfer(UOP_IMPORT, $urandom_range(0, 31), sew, $urandom_range(0, vmax));
          u.masked = ($urandom_range(0, 3) == 0) && (u.vd != 5'd0);
          send(u);
          for (int w = 0; w < 32; w++) begin
            for (int l = 0; l < 4; l++) begin
              data[l] = {$urandom(), $urandom()};
              for (int k = 0; k < (8 >> sew); k++) begin
                if (active(l, u, w * (8 >> sew) + k, 1'b1)) begin
                  for (int b = 0; b < (1 << sew); b++) begin
                    model[l][u.vd][w][(k << sew) * 8 + b * 8 +: 8] = data[l][(k << sew) * 8 + b * 8 +: 8];
                  end
                end
              end
            end
            import_word(1'b0, 0, 0, data);
          end
        end
        7, 8: begin
          u = transfer(UOP_EXPORT, $urandom_range(0, 31), 2, 256);
          send(u);
          for (int l = 0; l < 4; l++) begin
            for (int w = 0; w < 32; w++) begin
              expected_words[l].push_back(model[l][u.vs2][w]);
            end
          end
        end
        9: begin
          int first;
          u = transfer(UOP_RESHUFFLE, $urandom_range(0, 31), 2, 256);
          first = expected_words[0].size();
          send(u);
          for (int l = 0; l < 4; l++) begin
            for (int w = 0; w < 32; w++) begin
              expected_words[l].push_back(model[l][u.vs2][w]);
            end
          end
          for (int w = 0; w < 32; w++) begin
            while (ordered_data[0].size() <= first + w) begin
              @(negedge clk);
            end
            for (int l = 0; l < 4; l++) begin
              data[l] = ordered_data[l][first + w];
            end
            import_word(1'b0, 0, 0, data);
          end
        end
        default: begin
        end
      endcase
      if ($test$plusargs("check_each")) begin
        $display("op %0d: kind %0d vd %0d vs1 %0d vs2 %0d sew %0d vl %0d vstart %0d masked %0d", i, u.kind, u.vd, u.vs1, u.vs2, u.sew, u.vl, u.vstart, u.masked);
        wait_idle();
        check_register(int'(u.vd), "random step");
        for (int l = 0; l < 4; l++) begin
          ordered_data[l].delete();
          expected_words[l].delete();
        end
      end
    end
    wait_idle();
    exp_jitter = 1'b0;
    @(negedge clk);
    exp_ready = 1'b1;
    mismatches = 0;
    for (int l = 0; l < 4; l++) begin
      if (ordered_data[l].size() != expected_words[l].size()) begin
        mismatches++;
      end
      for (int w = 0; w < expected_words[l].size() && w < ordered_data[l].size(); w++) begin
        if (ordered_data[l][w] !== expected_words[l][w]) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $display("error: random sequence: %0d stored words differ from the model", mismatches);
      errors += mismatches;
    end else begin
      $display("ok   random sequence of %0d micro-operations, %0d words stored", count, expected_words[0].size());
    end
    for (int r = 0; r < 32; r++) begin
      check_register(r, "after the random sequence", 1'b1);
    end
  endtask

  // stimulus
  initial begin
    int percent;
    int fill_start;
    uop_t u;
    logic [3:0][63:0] data;
    errors = 0;
    cycle = 0;
    retired = 0;
    spill_words = 0;
    scalar_seen = 1'b0;
    counting = 1'b0;
    measured = 1'b0;
    fma_target = 0;
    spill_go = 1'b0;
    exp_jitter = 1'b0;
    rst_n = 1'b0;
    uop_valid = 1'b0;
    uop = '0;
    imp_valid = 1'b0;
    imp_raw = 1'b0;
    imp_reg = '0;
    imp_word = '0;
    imp_data = '0;
    exp_ready = 1'b1;
    spl_valid = 1'b0;
    spl_group = '0;
    spl_half = 1'b0;
    patience = 3'd4;
    bist_start = 1'b0;
    bist_bank = '0;
    for (int l = 0; l < 4; l++) begin
      spill_seen[l] = '0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // restore words fill every register, one word a cycle
    fill_start = cycle;
    for (int r = 0; r < 32; r++) begin
      for (int w = 0; w < 32; w++) begin
        for (int l = 0; l < 4; l++) begin
          if (r >= 16 && r < 24) begin
            data[l] = {f32(((w * 2 + 1 + l + r) % 7) - 3), f32(((w * 2 + l + r) % 5) - 2)};
          end else if (r == 2 && (w % 2 == 0)) begin
            data[l] = model[l][1][w];
          end else begin
            data[l] = {$urandom(), $urandom()};
          end
          model[l][r][w] = data[l];
        end
        import_word(1'b1, r, w, data);
      end
    end
    $display("FIGURE restore_fill_cycles %0d for 1024 words", cycle - fill_start);
    if (cycle - fill_start > 1024 + 4) begin
      $display("error: restore words do not flow one a cycle");
      errors++;
    end
    wait_idle();
    check_register(1, "restore words");
    check_register(31, "restore words");

    // element-wise operations
    u = arith(6'b000000, OPIVV, 3, 1, 2, 2, 256);
    send(u);
    model_arith(u);
    check_register(3, "vadd.vv e32");

    u = arith(6'b000000, OPIVX, 4, 0, 5, 0, 1000);
    u.scalar = 32'h0000_0017;
    send(u);
    model_arith(u);
    check_register(4, "vadd.vx e8 vl=1000");

    u = arith(6'b101101, OPMVV, 6, 7, 8, 1, 301);
    u.masked = 1'b1;
    send(u);
    model_arith(u);
    check_register(6, "masked vmacc.vv e16 vl=301");

    u = arith(6'b010111, OPIVV, 9, 10, 11, 2, 250);
    u.masked = 1'b1;
    send(u);
    model_arith(u);
    check_register(9, "vmerge.vvm e32");

    u = arith(6'b110000, OPMVV, 12, 13, 14, 1, 256);
    send(u);
    model_arith(u);
    u = arith(6'b110000, OPMVV, 15, 13, 14, 1, 512);
    u.vs1_half = 1'b1;
    u.vs2_half = 1'b1;
    u.elem_base = 14'd256;
    send(u);
    model_arith(u);
    check_register(12, "vwaddu.vv e16 low half");
    check_register(15, "vwaddu.vv e16 high half");

    // compares and mask logic
    u = arith(6'b011000, OPIVV, 25, 1, 2, 2, 200);
    u.vd_eew = EEW_MASK;
    send(u);
    model_compare(u);
    check_register(25, "vmseq.vv e32 vl=200");

    u = '0;
    u.kind = UOP_MASK;
    u.funct6 = 6'b011001;
    u.funct3 = OPMVV;
    u.vd = 5'd26;
    u.vs1 = 5'd0;
    u.vs2 = 5'd25;
    u.vl = 14'd200;
    send(u);
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 2048; p++) begin
        if (4 * p + l < 200) begin
          model[l][26][p / 64][p % 64] = mask_bit(l, 25, p) & mask_bit(l, 0, p);
        end
      end
    end
    check_register(26, "vmand.mm vl=200");

    // scalar micro-operations
    begin
      int expected_count [4];
      int expected_first [4];
      for (int l = 0; l < 4; l++) begin
        expected_count[l] = 0;
        expected_first[l] = -1;
        for (int p = 0; p < 2048; p++) begin
          if (4 * p + l < 200 && mask_bit(l, 26, p)) begin
            expected_count[l]++;
            if (expected_first[l] < 0) begin
              expected_first[l] = p;
            end
          end
        end
      end
      u = '0;
      u.kind = UOP_SCALAR;
      u.funct6 = 6'b010000;
      u.funct3 = OPMVV;
      u.vs1_field = 5'b10000;
      u.vs2 = 5'd26;
      u.vl = 14'd200;
      scalar_seen = 1'b0;
      send(u);
      wait_idle();
      for (int l = 0; l < 4; l++) begin
        if (!scalar_seen || scalar_result[l] != 32'(expected_count[l])) begin
          $display("error: vcpop.m lane %0d gave %0d, expected %0d", l, scalar_result[l], expected_count[l]);
          errors++;
        end
      end
      u.vs1_field = 5'b10001;
      scalar_seen = 1'b0;
      send(u);
      wait_idle();
      for (int l = 0; l < 4; l++) begin
        if (!scalar_seen || scalar_result[l] != 32'(expected_first[l])) begin
          $display("error: vfirst.m lane %0d gave %0d, expected %0d", l, $signed(scalar_result[l]), expected_first[l]);
          errors++;
        end
      end
      $display("ok   vcpop.m %0d %0d %0d %0d and vfirst.m", expected_count[0], expected_count[1], expected_count[2], expected_count[3]);

      u = '0;
      u.kind = UOP_SCALAR;
      u.funct6 = 6'b010000;
      u.funct3 = OPMVV;
      u.vs2 = 5'd3;
      u.sew = 2'd0;
      scalar_seen = 1'b0;
      send(u);
      wait_idle();
      if (!scalar_seen || scalar_result[0] != {{24{model[0][3][0][7]}}, model[0][3][0][7:0]}) begin
        $display("error: vmv.x.s gave %h", scalar_result[0]);
        errors++;
      end

      u = '0;
      u.kind = UOP_SCALAR;
      u.funct6 = 6'b010000;
      u.funct3 = OPMVX;
      u.vd = 5'd27;
      u.sew = 2'd1;
      u.vl = 14'd5;
      u.scalar = 32'h0000_beef;
      send(u);
      model[0][27][0][15:0] = 16'hbeef;
      check_register(27, "vmv.s.x e16");
    end

    // loads and stores
    begin
      u = transfer(UOP_IMPORT, 28, 0, 700);
      u.masked = 1'b1;
      send(u);
      for (int w = 0; w < 32; w++) begin
        for (int l = 0; l < 4; l++) begin
          data[l] = {$urandom(), $urandom()};
          for (int k = 0; k < 8; k++) begin
            if (active(l, u, w * 8 + k, 1'b1)) begin
              model[l][28][w][k * 8 +: 8] = data[l][k * 8 +: 8];
            end
          end
        end
        import_word(1'b0, 0, 0, data);
      end
      check_register(28, "masked vle8 vl=700");

      for (int l = 0; l < 4; l++) begin
        ordered_data[l].delete();
        ordered_bytes[l].delete();
      end
      u = transfer(UOP_EXPORT, 29, 1, 333);
      u.masked = 1'b1;
      send(u);
      wait_idle();
      for (int l = 0; l < 4; l++) begin
        for (int w = 0; w < 32; w++) begin
          logic [7:0] bytes;
          for (int k = 0; k < 4; k++) begin
            bytes[k * 2 +: 2] = {2{active(l, u, w * 4 + k, 1'b1)}};
          end
          if (ordered_bytes[l][w] != bytes || ordered_data[l][w] != model[l][29][w]) begin
            $display("error: masked vse16: lane %0d word %0d bytes %b, expected %b", l, w, ordered_bytes[l][w], bytes);
            errors++;
          end
        end
      end
      $display("ok   masked vse16 vl=333 byte enables");

      // a reshuffle returns the register's own words
      for (int l = 0; l < 4; l++) begin
        ordered_data[l].delete();
      end
      send(transfer(UOP_RESHUFFLE, 30, 2, 256));
      for (int w = 0; w < 32; w++) begin
        while (ordered_data[0].size() <= w) begin
          @(negedge clk);
        end
        for (int l = 0; l < 4; l++) begin
          data[l] = ordered_data[l][w];
        end
        import_word(1'b0, 0, 0, data);
      end
      check_register(30, "reshuffle");
    end

    // BF16 widening and narrowing
    fill_bf16(12);
    fill_bf16(13);
    fill_small(14);
    fill_small(15);
    u = arith(6'b010010, OPFVV, 14, int'(5'b01101), 12, 1, 512);
    u.vs2_half = 1'b1;
    u.elem_base = 14'd256;
    u.vd_eew = EEW_32;
    send(u);
    model_bf16(u);
    check_register(14, "vfwcvtbf16.f.f.v upper half");
    u = arith(6'b111011, OPFVV, 15, 12, 13, 1, 200);
    u.vd_eew = EEW_32;
    send(u);
    model_bf16(u);
    check_register(15, "vfwmaccbf16.vv vl=200");
    u = arith(6'b010010, OPFVV, 11, int'(5'b11101), 14, 1, 512);
    u.vd_half = 1'b1;
    u.elem_base = 14'd256;
    u.src_eew = EEW_32;
    send(u);
    model_bf16(u);
    u = arith(6'b010010, OPFVV, 11, int'(5'b11101), 15, 1, 300);
    u.src_eew = EEW_32;
    send(u);
    model_bf16(u);
    check_register(11, "vfncvtbf16.f.f.w both halves");

    // a compare at e8 fills four mask words
    u = arith(6'b011000, OPIVV, 25, 1, 2, 0, 1000);
    u.vd_eew = EEW_MASK;
    u.masked = 1'b1;
    send(u);
    model_compare(u);
    check_register(25, "masked vmseq.vv e8 vl=1000");

    // a load and a store under exp_ready back-pressure
    u = transfer(UOP_IMPORT, 29, 2, 100);
    send(u);
    for (int w = 0; w < 32; w++) begin
      for (int l = 0; l < 4; l++) begin
        data[l] = {$urandom(), $urandom()};
        for (int k = 0; k < 2; k++) begin
          if (active(l, u, w * 2 + k, 1'b0)) begin
            model[l][29][w][k * 32 +: 32] = data[l][k * 32 +: 32];
          end
        end
      end
      import_word(1'b0, 0, 0, data);
      if (w % 3 == 0) begin
        import_word(1'b1, 31, w, data);
        for (int l = 0; l < 4; l++) begin
          model[l][31][w] = data[l];
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      ordered_data[l].delete();
    end
    send(transfer(UOP_EXPORT, 29, 2, 256));
    for (int c = 0; c < 200 && ordered_data[0].size() < 32; c++) begin
      exp_ready = ($urandom() % 3) != 0;
      @(negedge clk);
    end
    exp_ready = 1'b1;
    wait_idle();
    begin
      int mismatches;
      mismatches = 0;
      for (int l = 0; l < 4; l++) begin
        for (int w = 0; w < 32; w++) begin
          if (ordered_data[l].size() != 32 || ordered_data[l][w] !== model[l][29][w]) begin
            mismatches++;
          end
        end
      end
      if (mismatches != 0) begin
        $display("error: vse32 under back-pressure: %0d words wrong", mismatches);
        errors += mismatches;
      end else begin
        $display("ok   vle32 vl=100 with restore words between, vse32 under back-pressure");
      end
    end
    check_register(31, "restore words between load words");

    // vmv.v.x is an unmasked merge
    u = arith(6'b010111, OPIVX, 10, 0, 0, 1, 300);
    u.scalar = 32'h0000_5a3c;
    send(u);
    model_arith(u);
    check_register(10, "vmv.v.x e16 vl=300");

    // vstart above zero, and an addition that chains on a load
    u = arith(6'b000000, OPIVV, 5, 1, 2, 2, 201);
    u.vstart = 14'd37;
    send(u);
    model_arith(u);
    check_register(5, "vadd.vv e32 vstart=37 vl=201");
    u = transfer(UOP_IMPORT, 20, 1, 512);
    send(u);
    u = arith(6'b000000, OPIVV, 22, 20, 1, 1, 512);
    send(u);
    for (int w = 0; w < 32; w++) begin
      for (int l = 0; l < 4; l++) begin
        data[l] = {$urandom(), $urandom()};
        model[l][20][w] = data[l];
      end
      import_word(1'b0, 0, 0, data);
    end
    model_arith(u);
    check_register(22, "vadd.vv e16 chained on a load");

    // a short, an empty and a masked producer followed by a full-length consumer
    u = arith(6'b000000, OPIVV, 20, 1, 2, 2, 10);
    send(u);
    model_arith(u);
    u = arith(6'b101101, OPMVV, 21, 20, 22, 2, 256);
    send(u);
    model_arith(u);
    u = arith(6'b000000, OPIVV, 20, 1, 2, 2, 0);
    send(u);
    model_arith(u);
    u = arith(6'b101101, OPMVV, 23, 20, 22, 2, 256);
    send(u);
    model_arith(u);
    u = arith(6'b000000, OPIVV, 20, 3, 2, 2, 256);
    u.masked = 1'b1;
    send(u);
    model_arith(u);
    u = arith(6'b101101, OPMVV, 24, 20, 22, 2, 256);
    send(u);
    model_arith(u);
    check_register(21, "consumer after vl=10 producer");
    check_register(23, "consumer after vl=0 producer");
    check_register(24, "consumer after masked producer");

    // chained FMA streams
    for (int r = 8; r <= 11; r++) begin
      fill_small(r);
    end
    fill_small(0);
    fill_small(18);
    fma_stream(8, 16, 17, 16, "chained", percent);
    if (percent < 95) begin
      $display("error: chained vfmacc.vv issues %0d%% of peak", percent);
      errors++;
    end
    check_register(8, "chained vfmacc.vv");
    fma_stream(0, 11, 18, 16, "cross_group", percent);
    if (percent < 90) begin
      $display("error: cross-group vfmacc.vv issues %0d%% of peak", percent);
      errors++;
    end
    check_register(0, "cross-group vfmacc.vv");

    // restore words into group 6 while a chained FMA stream keeps write-back busy
    fork
      fma_stream(8, 16, 17, 16, "restore_beside", percent);
      begin
        repeat (40) @(negedge clk);
        for (int r = 24; r < 28; r++) begin
          fill_small(r);
        end
      end
    join
    if (percent < 95) begin
      $display("error: vfmacc.vv beside restore words issues %0d%% of peak", percent);
      errors++;
    end
    wait_idle();
    for (int r = 24; r < 28; r++) begin
      check_register(r, "restore words beside a chained vfmacc.vv");
    end
    check_register(8, "chained vfmacc.vv beside restore words");

    // spill of groups 4 to 7 beside a chained FMA stream on group 2
    spill_words = 0;
    spill_first_group = 4;
    spill_go = 1'b1;
    fma_stream(8, 9, 10, 32, "spill", percent);
    while (!spill_finished) begin
      @(negedge clk);
    end
    $display("FIGURE spill_words %0d in %0d cycles", spill_words, spill_stop - spill_start);
    if (spill_words != 512) begin
      $display("error: spill exported %0d words, expected 512", spill_words);
      errors++;
    end
    if (percent < 95) begin
      $display("error: vfmacc.vv beside a spill issues %0d%% of peak", percent);
      errors++;
    end
    check_register(8, "vfmacc.vv beside a spill");
    spill_go = 1'b0;
    @(negedge clk);

    // spill of groups 6 and 7 beside cross-group FMAs, taking priority after one cycle
    patience = 3'd1;
    spill_words = 0;
    spill_first_group = 6;
    spill_go = 1'b1;
    fma_stream(0, 11, 18, 16, "spill_cross_group", percent);
    while (!spill_finished) begin
      @(negedge clk);
    end
    spill_go = 1'b0;
    $display("FIGURE spill_cross_group_words %0d in %0d cycles", spill_words, spill_stop - spill_start);
    if (spill_words != 256) begin
      $display("error: spill exported %0d words, expected 256", spill_words);
      errors++;
    end
    check_register(0, "cross-group vfmacc.vv beside a spill");
    patience = 3'd4;

    // reset in the middle of an FMA stream, then an operation in the first cycle it is taken
    u = arith(6'b101100, OPFVV, 8, 9, 10, 2, 256);
    send(u);
    send(u);
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (uop_ready != '0 || imp_ready != '0 || spl_ready != '0 || imp_pending != '0) begin
      $display("error: a port is ready in the first cycle after reset");
      errors++;
    end
    u = arith(6'b000000, OPIVV, 3, 1, 2, 2, 256);
    send(u);
    model_arith(u);
    check_register(3, "vadd.vv right after a reset");

    random_sequence(400);

    // memory BIST on one bank
    bist_bank = 3'd5;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    while (bist_done != 4'hf) begin
      @(negedge clk);
    end
    if (bist_fail != '0) begin
      $display("error: BIST failed on bank 5");
      errors++;
    end

    $display("%0d micro-operations retired", retired);
    $display("FIGURE restore_pending_max %0d cycles after the last restore word", raw_settle_max);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
