// Configuration ring driver: the node before the unit and the node after it
module vpu_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [47:0] ring_out_data
);

  int errors = 0;
  longint transfers = 0;
  int out_ready_pct = 100;
  int unsigned random_state = 32'h0BAD_F00D;
  longint ring_cycle = 0;
  logic [47:0] received [$];
  logic [47:0] held_data = '0;
  logic held = '0;

  function automatic bit chance(input int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ring cycle %0d: %s", ring_cycle, text);
    end
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    held = 1'b0;
    ring_cycle = 0;
  end

  // sampled at the falling edge, driven shortly after the rising edge
  real drive_delay = 0.5;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // output side: collect what leaves the unit
  initial begin
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        if (ring_in_ready) begin
          report("ring_in_ready high in ring reset");
        end
        if (ring_out_valid) begin
          report("ring_out_valid high in ring reset");
        end
        held = 1'b0;
      end else begin
        if (held && !ring_out_valid) begin
          report("ring_out_valid fell before the transfer");
        end
        if (held && ring_out_valid && ring_out_data != held_data) begin
          report("ring_out_data changed while waiting");
        end
        if (ring_out_valid && ring_out_ready) begin
          received.push_back(ring_out_data);
          transfers++;
        end
        held = ring_out_valid && !ring_out_ready;
        held_data = ring_out_data;
      end
      @(posedge ring_clk);
      #(drive_delay);
      ring_out_ready = chance(out_ready_pct);
    end
  end

  // one message into the unit; returns once it is taken
  task automatic send(input logic [47:0] message, input int limit, output bit taken);
    int waited;
    @(posedge ring_clk);
    #(drive_delay);
    ring_in_valid = 1'b1;
    ring_in_data = message;
    taken = 1'b0;
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
      if (ring_in_valid && ring_in_ready && ring_rst_n) begin
        taken = 1'b1;
        transfers++;
      end
    end while (!taken && waited < limit);
    @(posedge ring_clk);
    #(drive_delay);
    ring_in_valid = 1'b0;
    if (!taken) begin
      report($sformatf("message %h not taken in %0d ring cycles", message, limit));
    end
  endtask

  task automatic receive(input int limit, output logic [47:0] message, output bit got);
    int waited;
    waited = 0;
    got = 1'b0;
    while (received.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() > 0) begin
      message = received.pop_front();
      got = 1'b1;
    end else begin
      message = '0;
    end
  endtask

  task automatic flush();
    received.delete();
  endtask

  // one request to hop 0 and its response
  task automatic request(input bit write, input logic [4:0] index, input logic [31:0] data,
                         output logic [47:0] response, output bit got);
    bit taken;
    send({8'd0, write, 1'b0, 1'b0, index, data}, 200, taken);
    if (!taken) begin
      got = 1'b0;
      response = '0;
      return;
    end
    receive(400, response, got);
    if (!got) begin
      report($sformatf("no response to %s of register %0d", write ? "write" : "read", index));
    end else if (!response[38]) begin
      report($sformatf("response %h to register %0d lacks the response bit", response, index));
    end
  endtask

  task automatic read_expect(input logic [4:0] index, input logic [31:0] value, input logic [31:0] care);
    logic [47:0] response;
    bit got;
    request(1'b0, index, 32'd0, response, got);
    if (got && response[37]) begin
      report($sformatf("read of register %0d answered with the error bit", index));
    end else if (got && ((response[31:0] ^ value) & care) != 32'd0) begin
      report($sformatf("register %0d reads %h, expected %h", index, response[31:0], value));
    end
  endtask

  task automatic write_expect(input logic [4:0] index, input logic [31:0] value);
    logic [47:0] response;
    bit got;
    request(1'b1, index, value, response, got);
    if (got && response[37]) begin
      report($sformatf("write of register %0d answered with the error bit", index));
    end else if (got && response[31:0] != value) begin
      report($sformatf("write of register %0d answered %h, expected the data written %h",
                       index, response[31:0], value));
    end
  endtask

  task automatic read_value(input logic [4:0] index, output logic [31:0] value);
    logic [47:0] response;
    bit got;
    request(1'b0, index, 32'd0, response, got);
    value = response[31:0];
    if (got && response[37]) begin
      report($sformatf("read of register %0d answered with the error bit", index));
    end
  endtask

endmodule
