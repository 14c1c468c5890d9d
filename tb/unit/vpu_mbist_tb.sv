// Unit bench of vpu_mbist on a RAM model with injectable faults, at staging-buffer size with
// the read register (as the top uses it) and at bank size without (as in the lanes)
module vpu_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   failures = 0;
  int   checks = 0;

  always #1ns clk = !clk;

  // staging-buffer size, 6 x 256
  logic         stage_start = 1'b0;
  logic         stage_busy;
  logic         stage_done;
  logic         stage_fail;
  logic         stage_we;
  logic         stage_re;
  logic [5:0]   stage_addr;
  logic [255:0] stage_wdata;
  logic [255:0] stage_rdata;

  // bank size, 7 x 64
  logic        bank_start = 1'b0;
  logic        bank_busy;
  logic        bank_done;
  logic        bank_fail;
  logic        bank_we;
  logic        bank_re;
  logic [6:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;

  vpu_mbist #(.ADDR_BITS(6), .DATA_BITS(256), .REGISTER_READ(1'b1)) u_stage_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (stage_start),
    .busy      (stage_busy),
    .done      (stage_done),
    .fail      (stage_fail),
    .mem_we    (stage_we),
    .mem_re    (stage_re),
    .mem_addr  (stage_addr),
    .mem_wdata (stage_wdata),
    .mem_rdata (stage_rdata)
  );

  vpu_mbist #(.ADDR_BITS(7), .DATA_BITS(64)) u_bank_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bank_start),
    .busy      (bank_busy),
    .done      (bank_done),
    .fail      (bank_fail),
    .mem_we    (bank_we),
    .mem_re    (bank_re),
    .mem_addr  (bank_addr),
    .mem_wdata (bank_wdata),
    .mem_rdata (bank_rdata)
  );

  // fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_ALIAS = 3;
  localparam int FAULT_COUPLE = 4;
  localparam int FAULT_ONE_READ = 5;

  int fault_kind = FAULT_NONE;
  int fault_addr = 0;
  int fault_bit = 0;
  int alias_addr = 0;
  int fault_read = 0;

  // reads since the last start, for a fault seen by one read alone
  int stage_reads = 0;
  int bank_reads = 0;

  always_ff @(posedge clk) begin
    if (stage_start) begin
      stage_reads <= 0;
    end else if (stage_re) begin
      stage_reads <= stage_reads + 1;
    end
    if (bank_start) begin
      bank_reads <= 0;
    end else if (bank_re) begin
      bank_reads <= bank_reads + 1;
    end
  end

  // staging-buffer RAM model: read data one cycle after the read
  logic [255:0] stage_array [64];

  always_ff @(posedge clk) begin
    if (stage_we) begin
      stage_array[stage_addr] <= stage_wdata;
      if (fault_kind == FAULT_ALIAS && int'(stage_addr) == alias_addr) begin
        stage_array[fault_addr] <= stage_wdata;
      end
      if (fault_kind == FAULT_COUPLE && int'(stage_addr) == alias_addr && stage_wdata[0]) begin
        stage_array[fault_addr][fault_bit] <= 1'b1;
      end
    end
    if (stage_re) begin
      stage_rdata <= stage_array[stage_addr];
      if (int'(stage_addr) == fault_addr && fault_kind == FAULT_STUCK0) begin
        stage_rdata[fault_bit] <= 1'b0;
      end
      if (int'(stage_addr) == fault_addr && fault_kind == FAULT_STUCK1) begin
        stage_rdata[fault_bit] <= 1'b1;
      end
      if (stage_reads == fault_read && fault_kind == FAULT_ONE_READ) begin
        stage_rdata[fault_bit] <= !stage_array[stage_addr][fault_bit];
      end
    end
  end

  // bank RAM model
  logic [63:0] bank_array [128];

  always_ff @(posedge clk) begin
    if (bank_we) begin
      bank_array[bank_addr] <= bank_wdata;
    end
    if (bank_re) begin
      bank_rdata <= bank_array[bank_addr];
      if (int'(bank_addr) == fault_addr && fault_kind == FAULT_STUCK1) begin
        bank_rdata[fault_bit] <= 1'b1;
      end
      if (int'(bank_addr) == fault_addr && fault_kind == FAULT_STUCK0) begin
        bank_rdata[fault_bit] <= 1'b0;
      end
      if (bank_reads == fault_read && fault_kind == FAULT_ONE_READ) begin
        bank_rdata[fault_bit] <= !bank_array[bank_addr][fault_bit];
      end
    end
  end

  task automatic check(input string name, input logic got, input logic want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %b, want %b", name, got, want);
    end
  endtask

  task automatic run_stage(input string name, input logic want_fail, output int cycles);
    @(negedge clk);
    stage_start = 1'b1;
    @(negedge clk);
    stage_start = 1'b0;
    check({name, " busy"}, stage_busy, 1'b1);
    check({name, " done cleared"}, stage_done, 1'b0);
    cycles = 1;
    while (!stage_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check({name, " done"}, stage_done, 1'b1);
    check({name, " busy low"}, stage_busy, 1'b0);
    check({name, " fail"}, stage_fail, want_fail);
  endtask

  task automatic run_bank(input string name, input logic want_fail);
    int cycles;
    @(negedge clk);
    bank_start = 1'b1;
    @(negedge clk);
    bank_start = 1'b0;
    cycles = 0;
    while (!bank_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check({name, " done"}, bank_done, 1'b1);
    check({name, " fail"}, bank_fail, want_fail);
  endtask

  initial begin
    int cycles;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check("idle busy", stage_busy, 1'b0);
    check("idle done", stage_done, 1'b0);

    run_stage("stage clean", 1'b0, cycles);
    $display("stage run takes %0d cycles", cycles);
    repeat (20) @(negedge clk);
    check("done held", stage_done, 1'b1);

    fault_kind = FAULT_STUCK0;
    fault_addr = 13;
    fault_bit = 77;
    run_stage("stage stuck-at-0", 1'b1, cycles);
    repeat (20) @(negedge clk);
    check("fail held", stage_fail, 1'b1);

    fault_kind = FAULT_STUCK1;
    fault_addr = 63;
    fault_bit = 255;
    run_stage("stage stuck-at-1", 1'b1, cycles);

    fault_kind = FAULT_ALIAS;
    fault_addr = 5;
    alias_addr = 40;
    run_stage("stage address alias", 1'b1, cycles);

    fault_kind = FAULT_COUPLE;
    fault_addr = 9;
    fault_bit = 3;
    alias_addr = 10;
    run_stage("stage coupling", 1'b1, cycles);

    fault_kind = FAULT_NONE;
    run_stage("stage clean again", 1'b0, cycles);

    // a fault that only the last read sees must still fail the run
    fault_kind = FAULT_ONE_READ;
    fault_read = stage_reads - 1;
    fault_bit = 131;
    run_stage("stage last read", 1'b1, cycles);
    fault_read = 0;
    fault_bit = 0;
    run_stage("stage first read", 1'b1, cycles);
    fault_kind = FAULT_NONE;

    run_bank("bank clean", 1'b0);
    fault_kind = FAULT_STUCK1;
    fault_addr = 100;
    fault_bit = 0;
    run_bank("bank stuck-at-1", 1'b1);
    fault_kind = FAULT_STUCK0;
    fault_addr = 0;
    fault_bit = 63;
    run_bank("bank stuck-at-0", 1'b1);
    fault_kind = FAULT_NONE;
    run_bank("bank clean again", 1'b0);
    fault_kind = FAULT_ONE_READ;
    fault_read = bank_reads - 1;
    fault_bit = 17;
    run_bank("bank last read", 1'b1);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "vpu_mbist_tb failed");
    end
    $finish;
  end

endmodule
