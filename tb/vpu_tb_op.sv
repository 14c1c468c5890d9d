// Operation and context-switch driver
module vpu_tb_op (
  input  logic         clk,
  input  logic         rst_n,
  output logic         op_valid,
  input  logic         op_ready,
  output logic [127:0] op_data,
  output logic         ctx_valid,
  input  logic         ctx_ready,
  output logic [39:0]  ctx_save_base,
  output logic [39:0]  ctx_restore_base,
  output logic         ctx_fresh
);

  int errors = 0;
  longint cycle = 0;
  longint beats = 0;
  longint switches = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR op cycle %0d: %s", cycle, text);
    end
  endfunction

  // inputs change shortly after the rising edge; ready is sampled at the falling edge
  real drive_delay = 0.05;
  realtime aligned_at = -1.0;

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    ctx_valid = 1'b0;
    ctx_save_base = '0;
    ctx_restore_base = '0;
    ctx_fresh = 1'b0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic align();
    if ($realtime != aligned_at) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  task automatic after_edge();
    @(posedge clk);
    #(drive_delay);
    aligned_at = $realtime;
  endtask

  // offer one beat until it is taken; the cycle of the transfer comes back
  task automatic send_beat(input logic [127:0] beat, output longint taken_cycle);
    align();
    op_valid = 1'b1;
    op_data = beat;
    forever begin
      @(negedge clk);
      if (op_ready && rst_n) begin
        break;
      end
    end
    taken_cycle = cycle;
    beats++;
    after_edge();
    op_valid = 1'b0;
  endtask

  // a switch, raised request_delay cycles after the last transfer, with the next operation's beat
  // offered in the same cycle or beat_delay cycles later; such a beat belongs to the incoming
  // context, so it may be taken before the switch
  task automatic switch_context(input logic [39:0] save_base, input logic [39:0] restore_base,
                                input logic fresh, input int request_delay, input bit with_beat,
                                input int beat_delay, input logic [127:0] beat,
                                output longint switch_cycle, output longint beat_cycle);
    bit switch_taken;
    bit beat_taken;
    bit switch_now;
    bit beat_now;
    int waited;
    align();
    repeat (request_delay) after_edge();
    ctx_valid = 1'b1;
    ctx_save_base = save_base;
    ctx_restore_base = restore_base;
    ctx_fresh = fresh;
    switch_taken = 1'b0;
    beat_taken = !with_beat;
    beat_cycle = 0;
    waited = 0;
    while (!switch_taken || !beat_taken) begin
      if (with_beat && !beat_taken && waited == beat_delay) begin
        op_valid = 1'b1;
        op_data = beat;
      end
      @(negedge clk);
      switch_now = rst_n && ctx_valid && ctx_ready;
      beat_now = rst_n && op_valid && op_ready;
      after_edge();
      waited++;
      if (switch_now) begin
        switch_taken = 1'b1;
        switch_cycle = cycle;
        switches++;
        ctx_valid = 1'b0;
      end
      if (beat_now) begin
        beat_taken = 1'b1;
        beat_cycle = cycle;
        beats++;
        op_valid = 1'b0;
      end
    end
  endtask

endmodule
