// Unit bench of vpu_ring_node: register accesses, forwarding, each reset alone in mid-transfer,
// and a ring reset that follows a core reset closely
module vpu_ring_node_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic ring_rst_n_pin = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #450ps clk = !clk;
  always #5ns ring_clk = !ring_clk;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [47:0] ring_out_data;

  logic        core_idle = 1'b1;
  logic        cfg_hold;
  logic [2:0]  cfg_patience;
  logic        cnt_busy = 1'b0;
  logic [4:0]  cnt_fma = 5'd0;
  logic        cnt_spill = 1'b0;
  logic        cnt_restore = 1'b0;
  logic        spill_busy = 1'b0;
  logic        restore_busy = 1'b0;

  int checks = 0;
  int failures = 0;

  vpu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  vpu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  vpu_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_idle      (core_idle),
    .cfg_hold       (cfg_hold),
    .cfg_patience   (cfg_patience),
    .cnt_busy       (cnt_busy),
    .cnt_fma        (cnt_fma),
    .cnt_spill      (cnt_spill),
    .cnt_restore    (cnt_restore),
    .spill_busy     (spill_busy),
    .restore_busy   (restore_busy)
  );

  // responses leaving the node
  logic [47:0] received [$];

  // sampled at the falling edge, where every output is settled for the next rising edge
  always @(negedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_data);
    end
  end

  // The core copy may change only in a cycle where cfg_hold and core_idle were both high.
  logic [2:0] patience_before;
  logic       hold_before;
  logic       idle_before;

  always @(posedge clk) begin
    patience_before <= cfg_patience;
    hold_before <= cfg_hold;
    idle_before <= core_idle;
  end

  always @(negedge clk) begin
    if (rst_n && cfg_patience != patience_before && !(hold_before && idle_before)) begin
      failures++;
      $display("FAIL core copy changed outside an apply cycle at %t", $time);
    end
  end

  // a valid output must be low while the ring domain is in reset
  always @(negedge ring_clk) begin
    if (!ring_rst_n && (ring_out_valid || ring_in_ready)) begin
      failures++;
      $display("FAIL ring outputs active in reset at %t", $time);
    end
  end

  function automatic logic [47:0] request(input logic [7:0] hop, input logic write, input logic [4:0] index,
                                          input logic [31:0] data);
    return {hop, write, 1'b0, 1'b0, index, data};
  endfunction

  function automatic logic [47:0] response(input logic write, input logic error, input logic [4:0] index,
                                           input logic [31:0] data);
    return {8'd0, write, 1'b1, error, index, data};
  endfunction

  task automatic check(input string name, input logic [47:0] got, input logic [47:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %h, want %h", name, got, want);
    end
  endtask

  task automatic check_bit(input string name, input logic got, input logic want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %b, want %b", name, got, want);
    end
  endtask

  // valid is raised at a falling edge, so the transfer is decided at the next rising edge
  task automatic send(input logic [47:0] message);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = message;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
    #1ps;
    ring_in_valid = 1'b0;
  endtask

  task automatic expect_message(input string name, input logic [47:0] want);
    int waited = 0;
    while (received.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      checks++;
      failures++;
      $display("FAIL %s: no message", name);
    end else begin
      check(name, received.pop_front(), want);
    end
  endtask

  task automatic expect_nothing(input string name, input int cycles);
    repeat (cycles) @(posedge ring_clk);
    checks++;
    if (received.size() != 0) begin
      failures++;
      $display("FAIL %s: unexpected message %h", name, received[0]);
      received.delete();
    end
  endtask

  task automatic transact(input string name, input logic [47:0] message, input logic [47:0] want);
    send(message);
    expect_message(name, want);
  endtask

  // FMAs counted by the bench, and reads that found a carry between counter bytes, beyond
  // the low byte in the deep case
  longint fma_total = 0;
  int     carry_waits = 0;
  int     deep_carry_waits = 0;

  always @(posedge clk) begin
    fma_total <= fma_total + longint'(cnt_fma);
  end

  always @(posedge clk) begin
    if (dut.u_core.state == dut.u_core.S_READ && dut.u_core.read_carry) begin
      carry_waits <= carry_waits + 1;
      if (|dut.u_core.count_carry[dut.u_core.read_index[1:0]][2:1]) begin
        deep_carry_waits <= deep_carry_waits + 1;
      end
    end
  end

  initial begin
    #2ms;
    $fatal(1, "vpu_ring_node_tb timed out");
  end

  initial begin
    // both domains out of reset
    repeat (3) @(posedge ring_clk);
    rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
    repeat (2) @(posedge ring_clk);

    // register map
    transact("read ID", request(8'd0, 1'b0, 5'd0, 32'd0), response(1'b0, 1'b0, 5'd0, 32'h4B56_0001));
    transact("read CONFIG reset", request(8'd0, 1'b0, 5'd1, 32'd0), response(1'b0, 1'b0, 5'd1, 32'h0000_0104));
    transact("write CONFIG", request(8'd0, 1'b1, 5'd1, 32'h0000_0106), response(1'b1, 1'b0, 5'd1, 32'h0000_0106));
    check_bit("core patience 6", cfg_patience == 3'd6, 1'b1);
    transact("read CONFIG", request(8'd0, 1'b0, 5'd1, 32'd0), response(1'b0, 1'b0, 5'd1, 32'h0000_0106));
    spill_busy = 1'b1;
    transact("read STATUS", request(8'd0, 1'b0, 5'd2, 32'd0), response(1'b0, 1'b0, 5'd2, 32'h0000_0005));
    spill_busy = 1'b0;
    transact("unknown index", request(8'd0, 1'b0, 5'd7, 32'd0), response(1'b0, 1'b1, 5'd7, 32'd0));
    transact("write ID", request(8'd0, 1'b1, 5'd0, 32'd5), response(1'b1, 1'b1, 5'd0, 32'd0));
    transact("write counter", request(8'd0, 1'b1, 5'd17, 32'd5), response(1'b1, 1'b1, 5'd17, 32'd0));

    // forwarding
    transact("forward request", request(8'd3, 1'b1, 5'd1, 32'h1234_5678), request(8'd2, 1'b1, 5'd1, 32'h1234_5678));
    transact("pass response", {8'd9, 1'b0, 1'b1, 1'b0, 5'd4, 32'hCAFE_F00D}, {8'd9, 1'b0, 1'b1, 1'b0, 5'd4, 32'hCAFE_F00D});

    // counters: 100 busy cycles and 100 x 7 FMAs, then disabled
    @(posedge clk);
    #1ps;
    cnt_busy = 1'b1;
    cnt_fma = 5'd7;
    cnt_spill = 1'b1;
    repeat (100) @(posedge clk);
    #1ps;
    cnt_busy = 1'b0;
    cnt_fma = 5'd0;
    cnt_spill = 1'b0;
    repeat (4) @(posedge clk);
    transact("read CYCLES", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b0, 5'd16, 32'd100));
    transact("read FMAS", request(8'd0, 1'b0, 5'd17, 32'd0), response(1'b0, 1'b0, 5'd17, 32'd700));
    transact("read SPILLS", request(8'd0, 1'b0, 5'd18, 32'd0), response(1'b0, 1'b0, 5'd18, 32'd100));
    transact("read RESTORES", request(8'd0, 1'b0, 5'd19, 32'd0), response(1'b0, 1'b0, 5'd19, 32'd0));
    transact("disable counters", request(8'd0, 1'b1, 5'd1, 32'h0000_0003), response(1'b1, 1'b0, 5'd1, 32'h0000_0003));
    @(posedge clk);
    #1ps;
    cnt_busy = 1'b1;
    repeat (10) @(posedge clk);
    #1ps;
    cnt_busy = 1'b0;
    transact("CYCLES held", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b0, 5'd16, 32'd100));

    // a write waits for the core to be idle, holding op_ready low meanwhile
    core_idle = 1'b0;
    send(request(8'd0, 1'b1, 5'd1, 32'h0000_0105));
    repeat (10) @(posedge ring_clk);
    check_bit("cfg_hold while busy", cfg_hold, 1'b1);
    check_bit("no response while busy", received.size() == 0, 1'b1);
    check_bit("not applied while busy", cfg_patience == 3'd3, 1'b1);
    core_idle = 1'b1;
    expect_message("write after idle", response(1'b1, 1'b0, 5'd1, 32'h0000_0105));
    check_bit("applied", cfg_patience == 3'd5, 1'b1);
    check_bit("cfg_hold released", cfg_hold, 1'b0);

    // ring reset alone while a write waits in the core: the message is dropped, the core copy kept
    core_idle = 1'b0;
    send(request(8'd0, 1'b1, 5'd1, 32'h0000_0002));
    repeat (6) @(posedge ring_clk);
    ring_rst_n_pin = 1'b0;
    repeat (3) @(posedge ring_clk);
    core_idle = 1'b1;
    ring_rst_n_pin = 1'b1;
    @(posedge ring_rst_n);
    // an access in the first ring cycle after the synchroniser releases
    transact("first access after ring reset", request(8'd0, 1'b0, 5'd16, 32'd0),
             response(1'b0, 1'b0, 5'd16, 32'd100));
    transact("CONFIG after ring reset", request(8'd0, 1'b0, 5'd1, 32'd0), response(1'b0, 1'b0, 5'd1, 32'h0000_0104));
    expect_nothing("dropped write", 20);
    check_bit("core copy kept over ring reset", cfg_patience == 3'd5, 1'b1);
    check_bit("cfg_hold dropped", cfg_hold, 1'b0);
    transact("core read after ring reset", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b0, 5'd16, 32'd100));
    transact("write after ring reset", request(8'd0, 1'b1, 5'd1, 32'h0000_0107), response(1'b1, 1'b0, 5'd1, 32'h0000_0107));
    check_bit("core copy after ring reset", cfg_patience == 3'd7, 1'b1);

    // ring reset in the first cycle of a core read
    send(request(8'd0, 1'b0, 5'd17, 32'd0));
    @(posedge ring_clk);
    #2ns;
    ring_rst_n_pin = 1'b0;
    #3ns;
    ring_rst_n_pin = 1'b1;
    expect_nothing("read dropped by ring reset", 20);
    transact("read after short ring reset", request(8'd0, 1'b0, 5'd17, 32'd0), response(1'b0, 1'b0, 5'd17, 32'd700));
    transact("CONFIG reset by short ring reset", request(8'd0, 1'b0, 5'd1, 32'd0), response(1'b0, 1'b0, 5'd1, 32'h0000_0104));
    transact("rewrite CONFIG", request(8'd0, 1'b1, 5'd1, 32'h0000_0107), response(1'b1, 1'b0, 5'd1, 32'h0000_0107));

    // core reset alone while a write waits: answered with the error bit, ring copy kept
    core_idle = 1'b0;
    send(request(8'd0, 1'b1, 5'd1, 32'h0000_0001));
    repeat (6) @(posedge ring_clk);
    @(posedge clk);
    rst_n_pin = 1'b0;
    expect_message("write interrupted by core reset", response(1'b1, 1'b1, 5'd1, 32'd0));
    check_bit("core copy reset", cfg_patience == 3'd4, 1'b1);
    transact("ring copy kept", request(8'd0, 1'b0, 5'd1, 32'd0), response(1'b0, 1'b0, 5'd1, 32'h0000_0107));
    transact("core read in core reset", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b1, 5'd16, 32'd0));
    core_idle = 1'b1;
    @(posedge clk);
    #1ps;
    rst_n_pin = 1'b1;
    @(posedge rst_n);
    // an access in the first core cycle after release; it waits for the link
    transact("ID after core reset", request(8'd0, 1'b0, 5'd0, 32'd0), response(1'b0, 1'b0, 5'd0, 32'h4B56_0001));
    repeat (4) @(posedge ring_clk);
    transact("counter after core reset", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b0, 5'd16, 32'd0));
    transact("STATUS after core reset", request(8'd0, 1'b0, 5'd2, 32'd0), response(1'b0, 1'b0, 5'd2, 32'd0));
    check_bit("no spurious apply", cfg_patience == 3'd4, 1'b1);
    transact("write after core reset", request(8'd0, 1'b1, 5'd1, 32'h0000_0000), response(1'b1, 1'b0, 5'd1, 32'h0000_0000));
    check_bit("patience 0 held as 1", cfg_patience == 3'd1, 1'b1);

    // core reset pulse shorter than a ring cycle during a read
    send(request(8'd0, 1'b0, 5'd2, 32'd0));
    @(posedge ring_clk);
    #1ns;
    rst_n_pin = 1'b0;
    #2ns;
    rst_n_pin = 1'b1;
    expect_message("read hit by short core reset", response(1'b0, 1'b1, 5'd2, 32'd0));
    expect_nothing("single answer", 20);
    transact("read after short core reset", request(8'd0, 1'b0, 5'd2, 32'd0), response(1'b0, 1'b0, 5'd2, 32'd0));

    // a busy ring output
    @(posedge ring_clk);
    #1ps;
    ring_out_ready = 1'b0;
    send(request(8'd0, 1'b0, 5'd0, 32'd0));
    repeat (5) @(posedge ring_clk);
    check_bit("held while not ready", ring_out_valid, 1'b1);
    @(posedge ring_clk);
    #1ps;
    ring_out_ready = 1'b1;
    expect_message("after back-pressure", response(1'b0, 1'b0, 5'd0, 32'h4B56_0001));

    // Ring reset alone with the core running, and a CONFIG write already offered when
    // the synchroniser releases: it is taken in the first ring cycle and served.
    ring_rst_n_pin = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = request(8'd0, 1'b1, 5'd1, 32'h0000_0106);
    ring_rst_n_pin = 1'b1;
    @(posedge ring_rst_n);
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
    #1ps;
    ring_in_valid = 1'b0;
    expect_message("write in the first cycle after ring reset", response(1'b1, 1'b0, 5'd1, 32'h0000_0106));
    check_bit("applied after ring reset", cfg_patience == 3'd6, 1'b1);

    // A core reset cuts off a CONFIG write, and a ring reset follows 0 to 12 core cycles
    // after the core synchroniser has released. The core half must absorb the toggle
    // that the ring reset clears, so that no stale write is applied later.
    for (int delay = 0; delay <= 12; delay++) begin
      core_idle = 1'b0;
      send(request(8'd0, 1'b1, 5'd1, 32'h0000_0102));
      repeat (6) @(posedge ring_clk);
      @(posedge clk);
      rst_n_pin = 1'b0;
      expect_message("write cut off by core reset", response(1'b1, 1'b1, 5'd1, 32'd0));
      core_idle = 1'b1;
      @(posedge clk);
      #1ps;
      rst_n_pin = 1'b1;
      @(posedge rst_n);
      repeat (delay) @(posedge clk);
      #1ps;
      ring_rst_n_pin = 1'b0;
      #2ns;
      ring_rst_n_pin = 1'b1;
      repeat (30) @(posedge ring_clk);
      check_bit("no stale write applied", cfg_patience == 3'd4, 1'b1);
      transact("core copy not valid", request(8'd0, 1'b0, 5'd2, 32'd0), response(1'b0, 1'b0, 5'd2, 32'd0));
      transact("write after both resets", request(8'd0, 1'b1, 5'd1, 32'h0000_0103),
               response(1'b1, 1'b0, 5'd1, 32'h0000_0103));
      check_bit("write applied after both resets", cfg_patience == 3'd3, 1'b1);
    end

    // Sweep a short reset of each side across the whole life of a CONFIG write. Every
    // request gets at most one answer, the link comes back, and nothing is applied later.
    for (int offset = 0; offset < 48; offset++) begin
      logic [2:0] value;
      logic [2:0] settled;
      value = 3'(offset % 7 + 1);
      send(request(8'd0, 1'b1, 5'd1, {23'd0, 1'b1, 5'd0, value}));
      repeat (offset) #700ps;
      if (offset % 2 == 0) begin
        rst_n_pin = 1'b0;
        #2ns;
        rst_n_pin = 1'b1;
      end else begin
        ring_rst_n_pin = 1'b0;
        #2ns;
        ring_rst_n_pin = 1'b1;
      end
      repeat (30) @(posedge ring_clk);
      checks++;
      if (received.size() > 1) begin
        failures++;
        $display("FAIL sweep %0d: %0d answers", offset, received.size());
      end
      received.delete();
      settled = cfg_patience;
      transact("sweep read", request(8'd0, 1'b0, 5'd0, 32'd0), response(1'b0, 1'b0, 5'd0, 32'h4B56_0001));
      transact("sweep core read", request(8'd0, 1'b0, 5'd18, 32'd0), response(1'b0, 1'b0, 5'd18,
               (offset % 2 == 0) ? 32'd0 : dut.u_core.count[2]));
      check_bit("sweep nothing applied late", cfg_patience == settled, 1'b1);
    end
    transact("write after sweep", request(8'd0, 1'b1, 5'd1, 32'h0000_0102), response(1'b1, 1'b0, 5'd1, 32'h0000_0102));
    check_bit("applied after sweep", cfg_patience == 3'd2, 1'b1);

    // CYCLES past a carry into its third byte
    transact("CYCLES before long count", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b0, 5'd16, 32'd0));
    @(posedge clk);
    #1ps;
    cnt_busy = 1'b1;
    repeat (70000) @(posedge clk);
    #1ps;
    cnt_busy = 1'b0;
    repeat (4) @(posedge clk);
    transact("CYCLES after long count", request(8'd0, 1'b0, 5'd16, 32'd0), response(1'b0, 1'b0, 5'd16, 32'd70000));

    // Read FMAS again and again while 31 FMAs a cycle are counted, until some reads
    // have met a carry on its way into the upper bytes. Every value must be a multiple
    // of 31, lie between the counts at the request and at the answer, and never fall.
    begin
      longint low_bound;
      longint previous;
      logic [47:0] answer;
      int reads;
      previous = 0;
      reads = 0;
      fma_total = 0;
      transact("FMAS before long count", request(8'd0, 1'b0, 5'd17, 32'd0), response(1'b0, 1'b0, 5'd17, 32'd0));
      @(posedge clk);
      #1ps;
      cnt_fma = 5'd31;
      while (deep_carry_waits < 3 && reads < 20000) begin
        low_bound = fma_total - 31 * 3;
        send(request(8'd0, 1'b0, 5'd17, 32'd0));
        while (received.size() == 0) begin
          @(posedge ring_clk);
        end
        answer = received.pop_front();
        reads++;
        checks++;
        if (answer[47:32] != {8'd0, 1'b0, 1'b1, 1'b0, 5'd17} || longint'(answer[31:0]) < low_bound ||
            longint'(answer[31:0]) > fma_total || longint'(answer[31:0]) < previous ||
            longint'(answer[31:0]) % 31 != 0) begin
          failures++;
          $display("FAIL FMAS read %0d: %h, counted %0d", reads, answer, fma_total);
        end
        previous = longint'(answer[31:0]);
      end
      @(posedge clk);
      #1ps;
      cnt_fma = 5'd0;
      $display("FMAS: %0d reads, %0d met a pending carry, %0d beyond the low byte", reads, carry_waits,
               deep_carry_waits);
      check_bit("reads met a carry beyond the low byte", deep_carry_waits >= 3, 1'b1);
    end

    expect_nothing("end", 20);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "vpu_ring_node_tb failed");
    end
    $finish;
  end

endmodule
