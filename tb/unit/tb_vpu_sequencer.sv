// Unit bench of the sequencer with the result return: decode, reshuffles, cutting into
// micro-operations, load/store descriptors (whole-register and mask accesses included),
// illegal operations, vsetvl latency and the idle state after reset.
// Lanes, load/store unit and context engine are simple models in the bench.
module tb_vpu_sequencer;
  import vpu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // DUT ports
  logic                  op_valid;
  logic                  op_ready;
  logic [127:0]          op_data;
  logic                  uop_valid;
  uop_t                  uop;
  logic [LANES-1:0]      lane_uop_ready;
  logic                  lane_uop_retire;
  logic [LANES-1:0]      lane_busy;
  logic [GROUPS-1:0]     grp_need;
  logic [GROUPS-1:0]     grp_restored;
  logic [GROUPS-1:0]     grp_write;
  logic                  seq_idle;
  logic                  ctx_hold;
  logic [86:0]           hdr_state;
  logic                  hdr_load_valid;
  logic [86:0]           hdr_load;
  logic                  mem_valid;
  logic                  mem_ready;
  logic [2:0]            mem_kind;
  logic [1:0]            mem_eew;
  logic [1:0]            mem_to_eew;
  logic [ADDR_BITS-1:0]  mem_addr;
  logic [ADDR_BITS-1:0]  mem_stride;
  logic [VL_BITS-1:0]    mem_elems;
  logic                  lsu_busy;
  logic                  rq_valid;
  logic                  rq_ready;
  logic [1:0]            rq_kind;
  logic                  rq_fp;
  logic                  rq_illegal;
  logic [63:0]           rq_data;
  logic                  core_idle;
  logic                  cfg_hold;
  logic                  cnt_busy;
  logic [LANES-1:0]      scl_valid;
  logic [LANES-1:0][31:0] scl_data;
  logic [LANES-1:0][4:0] fflags_set;
  logic                  res_valid;
  logic                  res_ready;
  logic [63:0]           res_data;
  logic [5:0]            res_status;
  logic [10:0]           mem_skip;

  vpu_sequencer u_seq (.*);

  vpu_result u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_kind    (rq_kind),
    .rq_fp      (rq_fp),
    .rq_illegal (rq_illegal),
    .rq_data    (rq_data),
    .scl_valid  (scl_valid),
    .scl_data   (scl_data),
    .fflags_set (fflags_set),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_status (res_status)
  );

  // lane model: takes every micro-operation offered and retires it after a delay, in order
  int   cycle;
  int   retire_at [$];
  uop_t seen [$];
  int   seen_at [$];
  int   retired [$];
  int   errors;
  logic stall_lanes;
  logic [31:0] scalar_value [LANES];
  int   lane_held;
  logic lanes_room;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    lane_uop_retire <= 1'b0;
    scl_valid <= '0;
    fflags_set <= '0;
    if (uop_valid) begin
      if (!lanes_room) begin
        $error("uop_valid while the registered AND of the lanes' ready is low");
        errors++;
      end
      seen.push_back(uop);
      seen_at.push_back(cycle);
      retire_at.push_back(cycle + 6);
      if (uop.kind == UOP_ARITH && uop.funct3 == 3'b001) begin
        fflags_set[2] <= 5'b00001;
      end
    end
    if (!rst_n) begin
      retire_at.delete();
    end else if (retire_at.size() != 0 && retire_at[0] <= cycle) begin
      void'(retire_at.pop_front());
      retired.push_back(cycle);
      lane_uop_retire <= 1'b1;
    end
  end

  // scalar micro-operations answer at issue plus three cycles
  int   scalar_due [$];
  always_ff @(posedge clk) begin
    if (uop_valid && uop.kind == UOP_SCALAR && !(uop.funct3 == 3'b110 || uop.funct3 == 3'b101)) begin
      scalar_due.push_back(cycle + 3);
    end
    if (scalar_due.size() != 0 && scalar_due[0] <= cycle) begin
      void'(scalar_due.pop_front());
      scl_valid <= '1;
      for (int l = 0; l < LANES; l++) begin
        scl_data[l] <= scalar_value[l];
      end
    end
  end

  // The lanes' queue as the specification has it: five entries, ready a flop that is high
  // with two of them free, drained here one a cycle unless the lanes are stalled. The
  // registered AND of the four ready is the one that the sequencer keeps.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= 0;
      lane_uop_ready <= '0;
      lanes_room <= 1'b0;
    end else begin
      int held;
      held = lane_held + int'(uop_valid) - int'(lane_held != 0 && !stall_lanes);
      if (held > 5) begin
        $error("the lanes' micro-operation queue overflows");
        errors++;
      end
      lane_held <= held;
      lane_uop_ready <= (held <= 3) ? '1 : '0;
      lanes_room <= &lane_uop_ready;
    end
  end
  assign lane_busy = (retire_at.size() != 0) ? 4'b1111 : 4'b0000;

  // load/store model: takes descriptors, busy for a few cycles
  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] eew;
    logic [1:0] to_eew;
    logic [ADDR_BITS-1:0] addr;
    logic [ADDR_BITS-1:0] stride;
    logic [VL_BITS-1:0] elems;
  } desc_t;
  desc_t descs [$];
  int    lsu_left;

  always_ff @(posedge clk) begin
    if (lsu_left > 0) begin
      lsu_left <= lsu_left - 1;
    end
    if (mem_valid && mem_ready) begin
      descs.push_back({mem_kind, mem_eew, mem_to_eew, mem_addr, mem_stride, mem_elems});
      lsu_left <= 4;
    end
  end

  assign mem_ready = 1'b1;
  assign lsu_busy = lsu_left > 0;

  // context engine and ring node are driven by the test sequence
  assign grp_restored = '1;

  // results
  typedef struct packed {
    logic [63:0] data;
    logic [5:0]  status;
    int          at;
  } res_t;
  res_t results [$];

  int   first_taken;
  logic second_due;

  always_ff @(posedge clk) begin
    if (res_valid && res_ready) begin
      results.push_back({res_data, res_status, cycle});
    end
    if (op_valid && op_ready) begin
      second_due <= !second_due && op_data[1];
      if (!second_due) begin
        first_taken <= cycle;
      end
    end
  end

  assign res_ready = 1'b1;

  // instruction encodings
  function automatic logic [31:0] opv(input logic [5:0] funct6, input logic vm, input logic [4:0] vs2,
                                      input logic [4:0] vs1, input logic [2:0] funct3, input logic [4:0] vd);
    return {funct6, vm, vs2, vs1, funct3, vd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vsetvli(input logic [4:0] rd, input logic [4:0] rs1, input logic [10:0] zimm);
    return {1'b0, zimm, rs1, 3'b111, rd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vsetivli(input logic [4:0] rd, input logic [4:0] uimm, input logic [9:0] zimm);
    return {2'b11, zimm, uimm, 3'b111, rd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vsetvl(input logic [4:0] rd, input logic [4:0] rs1, input logic [4:0] rs2);
    return {7'b1000000, rs2, rs1, 3'b111, rd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vmem(input logic store, input logic [1:0] mop, input logic vm,
                                       input logic [4:0] lumop, input logic [2:0] width, input logic [4:0] vd);
    return {3'b000, 1'b0, mop, vm, lumop, 5'd10, width, vd, store ? 7'b0100111 : 7'b0000111};
  endfunction

  function automatic logic [10:0] vt(input int sew, input int lmul);
    return 11'((sew << 3) | lmul);
  endfunction

  // operation channel driver; the bench drives on the falling edge, so a beat offered
  // while op_ready is high is taken at the next rising edge
  task automatic send(input logic [31:0] instr, input logic [63:0] rs1, input logic [63:0] rs2,
                      output int taken);
    logic second;
    second = rs2[63:32] != {32{rs2[31]}};
    @(negedge clk);
    op_valid = 1'b1;
    op_data = {rs2[31:0], rs1, instr[31:2], second, 1'b1};
    while (!op_ready) @(negedge clk);
    if (second) begin
      @(negedge clk);
      op_data = {80'd0, 13'd0, 3'd0, rs2[63:32]};
      while (!op_ready) @(negedge clk);
    end
    @(negedge clk);
    op_valid = 1'b0;
    taken = first_taken;
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = seq_idle ? quiet + 1 : 0;
    end
  endtask

  task automatic expect_uops(input string name, input int count);
    if (seen.size() != count) begin
      $display("ERROR %s: %0d micro-operations, expected %0d", name, seen.size(), count);
      errors++;
    end
  endtask

  task automatic check(input string name, input logic ok);
    if (!ok) begin
      $display("ERROR %s", name);
      errors++;
    end
  endtask

  int t;
  int n;

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    stall_lanes = 1'b0;
    ctx_hold = 1'b0;
    cfg_hold = 1'b0;
    hdr_load_valid = 1'b0;
    hdr_load = '0;
    errors = 0;
    cycle = 0;
    second_due = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      scalar_value[l] = 32'hffff_ffff;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // vsetvli e32 m1 with AVL 1000: vl = 256 within 4 cycles
    send(vsetvli(5'd1, 5'd2, vt(2, 0)), 64'd1000, 64'd0, t);
    drain();
    check("vsetvli result", results.size() == 1 && results[0].data == 64'd256 && results[0].status == 6'd0);
    check("vsetvli latency", results[0].at - t <= 4);
    $display("vsetvl cycles %0d", results[0].at - t);

    // vsetvl with vtype 2^63 needs the second beat and sets vill
    results.delete();
    send(vsetvl(5'd1, 5'd2, 5'd3), 64'd50, 64'h8000_0000_0000_0000, t);
    drain();
    check("vsetvl vill", results.size() == 1 && results[0].data == 64'd0);
    check("vsetvl header vill", hdr_state[72] == 1'b1);

    // an operation under vill is illegal
    results.delete();
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b000, 5'd4), 0, 0, t);
    drain();
    check("vill illegal", results.size() == 1 && results[0].status[5] == 1'b1);
    expect_uops("vill", 0);

    // vsetivli e32 m4, AVL 31
    results.delete();
    send(vsetivli(5'd1, 5'd31, 10'(vt(2, 2))), 0, 0, t);
    drain();
    check("vsetivli", results.size() == 1 && results[0].data == 64'd31);

    // full-length vadd.vv at e32 m4: sources tagged e8 are reshuffled first
    results.delete();
    send(vsetvli(5'd1, 5'd0, vt(2, 2)), 0, 0, t);
    drain();
    check("vsetvli vlmax", results[0].data == 64'd1024);
    seen.delete();
    descs.delete();
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b000, 5'd4), 0, 0, t);
    drain();
    expect_uops("vadd e32 m4", 12);
    for (int i = 0; i < 8 && i < seen.size(); i++) begin
      check($sformatf("reshuffle %0d", i), seen[i].kind == UOP_RESHUFFLE && seen[i].vd == 5'(8 + i)
            && seen[i].src_eew == EEW_8 && seen[i].vd_eew == EEW_32);
    end
    for (int i = 0; i < 4 && i + 8 < seen.size(); i++) begin
      check($sformatf("vadd uop %0d", i), seen[8+i].kind == UOP_ARITH && seen[8+i].vd == 5'(4 + i)
            && seen[8+i].vs2 == 5'(8 + i) && seen[8+i].vs1 == 5'(12 + i)
            && seen[8+i].elem_base == 14'(256 * i) && seen[8+i].last == (i == 3));
    end
    check("reshuffle descriptors", descs.size() == 8 && descs[0].kind == 3'd4 && descs[0].eew == 2'd0
          && descs[0].to_eew == 2'd2);
    check("tags after vadd", hdr_state[2*4 +: 2] == 2'd2 && hdr_state[2*15 +: 2] == 2'd2
          && hdr_state[2*16 +: 2] == 2'd0);

    // the same again needs no reshuffle
    seen.delete();
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b000, 5'd4), 0, 0, t);
    drain();
    expect_uops("vadd again", 4);

    // vl below VLMAX keeps destination elements: v16 (e8) is reshuffled first
    send(vsetvli(5'd1, 5'd2, vt(2, 0)), 64'd100, 0, t);
    drain();
    seen.delete();
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b000, 5'd16), 0, 0, t);
    drain();
    expect_uops("vadd tail", 2);
    check("tail reshuffle", seen.size() == 2 && seen[0].kind == UOP_RESHUFFLE && seen[0].vd == 5'd16
          && seen[1].kind == UOP_ARITH && seen[1].vl == 14'd100);

    // vl = 0 changes nothing
    send(vsetivli(5'd1, 5'd0, 10'(vt(0, 0))), 0, 0, t);
    drain();
    seen.delete();
    send(opv(6'b000000, 1'b1, 5'd20, 5'd24, 3'b000, 5'd28), 0, 0, t);
    drain();
    expect_uops("vl zero", 0);

    // widening vwadd.vv at e16 m1, full length: two destination registers, source halves
    send(vsetvli(5'd1, 5'd0, vt(1, 0)), 0, 0, t);
    drain();
    seen.delete();
    send(opv(6'b110001, 1'b1, 5'd20, 5'd21, 3'b010, 5'd24), 0, 0, t);
    drain();
    n = seen.size();
    check("vwadd count", n == 4);
    if (n == 4) begin
      check("vwadd reshuffles", seen[0].kind == UOP_RESHUFFLE && seen[1].kind == UOP_RESHUFFLE);
      check("vwadd half 0", seen[2].vd == 5'd24 && seen[2].vs2 == 5'd20 && !seen[2].vs2_half
            && seen[2].vs1 == 5'd21 && seen[2].vd_eew == EEW_32 && seen[2].elem_base == 14'd0);
      check("vwadd half 1", seen[3].vd == 5'd25 && seen[3].vs2 == 5'd20 && seen[3].vs2_half
            && seen[3].vs1_half && seen[3].elem_base == 14'd256 && seen[3].last);
    end

    // narrowing BF16 conversion at e16 m1, vl 300: a step for each wide source register
    send(vsetvli(5'd1, 5'd2, vt(1, 0)), 64'd300, 0, t);
    drain();
    seen.delete();
    send(opv(6'b010010, 1'b1, 5'd24, 5'b11101, 3'b001, 5'd28), 0, 0, t);
    drain();
    n = seen.size();
    check("vfncvtbf16 count", n == 3);
    if (n == 3) begin
      check("vfncvtbf16 keeps v28", seen[0].kind == UOP_RESHUFFLE && seen[0].vd == 5'd28);
      check("vfncvtbf16 half 0", seen[1].vd == 5'd28 && !seen[1].vd_half && seen[1].vs2 == 5'd24
            && seen[1].src_eew == EEW_32 && seen[1].vd_eew == EEW_16 && seen[1].elem_base == 14'd0);
      check("vfncvtbf16 half 1", seen[2].vd == 5'd28 && seen[2].vd_half && seen[2].vs2 == 5'd25
            && seen[2].elem_base == 14'd256 && seen[2].last);
    end

    // whole-register store of v24..v25 reads each register in its own layout
    seen.delete();
    descs.delete();
    send({3'd1, 1'b0, 2'b00, 1'b1, 5'b01000, 5'd10, 3'b000, 5'd24, 7'b0100111}, 64'h4000, 0, t);
    drain();
    check("vs2r", seen.size() == 2 && seen[0].kind == UOP_EXPORT && seen[0].vl == 14'd8192
          && seen[1].elem_base == 14'd0 && descs.size() == 2 && descs[0].eew == 2'd2
          && descs[0].elems == 14'd256 && descs[1].addr == 40'h4400);

    // vs4r and vl4re32 cover four registers
    seen.delete();
    descs.delete();
    send({3'd3, 1'b0, 2'b00, 1'b1, 5'b01000, 5'd10, 3'b000, 5'd8, 7'b0100111}, 64'h8000, 0, t);
    drain();
    check("vs4r", seen.size() == 4 && seen[3].vs2 == 5'd11 && seen[3].last && descs.size() == 4
          && descs[3].addr == 40'h8c00);
    results.delete();
    seen.delete();
    send({3'd3, 1'b0, 2'b00, 1'b1, 5'b01000, 5'd10, 3'b110, 5'd4, 7'b0000111}, 64'h8000, 0, t);
    drain();
    check("vl4re32", results.size() == 0 && seen.size() == 4 && seen[0].vd == 5'd4 && seen[3].vd == 5'd7);

    // mask load and store at vl 1001 move 126 whole bytes; v3 is reshuffled to the mask
    // layout first, because its tail is kept
    send(vsetvli(5'd1, 5'd2, vt(0, 3)), 64'd1001, 0, t);
    drain();
    seen.delete();
    descs.delete();
    send(vmem(1'b0, 2'b00, 1'b1, 5'b01011, 3'b000, 5'd3), 64'h9000, 0, t);
    drain();
    n = seen.size();
    check("vlm", n == 2 && seen[0].kind == UOP_RESHUFFLE && seen[n-1].kind == UOP_IMPORT
          && seen[n-1].vl == 14'd1008 && descs.size() == 2 && descs[1].eew == EEW_MASK
          && descs[1].elems == 14'd1008);
    seen.delete();
    descs.delete();
    send(vmem(1'b1, 2'b00, 1'b1, 5'b01011, 3'b000, 5'd3), 64'h9400, 0, t);
    drain();
    check("vsm", seen.size() == 1 && seen[0].kind == UOP_EXPORT && seen[0].vl == 14'd1008
          && descs.size() == 1 && descs[0].elems == 14'd1008);

    // overlap of a kept destination with a narrow source is illegal
    send(vsetvli(5'd1, 5'd2, vt(1, 0)), 64'd10, 0, t);
    drain();
    results.delete();
    seen.delete();
    send(opv(6'b110001, 1'b1, 5'd25, 5'd26, 3'b010, 5'd24), 0, 0, t);
    drain();
    check("overlap illegal", results.size() == 1 && results[0].status[5] && results[0].data == 0);
    expect_uops("overlap", 0);

    // unsupported operation: vdiv
    results.delete();
    send(opv(6'b100001, 1'b1, 5'd8, 5'd12, 3'b010, 5'd4), 0, 0, t);
    drain();
    check("vdiv illegal", results.size() == 1 && results[0].status[5]);

    // vle32 at e32 m2, vl 300: two imports, descriptors per register
    send(vsetvli(5'd1, 5'd2, vt(2, 1)), 64'd300, 0, t);
    drain();
    seen.delete();
    descs.delete();
    send(vmem(1'b0, 2'b00, 1'b1, 5'd0, 3'b110, 5'd2), 64'h12_3456_7000, 0, t);
    drain();
    expect_uops("vle32", 3);
    check("vle32 descriptors", descs.size() == 3 && descs[1].kind == 3'd0 && descs[1].addr == 40'h12_3456_7000
          && descs[1].elems == 14'd256 && descs[2].addr == 40'h12_3456_7400 && descs[2].elems == 14'd44);

    // strided store vsse32 v2, stride -4
    seen.delete();
    descs.delete();
    send(vmem(1'b1, 2'b10, 1'b1, 5'd11, 3'b110, 5'd2), 64'h1000, -64'sd4, t);
    drain();
    check("vsse32", seen.size() == 2 && seen[0].kind == UOP_EXPORT && descs.size() == 2
          && descs[0].kind == 3'd3 && descs[1].addr == 40'(64'h1000 - 64'd1024)
          && descs[0].stride == 40'hff_ffff_fffc);

    // vmv.x.s at e32 returns lane 0's element, sign-extended
    scalar_value[0] = 32'h8000_0005;
    results.delete();
    seen.delete();
    send(opv(6'b010000, 1'b1, 5'd2, 5'd0, 3'b010, 5'd7), 0, 0, t);
    drain();
    check("vmv.x.s", results.size() == 1 && results[0].data == 64'hffff_ffff_8000_0005);

    // vcpop.m sums the lanes; v0 is reshuffled to the mask layout
    for (int l = 0; l < LANES; l++) begin
      scalar_value[l] = 32'(l + 1);
    end
    results.delete();
    send(opv(6'b010000, 1'b1, 5'd0, 5'b10000, 3'b010, 5'd7), 0, 0, t);
    drain();
    check("vcpop", results.size() == 1 && results[0].data == 64'd10);

    // vfirst.m: minimum over lanes of 4 index + lane
    scalar_value[0] = 32'd9;
    scalar_value[1] = 32'hffff_ffff;
    scalar_value[2] = 32'd3;
    scalar_value[3] = 32'd3;
    results.delete();
    send(opv(6'b010000, 1'b1, 5'd0, 5'b10001, 3'b010, 5'd7), 0, 0, t);
    drain();
    check("vfirst", results.size() == 1 && results[0].data == 64'd14);

    // FP flags accrue until the next result beat
    results.delete();
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b001, 5'd4), 0, 0, t);
    drain();
    send(vsetvli(5'd1, 5'd2, vt(2, 1)), 64'd8, 0, t);
    drain();
    check("fflags", results.size() == 1 && results[0].status[0] == 1'b1);

    // an import waits until the arithmetic writer of its mask register has retired
    seen.delete();
    seen_at.delete();
    retired.delete();
    send(opv(6'b011000, 1'b1, 5'd2, 5'd2, 3'b000, 5'd0), 0, 0, t);
    send(vmem(1'b0, 2'b00, 1'b0, 5'd0, 3'b110, 5'd4), 64'h2000, 0, t);
    drain();
    n = seen.size();
    check("compare then masked load", n == 2 && seen[0].kind == UOP_ARITH && seen[1].kind == UOP_IMPORT
          && seen[1].masked);
    if (n == 2) begin
      check("import after the compare retired", seen_at[1] > retired[0]);
    end

    // Arithmetic after arithmetic is chained by the lanes and issues back to back.
    seen.delete();
    seen_at.delete();
    send(opv(6'b101100, 1'b1, 5'd8, 5'd12, 3'b001, 5'd16), 0, 0, t);
    send(opv(6'b101100, 1'b1, 5'd16, 5'd12, 3'b001, 5'd4), 0, 0, t);
    drain();
    check("chained FMAs", seen.size() == 2 && seen_at[1] - seen_at[0] < 6);

    // Stalled lanes: the queue fills, ready falls, and the sequencer stops with at most
    // the two micro-operations that its register lets through; nothing is lost after.
    seen.delete();
    stall_lanes = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send(opv(6'b000000, 1'b1, 5'(8 + i), 5'(16 + i), 3'b000, 5'(i)), 0, 0, t);
    end
    repeat (20) @(negedge clk);
    check("stalled lanes stop the sequencer", seen.size() >= 4 && seen.size() <= 5);
    stall_lanes = 1'b0;
    drain();
    check("all micro-operations after the stall", seen.size() == 8);

    // a switch: an operation taken while ctx_hold is high waits for the new header
    send(vsetvli(5'd1, 5'd0, vt(2, 2)), 0, 0, t);
    drain();
    results.delete();
    seen.delete();
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b000, 5'd4), 0, 0, t);
    while (!op_ready) @(negedge clk);
    op_valid = 1'b1;
    op_data = {96'd0, vsetvli(5'd0, 5'd0, vt(1, 0)) & 32'hffff_fffd};
    ctx_hold = 1'b1;
    @(negedge clk);
    op_valid = 1'b0;
    @(negedge clk);
    check("no op_ready while a switch is pending", !op_ready);
    while (!seq_idle) @(negedge clk);
    repeat (5) @(negedge clk);
    check("operation behind the switch waits", results.size() == 0 && seq_idle);
    hdr_load = {14'd77, 1'b0, 8'h10, 64'h5555_5555_5555_5555};
    hdr_load_valid = 1'b1;
    @(negedge clk);
    hdr_load_valid = 1'b0;
    @(negedge clk);
    ctx_hold = 1'b0;
    drain();
    check("header loaded before the waiting operation", results.size() == 1 && results[0].data == 64'd77);
    check("header tags", hdr_state[63:0] == 64'h5555_5555_5555_5555);

    // configuration is applied in a cycle without op_ready
    cfg_hold = 1'b1;
    repeat (2) @(negedge clk);
    check("cfg_hold lowers op_ready", !op_ready && core_idle);
    cfg_hold = 1'b0;
    repeat (2) @(negedge clk);
    check("op_ready returns", op_ready && !core_idle);

    // core reset in mid-traffic, then a beat in the first cycle after reset
    stall_lanes = 1'b1;
    send(opv(6'b000000, 1'b1, 5'd8, 5'd12, 3'b000, 5'd4), 0, 0, t);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check("outputs low in reset", !op_ready && !uop_valid && !mem_valid && !rq_valid && !res_valid);
    stall_lanes = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check("reset state", hdr_state == {14'd0, 1'b1, 8'd0, 64'd0});
    check("idle from the first cycle after reset", seq_idle && !cnt_busy);
    results.delete();
    seen.delete();
    send(vsetvli(5'd1, 5'd2, vt(0, 3)), 64'd5000, 0, t);
    drain();
    check("vsetvli after reset", results.size() == 1 && results[0].data == 64'd5000 && seen.size() == 0);

    repeat (5) @(posedge clk);
    if (errors == 0) begin
      $display("PASS tb_vpu_sequencer");
    end else begin
      $display("FAIL tb_vpu_sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("timeout");
    $finish;
  end

endmodule
