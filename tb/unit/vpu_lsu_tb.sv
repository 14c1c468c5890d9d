// Unit testbench of vpu_lsu: L2 memory model, lane and context stand-ins
module vpu_lsu_tb;
  import vpu_pkg::*;

  localparam logic [ADDR_BITS-1:0] CX_LOAD_BASE = 40'hF0_0000_0000;
  localparam logic [ADDR_BITS-1:0] CX_STORE_BASE = 40'hF8_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reset_seen = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   passed = 0;
  int   failed = 0;
  int   seed = 1;

  always #1 clk = ~clk;

  // DUT ports
  logic                   mem_valid = 1'b0;
  logic                   mem_ready;
  logic [2:0]             mem_kind = '0;
  logic [1:0]             mem_eew = '0;
  logic [1:0]             mem_to_eew = '0;
  logic [10:0]            mem_skip = '0;
  logic [ADDR_BITS-1:0]   mem_addr = '0;
  logic [ADDR_BITS-1:0]   mem_stride = '0;
  logic [VL_BITS-1:0]     mem_elems = '0;
  logic                   lsu_busy;
  logic                   cx_st_valid = 1'b0;
  logic                   cx_st_ready;
  logic [ADDR_BITS-1:0]   cx_st_addr = '0;
  logic [BEAT_BITS-1:0]   cx_st_data = '0;
  logic                   cx_st_pending;
  logic                   cx_ld_valid = 1'b0;
  logic                   cx_ld_ready;
  logic [ADDR_BITS-1:0]   cx_ld_addr = '0;
  logic                   cx_rsp_valid;
  logic [BEAT_BITS-1:0]   cx_rsp_data;
  logic                   cx_imp_valid = 1'b0;
  logic                   cx_imp_ready;
  logic [4:0]             cx_imp_reg = '0;
  logic [4:0]             cx_imp_word = '0;
  logic [BEAT_BITS-1:0]   cx_imp_data = '0;
  logic                   imp_valid;
  logic [LANES-1:0]       imp_ready = '0;
  logic                   imp_raw;
  logic [4:0]             imp_reg;
  logic [4:0]             imp_word;
  logic [BEAT_BITS-1:0]   imp_data;
  logic                   exp_ready;
  logic [LANES-1:0]       exp_valid = '0;
  logic [LANES-1:0]       exp_spill = '0;
  logic [BEAT_BITS-1:0]   exp_data = '0;
  logic [BEAT_BITS/8-1:0] exp_bytes = '0;
  logic                   l2_ld_req_valid;
  logic                   l2_ld_req_ready = 1'b0;
  logic [ADDR_BITS-1:0]   l2_ld_req_addr;
  logic                   l2_ld_rsp_valid = 1'b0;
  logic                   l2_ld_rsp_ready;
  logic [BEAT_BITS-1:0]   l2_ld_rsp_data = '0;
  logic                   l2_st_req_valid;
  logic                   l2_st_req_ready = 1'b0;
  logic [ADDR_BITS-1:0]   l2_st_req_addr;
  logic [BEAT_BITS-1:0]   l2_st_data;
  logic [BEAT_BITS/8-1:0] l2_st_mask;

  vpu_lsu dut (.*);

  function automatic void report(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // knobs
  int ld_ready_pct = 80;
  int st_ready_pct = 80;
  int imp_ready_pct = 90;
  int exp_read_pct = 90;
  int spill_pct = 10;
  int l2_latency_min = 2;
  int l2_latency_max = 14;

  // L2 memory: bytes never written read as a hash of their address
  logic [7:0] mem [logic [ADDR_BITS-1:0]];
  logic [7:0] shadow [logic [ADDR_BITS-1:0]];

  function automatic logic [7:0] fill_byte(input logic [ADDR_BITS-1:0] a);
    logic [63:0] h;
    h = {24'd0, a} * 64'h9E37_79B9_7F4A_7C15;
    return h[47:40] ^ h[23:16];
  endfunction

  function automatic logic [7:0] mem_byte(input logic [ADDR_BITS-1:0] a);
    if (mem.exists(a)) begin
      return mem[a];
    end
    return fill_byte(a);
  endfunction

  function automatic logic [7:0] shadow_byte(input logic [ADDR_BITS-1:0] a);
    if (shadow.exists(a)) begin
      return shadow[a];
    end
    return fill_byte(a);
  endfunction

  function automatic logic [BEAT_BITS-1:0] mem_line(input logic [ADDR_BITS-1:0] a);
    logic [BEAT_BITS-1:0] line;
    for (int k = 0; k < 32; k++) begin
      line[8*k +: 8] = mem_byte({a[ADDR_BITS-1:5], 5'd0} + ADDR_BITS'(k));
    end
    return line;
  endfunction

  // L2 load channel: data is read when the request is accepted
  logic [BEAT_BITS-1:0] rsp_queue [$];
  int                   rsp_due [$];
  int                   ld_requests = 0;
  int                   load_requests_expected = 0;
  int                   st_requests = 0;
  logic                 hold_ld_valid = 1'b0;
  logic [ADDR_BITS-1:0] hold_ld_addr;
  logic                 hold_st_valid = 1'b0;
  logic [ADDR_BITS-1:0] hold_st_addr;
  logic [BEAT_BITS-1:0] hold_st_data;
  logic [31:0]          hold_st_mask;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rsp_queue.delete();
      rsp_due.delete();
      l2_ld_rsp_valid <= 1'b0;
      l2_ld_req_ready <= 1'b0;
      l2_st_req_ready <= 1'b0;
      hold_ld_valid <= 1'b0;
      hold_st_valid <= 1'b0;
    end else begin
      // requests keep valid and payload until taken
      if (hold_ld_valid && !(l2_ld_req_valid && l2_ld_req_addr == hold_ld_addr)) begin
        report($sformatf("load request dropped or changed before it was taken"));
      end
      if (hold_st_valid && !(l2_st_req_valid && l2_st_req_addr == hold_st_addr && l2_st_data == hold_st_data && l2_st_mask == hold_st_mask)) begin
        report($sformatf("store request dropped or changed before it was taken"));
      end
      hold_ld_valid <= l2_ld_req_valid & ~l2_ld_req_ready;
      hold_ld_addr <= l2_ld_req_addr;
      hold_st_valid <= l2_st_req_valid & ~l2_st_req_ready;
      hold_st_addr <= l2_st_req_addr;
      hold_st_data <= l2_st_data;
      hold_st_mask <= l2_st_mask;

      if (l2_st_req_valid && l2_st_req_ready) begin
        st_requests++;
        if (l2_st_req_addr[4:0] != 5'd0) begin
          report($sformatf("store address %h not line aligned", l2_st_req_addr));
        end
        if (l2_st_mask == 32'd0) begin
          report($sformatf("store with an empty byte mask at %h", l2_st_req_addr));
        end
        for (int k = 0; k < 32; k++) begin
          if (l2_st_mask[k]) begin
            mem[l2_st_req_addr + ADDR_BITS'(k)] = l2_st_data[8*k +: 8];
          end
        end
      end
      if (l2_ld_req_valid && l2_ld_req_ready) begin
        int due;
        ld_requests++;
        if (l2_ld_req_addr[4:0] != 5'd0) begin
          report($sformatf("load address %h not line aligned", l2_ld_req_addr));
        end
        due = cycle + $urandom_range(l2_latency_min, l2_latency_max);
        if (rsp_due.size() != 0 && rsp_due[$] > due) begin
          due = rsp_due[$];
        end
        rsp_queue.push_back(mem_line(l2_ld_req_addr));
        rsp_due.push_back(due);
      end
      if (l2_ld_rsp_valid && l2_ld_rsp_ready) begin
        void'(rsp_queue.pop_front());
        void'(rsp_due.pop_front());
        l2_ld_rsp_valid <= 1'b0;
        if (rsp_queue.size() != 0 && rsp_due[0] <= cycle) begin
          l2_ld_rsp_valid <= 1'b1;
          l2_ld_rsp_data <= rsp_queue[0];
        end
      end else if (!l2_ld_rsp_valid && rsp_queue.size() != 0 && rsp_due[0] <= cycle) begin
        l2_ld_rsp_valid <= 1'b1;
        l2_ld_rsp_data <= rsp_queue[0];
      end
      l2_ld_req_ready <= $urandom_range(1, 100) <= ld_ready_pct;
      l2_st_req_ready <= $urandom_range(1, 100) <= st_ready_pct;
    end
  end

  // lanes: import queues and checker. Each lane holds five words and writes one in a cycle
  // with a free bank (imp_ready_pct); its ready is a flop that is high with two entries
  // free, and it takes every word offered. The unit may offer only while the registered
  // AND of the four ready is high.
  int                   lane_held [LANES];
  logic                 lanes_room;
  logic [BEAT_BITS-1:0] imp_expect [$];
  logic [BEAT_BITS-1:0] imp_care [$];
  logic [4:0]           imp_expect_word [$];
  logic [BEAT_BITS-1:0] raw_expect [$];
  logic [9:0]           raw_expect_tag [$];
  int                   imports = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      imp_ready <= '0;
      lanes_room <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_held[lane] <= 0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        int held;
        held = lane_held[lane] + int'(imp_valid) - int'(lane_held[lane] != 0 && $urandom_range(1, 100) <= imp_ready_pct);
        if (held > 5) begin
          report($sformatf("lane %0d import queue overflows", lane));
        end
        lane_held[lane] <= held;
        imp_ready[lane] <= held <= 3;
      end
      lanes_room <= &imp_ready;
      if (imp_valid && !lanes_room) begin
        report($sformatf("imp_valid while the registered AND of the lanes' ready is low"));
      end
      if (imp_valid && imp_raw) begin
        if (raw_expect.size() == 0) begin
          report($sformatf("unexpected raw import word"));
        end else begin
          if (imp_data != raw_expect[0] || {imp_reg, imp_word} != raw_expect_tag[0]) begin
            report($sformatf("raw import word mismatch"));
          end
          void'(raw_expect.pop_front());
          void'(raw_expect_tag.pop_front());
        end
      end else if (imp_valid) begin
        imports++;
        if (imp_expect.size() == 0) begin
          report($sformatf("unexpected import word"));
        end else begin
          if (((imp_data ^ imp_expect[0]) & imp_care[0]) != '0 || imp_word != imp_expect_word[0]) begin
            report($sformatf("import word %0d mismatch: got %h want %h care %h", imp_expect_word[0], imp_data, imp_expect[0], imp_care[0]));
          end
          void'(imp_expect.pop_front());
          void'(imp_care.pop_front());
          void'(imp_expect_word.pop_front());
        end
      end
    end
  end

  // lanes: in-order exports, three cycles from exp_ready to the word, spill words between
  logic [BEAT_BITS-1:0]   exp_queue [$];
  logic [BEAT_BITS/8-1:0] exp_queue_bytes [$];
  logic                   stage_valid [2];
  logic [BEAT_BITS-1:0]   stage_data [2];
  logic [31:0]            stage_bytes [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= '0;
      exp_spill <= '0;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else begin
      logic start;
      start = exp_ready && exp_queue.size() != 0 && $urandom_range(1, 100) <= exp_read_pct;
      stage_valid[0] <= start;
      if (start) begin
        stage_data[0] <= exp_queue.pop_front();
        stage_bytes[0] <= exp_queue_bytes.pop_front();
      end
      stage_valid[1] <= stage_valid[0];
      stage_data[1] <= stage_data[0];
      stage_bytes[1] <= stage_bytes[0];
      if (stage_valid[1]) begin
        exp_valid <= '1;
        exp_spill <= '0;
        exp_data <= stage_data[1];
        exp_bytes <= stage_bytes[1];
      end else if ($urandom_range(1, 100) <= spill_pct) begin
        exp_valid <= '1;
        exp_spill <= '1;
        exp_data <= {8{$urandom()}};
        exp_bytes <= $urandom();
      end else begin
        exp_valid <= '0;
        exp_spill <= '0;
      end
    end
  end

  // context stores taken and not yet accepted by L2, which cx_st_pending reports
  int cx_st_taken = 0;
  int cx_st_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cx_st_taken <= 0;
      cx_st_done <= 0;
    end else begin
      if (reset_seen && cx_st_pending !== (cx_st_taken != cx_st_done)) begin
        report($sformatf("cx_st_pending %b with %0d context stores in the port", cx_st_pending, cx_st_taken - cx_st_done));
      end
      if (cx_st_valid && cx_st_ready) begin
        cx_st_taken <= cx_st_taken + 1;
      end
      if (l2_st_req_valid && l2_st_req_ready && l2_st_req_addr >= CX_STORE_BASE && l2_st_req_addr < CX_STORE_BASE + 40'h1_0000) begin
        cx_st_done <= cx_st_done + 1;
      end
    end
  end

  // context engine stand-in: loads from its own area, stores to another, raw imports
  logic [ADDR_BITS-1:0] cx_ld_next = CX_LOAD_BASE;
  logic [BEAT_BITS-1:0] cx_rsp_expect [$];
  int                   cx_loads_left = 0;
  int                   cx_stores_left = 0;
  int                   cx_imps_left = 0;
  int                   cx_responses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cx_ld_valid <= 1'b0;
      cx_st_valid <= 1'b0;
      cx_imp_valid <= 1'b0;
      cx_rsp_expect.delete();
    end else begin
      if (cx_rsp_valid) begin
        cx_responses++;
        if (cx_rsp_expect.size() == 0) begin
          report($sformatf("unexpected context response"));
        end else begin
          if (cx_rsp_data != cx_rsp_expect[0]) begin
            report($sformatf("context response mismatch"));
          end
          void'(cx_rsp_expect.pop_front());
        end
      end
      if (cx_ld_valid && cx_ld_ready) begin
        cx_rsp_expect.push_back(mem_line(cx_ld_addr));
        load_requests_expected++;
        cx_ld_valid <= 1'b0;
      end
      if ((!cx_ld_valid || cx_ld_ready) && cx_loads_left > 0 && $urandom_range(1, 100) <= 50) begin
        cx_ld_valid <= 1'b1;
        cx_ld_addr <= cx_ld_next;
        cx_ld_next <= cx_ld_next + 40'd32;
        cx_loads_left--;
      end
      if (cx_st_valid && cx_st_ready) begin
        cx_st_valid <= 1'b0;
      end
      if ((!cx_st_valid || cx_st_ready) && cx_stores_left > 0 && $urandom_range(1, 100) <= 50) begin
        logic [BEAT_BITS-1:0] line;
        line = {8{$urandom()}};
        cx_st_valid <= 1'b1;
        cx_st_addr <= CX_STORE_BASE + ADDR_BITS'(32 * cx_stores_left);
        cx_st_data <= line;
        for (int k = 0; k < 32; k++) begin
          shadow[CX_STORE_BASE + ADDR_BITS'(32 * cx_stores_left + k)] = line[8*k +: 8];
        end
        cx_stores_left--;
      end
      if (cx_imp_valid && cx_imp_ready) begin
        cx_imp_valid <= 1'b0;
      end
      if ((!cx_imp_valid || cx_imp_ready) && cx_imps_left > 0 && $urandom_range(1, 100) <= 50) begin
        logic [BEAT_BITS-1:0] word;
        logic [9:0] tag;
        word = {8{$urandom()}};
        tag = 10'($urandom());
        cx_imp_valid <= 1'b1;
        cx_imp_data <= word;
        {cx_imp_reg, cx_imp_word} <= tag;
        raw_expect.push_back(word);
        raw_expect_tag.push_back(tag);
        cx_imps_left--;
      end
    end
  end

  // reference layout: where element i (or mask bit i) of a register sits in its import words
  function automatic int elem_bytes_of(input int eew);
    return (eew == 1) ? 2 : ((eew == 2) ? 4 : 1);
  endfunction

  function automatic int elems_of(input int eew);
    return (eew == 3) ? VLEN : VLEN / (8 * elem_bytes_of(eew));
  endfunction

  // bit position of byte j of element i (data widths) or of mask bit i, as word*256 + bit
  function automatic int lane_bit(input int eew, input int i, input int j);
    int lane;
    int local_index;
    lane = i % 4;
    local_index = i / 4;
    if (eew == 3) begin
      return (local_index / 64) * 256 + 64 * lane + local_index % 64;
    end
    return ((local_index * elem_bytes_of(eew)) / 8) * 256 + 64 * lane + 8 * ((local_index * elem_bytes_of(eew)) % 8 + j);
  endfunction

  typedef logic [BEAT_BITS-1:0] reg_words_t [REG_WORDS];

  // register image in byte order <-> lane words
  function automatic void image_to_lanes(input int eew, input logic [7:0] image [1024], output reg_words_t words);
    for (int w = 0; w < REG_WORDS; w++) begin
      words[w] = '0;
    end
    if (eew == 3) begin
      for (int i = 0; i < VLEN; i++) begin
        int p;
        p = lane_bit(3, i, 0);
        words[p / 256][p % 256] = image[i / 8][i % 8];
      end
    end else begin
      for (int i = 0; i < elems_of(eew); i++) begin
        for (int j = 0; j < elem_bytes_of(eew); j++) begin
          int p;
          p = lane_bit(eew, i, j);
          words[p / 256][p % 256 +: 8] = image[i * elem_bytes_of(eew) + j];
        end
      end
    end
  endfunction

  function automatic void lanes_to_image(input int eew, input reg_words_t words, output logic [7:0] image [1024]);
    if (eew == 3) begin
      for (int i = 0; i < VLEN; i++) begin
        int p;
        p = lane_bit(3, i, 0);
        image[i / 8][i % 8] = words[p / 256][p % 256];
      end
    end else begin
      for (int i = 0; i < elems_of(eew); i++) begin
        for (int j = 0; j < elem_bytes_of(eew); j++) begin
          int p;
          p = lane_bit(eew, i, j);
          image[i * elem_bytes_of(eew) + j] = words[p / 256][p % 256 +: 8];
        end
      end
    end
  endfunction

  // descriptor issue
  bit issue_now = 1'b0;

  task automatic send_descriptor(input int kind, input int eew, input int to_eew, input logic [ADDR_BITS-1:0] addr, input logic [ADDR_BITS-1:0] stride, input int elems);
    if (!issue_now) begin
      @(negedge clk);
    end
    issue_now = 1'b0;
    mem_valid = 1'b1;
    mem_kind = 3'(kind);
    mem_eew = 2'(eew);
    mem_to_eew = 2'(to_eew);
    mem_addr = addr;
    mem_stride = stride;
    mem_elems = VL_BITS'(elems);
    do begin
      @(posedge clk);
    end while (!mem_ready);
    @(negedge clk);
    mem_valid = 1'b0;
  endtask

  // vector load: expected import words from program-order memory
  task automatic vector_load(input bit strided, input int eew, input logic [ADDR_BITS-1:0] addr, input logic [ADDR_BITS-1:0] stride, input int elems);
    logic [7:0] image [1024];
    logic [7:0] care_image [1024];
    reg_words_t words;
    reg_words_t care;
    int eb;
    int nbytes;
    eb = elem_bytes_of(eew);
    for (int k = 0; k < 1024; k++) begin
      image[k] = 8'h00;
      care_image[k] = 8'h00;
    end
    if (eew == 3) begin
      nbytes = (elems + 7) / 8;
    end else begin
      nbytes = elems * eb;
    end
    if (strided) begin
      for (int i = 0; i < elems; i++) begin
        logic [ADDR_BITS-1:0] ea;
        ea = addr + ADDR_BITS'(i) * stride;
        for (int j = 0; j < eb; j++) begin
          image[i * eb + j] = shadow_byte(ea + ADDR_BITS'(j));
          care_image[i * eb + j] = 8'hff;
        end
        load_requests_expected += ((32'(ea[4:0]) + eb) > 32) ? 2 : 1;
      end
    end else begin
      for (int k = 0; k < nbytes; k++) begin
        image[k] = shadow_byte(addr + ADDR_BITS'(k));
        care_image[k] = 8'hff;
      end
      if (nbytes != 0) begin
        load_requests_expected += (32'(addr[4:0]) + nbytes - 1) / 32 + 1;
      end
    end
    image_to_lanes(eew, image, words);
    image_to_lanes(eew, care_image, care);
    for (int w = 0; w < REG_WORDS; w++) begin
      imp_expect.push_back(words[w]);
      imp_care.push_back(care[w]);
      imp_expect_word.push_back(5'(w));
    end
    send_descriptor(strided ? 2 : 0, eew, 0, addr, stride, elems);
  endtask

  // vector store: random register and element mask, shadow memory in program order
  task automatic vector_store(input bit strided, input int eew, input logic [ADDR_BITS-1:0] addr, input logic [ADDR_BITS-1:0] stride, input int elems, input int active_pct);
    reg_words_t words;
    logic [31:0] enables [REG_WORDS];
    logic [7:0] image [1024];
    int eb;
    eb = elem_bytes_of(eew);
    for (int w = 0; w < REG_WORDS; w++) begin
      words[w] = {8{$urandom()}};
      enables[w] = '0;
    end
    lanes_to_image(eew, words, image);
    if (eew == 3) begin
      for (int k = 0; k < (elems + 7) / 8; k++) begin
        shadow[addr + ADDR_BITS'(k)] = image[k];
      end
    end else begin
      for (int i = 0; i < elems_of(eew); i++) begin
        bit active;
        active = ($urandom_range(1, 100) <= active_pct);
        for (int j = 0; j < eb; j++) begin
          int p;
          p = lane_bit(eew, i, j);
          // the lanes flag masked-on elements; the tail past vl is flagged too, to check the bound
          enables[p / 256][(p % 256) / 8] = active;
        end
        if (active && i < elems) begin
          logic [ADDR_BITS-1:0] ea;
          ea = strided ? addr + ADDR_BITS'(i) * stride : addr + ADDR_BITS'(i * eb);
          for (int j = 0; j < eb; j++) begin
            shadow[ea + ADDR_BITS'(j)] = image[i * eb + j];
          end
        end
      end
    end
    for (int w = 0; w < REG_WORDS; w++) begin
      exp_queue.push_back(words[w]);
      exp_queue_bytes.push_back(eew == 3 ? 32'hffff_ffff : enables[w]);
    end
    send_descriptor(strided ? 3 : 1, eew, 0, addr, stride, elems);
  endtask

  task automatic reshuffle(input int from_eew, input int to_eew);
    reg_words_t words;
    reg_words_t result;
    logic [7:0] image [1024];
    for (int w = 0; w < REG_WORDS; w++) begin
      words[w] = {8{$urandom()}};
    end
    lanes_to_image(from_eew, words, image);
    image_to_lanes(to_eew, image, result);
    for (int w = 0; w < REG_WORDS; w++) begin
      exp_queue.push_back(words[w]);
      exp_queue_bytes.push_back($urandom());
      imp_expect.push_back(result[w]);
      imp_care.push_back('1);
      imp_expect_word.push_back(5'(w));
    end
    send_descriptor(4, from_eew, to_eew, '0, '0, 0);
  endtask

  int measure_start = 0;

  // drain adds a fixed tail of four cycles
  task automatic report_rate(input string name, input int limit);
    int spent;
    spent = cycle - measure_start - 4;
    $display("%s: 4 registers in %0d cycles", name, spent);
    if (spent > limit) begin
      report($sformatf("%s took %0d cycles, more than %0d", name, spent, limit));
    end
  endtask

  // the export queue must never be full, since its free entry takes the bus in every cycle
  always @(posedge clk) begin
    if (rst_n && dut.u_store.fifo_count >= 3'(dut.u_store.EXP_DEPTH)) begin
      report("export queue full");
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((lsu_busy || imp_expect.size() != 0 || exp_queue.size() != 0 || raw_expect.size() != 0 || cx_rsp_expect.size() != 0 || cx_loads_left != 0 || cx_stores_left != 0 || cx_imps_left != 0 || cx_ld_valid || cx_st_valid || cx_imp_valid || l2_st_req_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report($sformatf("timeout: busy %0b, %0d import words and %0d export words left", lsu_busy, imp_expect.size(), exp_queue.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic compare_memory(input string name);
    int bad;
    bad = 0;
    foreach (shadow[a]) begin
      if (mem_byte(a) != shadow[a]) begin
        if (bad < 8) begin
          $display("ERROR: %s: byte at %h is %h, want %h", name, a, mem_byte(a), shadow[a]);
        end
        bad++;
      end
    end
    foreach (mem[a]) begin
      if (!shadow.exists(a)) begin
        if (bad < 8) begin
          $display("ERROR: %s: byte at %h written but never stored", name, a);
        end
        bad++;
      end
    end
    errors += bad;
  endtask

  int errors_at_start = 0;

  // core reset: the lanes, L2 and the context engine drop whatever was in flight
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    imp_expect.delete();
    imp_care.delete();
    imp_expect_word.delete();
    exp_queue.delete();
    exp_queue_bytes.delete();
    raw_expect.delete();
    raw_expect_tag.delete();
    cx_loads_left = 0;
    cx_stores_left = 0;
    cx_imps_left = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    load_requests_expected = 0;
    ld_requests = 0;
  endtask

  // a store cut short by a reset leaves its bytes undefined
  task automatic forget(input logic [ADDR_BITS-1:0] low, input logic [ADDR_BITS-1:0] high);
    logic [ADDR_BITS-1:0] keys [$];
    foreach (shadow[a]) begin
      if (a >= low && a < high) begin
        keys.push_back(a);
      end
    end
    foreach (mem[a]) begin
      if (a >= low && a < high) begin
        keys.push_back(a);
      end
    end
    foreach (keys[k]) begin
      shadow.delete(keys[k]);
      mem.delete(keys[k]);
    end
  endtask

  task automatic random_descriptor();
    int kind;
    int eew;
    int eb;
    int elems;
    logic [ADDR_BITS-1:0] addr;
    logic [ADDR_BITS-1:0] stride;
    kind = $urandom_range(0, 4);
    eew = $urandom_range(0, 2);
    if (kind <= 1 && $urandom_range(0, 5) == 0) begin
      eew = 3;
    end
    eb = elem_bytes_of(eew);
    elems = (eew == 3) ? $urandom_range(0, VLEN) : $urandom_range(0, elems_of(eew));
    if ($urandom_range(0, 3) == 0) begin
      elems = elems_of(eew);
    end
    addr = 40'h00_b000_0000 + ADDR_BITS'($urandom_range(0, 4095));
    case ($urandom_range(0, 5))
      0: stride = 40'h01_0000_0000;
      1: stride = 40'h00_8000_0000;
      2: stride = ADDR_BITS'(-eb);
      3: stride = ADDR_BITS'(eb);
      default: stride = ADDR_BITS'(int'($urandom_range(0, 140)) - 70);
    endcase
    case (kind)
      0: vector_load(0, eew, addr, 0, elems);
      1: vector_store(0, eew, addr, 0, elems, $urandom_range(0, 100));
      2: vector_load(1, eew % 3, addr, stride, elems % (elems_of(eew % 3) + 1));
      3: vector_store(1, eew % 3, addr, stride, elems % (elems_of(eew % 3) + 1), $urandom_range(0, 100));
      default: reshuffle($urandom_range(0, 3), $urandom_range(0, 3));
    endcase
  endtask

  task automatic check(input string name);
    drain(40000);
    compare_memory(name);
    if (load_requests_expected != ld_requests) begin
      report($sformatf("%s: %0d load requests, want %0d", name, ld_requests, load_requests_expected));
    end
    load_requests_expected = 0;
    ld_requests = 0;
    if (errors == errors_at_start) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s: %s", name, (errors == errors_at_start) ? "pass" : "FAIL");
    errors_at_start = errors;
  endtask

  // control outputs are never unknown, and valid and ready outputs are low in reset
  always @(posedge clk) begin
    if (reset_seen && $isunknown({mem_ready, lsu_busy, cx_st_ready, cx_st_pending, cx_ld_ready, cx_rsp_valid, cx_imp_ready, imp_valid, exp_ready, l2_ld_req_valid, l2_ld_rsp_ready, l2_st_req_valid})) begin
      report("control output unknown");
    end
    if (!rst_n) begin
      if (mem_ready || cx_st_ready || cx_ld_ready || cx_rsp_valid || cx_imp_ready || imp_valid || exp_ready || l2_ld_req_valid || l2_ld_rsp_ready || l2_st_req_valid) begin
        report($sformatf("valid or ready output high during reset"));
      end
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // unit-stride loads
    vector_load(0, 0, 40'h00_0001_0000, 0, 1024);
    vector_load(0, 1, 40'h00_0002_0005, 0, 300);
    vector_load(0, 2, 40'h00_0003_0011, 0, 100);
    vector_load(0, 0, 40'h00_0004_001f, 0, 1024);
    vector_load(0, 2, 40'h00_0005_0000, 0, 0);
    vector_load(0, 1, 40'h00_0005_1000, 0, 1);
    check("unit-stride loads");

    // strided loads, element crossing a line included
    vector_load(1, 2, 40'h00_1000_0000, 40'h01_0000_0000, 256);
    vector_load(1, 1, 40'h00_2000_0100, 40'hff_ffff_fffc, 100);
    vector_load(1, 0, 40'h00_3000_0007, 40'h00_8000_0000, 200);
    vector_load(1, 2, 40'h00_4000_0002, 40'h00_0000_0006, 64);
    vector_load(1, 1, 40'h00_4100_001f, 40'h00_0000_0021, 40);
    check("strided loads");

    // mask loads
    vector_load(0, 3, 40'h00_5000_0000, 0, VLEN);
    vector_load(0, 3, 40'h00_5100_0013, 0, 77);
    check("mask loads");

    // unit-stride stores, then loads of the same bytes
    vector_store(0, 0, 40'h00_6000_0000, 0, 1024, 100);
    vector_store(0, 1, 40'h00_6100_0003, 0, 333, 70);
    vector_store(0, 2, 40'h00_6200_001d, 0, 200, 50);
    vector_store(0, 3, 40'h00_6300_0009, 0, 1000, 100);
    vector_store(0, 2, 40'h00_6400_0000, 0, 0, 100);
    vector_load(0, 1, 40'h00_6100_0003, 0, 333);
    vector_load(0, 0, 40'h00_6200_0010, 0, 900);
    check("unit-stride stores");

    // strided stores
    vector_store(1, 2, 40'h00_7000_0000, 40'h01_0000_0000, 256, 80);
    vector_store(1, 1, 40'h00_7100_0200, 40'hff_ffff_fffc, 128, 80);
    vector_store(1, 0, 40'h00_7200_0001, 40'h00_8000_0000, 300, 80);
    vector_store(1, 2, 40'h00_7300_0003, 40'h00_0000_000a, 100, 90);
    vector_load(1, 2, 40'h00_7000_0000, 40'h01_0000_0000, 256);
    check("strided stores");

    // reshuffles
    reshuffle(0, 2);
    reshuffle(2, 1);
    reshuffle(1, 3);
    reshuffle(3, 0);
    reshuffle(1, 1);
    check("reshuffles");

    // throughput with every port ready: four registers back to back of each kind
    ld_ready_pct = 100;
    st_ready_pct = 100;
    imp_ready_pct = 100;
    exp_read_pct = 100;
    spill_pct = 0;
    l2_latency_min = 10;
    l2_latency_max = 10;
    measure_start = cycle;
    for (int r = 0; r < 4; r++) begin
      reshuffle(r % 3, (r + 1) % 3);
    end
    drain(2000);
    report_rate("reshuffle", 4 * 32 + 24);
    measure_start = cycle;
    for (int r = 0; r < 4; r++) begin
      vector_load(0, 2, 40'h00_a000_0004 + ADDR_BITS'(1024 * r), 0, 256);
    end
    drain(2000);
    report_rate("unit-stride load", 4 * 33 + 24);
    measure_start = cycle;
    for (int r = 0; r < 4; r++) begin
      vector_store(0, 0, 40'h00_a100_0011 + ADDR_BITS'(1024 * r), 0, 1024, 100);
    end
    drain(2000);
    report_rate("unit-stride store", 4 * 33 + 24);
    check("throughput");
    ld_ready_pct = 80;
    st_ready_pct = 80;
    imp_ready_pct = 90;
    exp_read_pct = 90;
    spill_pct = 10;
    l2_latency_min = 2;
    l2_latency_max = 14;

    // everything at once, with the context engine and slow ports
    ld_ready_pct = 40;
    st_ready_pct = 40;
    imp_ready_pct = 60;
    exp_read_pct = 70;
    cx_loads_left = 60;
    cx_stores_left = 60;
    cx_imps_left = 60;
    vector_store(0, 2, 40'h00_8000_0004, 0, 256, 60);
    vector_load(0, 2, 40'h00_8000_0000, 0, 256);
    reshuffle(2, 0);
    vector_load(1, 1, 40'h00_8100_0000, 40'h00_0000_0042, 512);
    vector_store(1, 0, 40'h00_8000_0013, 40'h00_0000_0003, 700, 70);
    vector_load(0, 0, 40'h00_8000_0000, 0, 1024);
    check("mixed traffic");

    // random descriptors over one small area, so that loads read back earlier stores
    for (int n = 0; n < 60; n++) begin
      random_descriptor();
    end
    check("random traffic");

    // core reset in the middle of a load, then a load right after it
    for (int w = 0; w < REG_WORDS; w++) begin
      imp_expect.push_back('0);
      imp_care.push_back('0);
      imp_expect_word.push_back(5'(w));
    end
    send_descriptor(0, 0, 0, 40'h00_9000_0000, 0, 1024);
    repeat (20) @(posedge clk);
    core_reset();
    issue_now = 1'b1;
    vector_load(0, 2, 40'h00_9100_0008, 0, 256);
    check("reset in mid-load");

    // core reset in the middle of a store and of context traffic, then a store and a
    // load issued in the first cycle after it
    cx_loads_left = 30;
    cx_stores_left = 30;
    cx_imps_left = 30;
    vector_store(0, 0, 40'h00_9200_0000, 0, 1024, 100);
    reshuffle(0, 1);
    repeat (25) @(posedge clk);
    core_reset();
    forget(40'h00_9200_0000, 40'h00_9200_0400);
    forget(CX_STORE_BASE, CX_STORE_BASE + 40'h1000);
    cx_loads_left = 10;
    issue_now = 1'b1;
    vector_store(0, 1, 40'h00_9300_0002, 0, 500, 100);
    vector_load(0, 1, 40'h00_9300_0002, 0, 500);
    check("reset in mid-store");


    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    report($sformatf("global timeout"));
    $finish;
  end

endmodule
