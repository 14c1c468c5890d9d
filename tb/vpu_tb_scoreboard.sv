// Result-beat scoreboard: data and status against the model, flags by segment
module vpu_tb_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic [5:0]  res_status
);

  int errors = 0;
  int ready_pct = 100;
  int unsigned random_state = 32'h2545_F491;
  longint cycle = 0;
  int index = 0;
  int received = 0;
  int total = 0;
  logic [4:0] flags_seen = '0;
  logic [127:0] expected [0:65535];

  logic        held;
  logic [63:0] held_data = '0;
  logic [5:0]  held_status;

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR result cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic bit chance(input int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  task automatic load(input string path);
    for (int k = 0; k < 65536; k++) begin
      expected[k] = {8'hFF, 120'd0};
    end
    $readmemh(path, expected);
    total = 0;
    while (expected[total][127:120] != 8'hFF) begin
      total++;
    end
  endtask

  // a core reset drops the beats still owed for operations before it
  function automatic void jump(input int next);
    if (next > index) begin
      index = next;
    end
    flags_seen = '0;
  endfunction

  initial begin
    res_ready = 1'b0;
    cycle = 0;
    index = 0;
    received = 0;
    flags_seen = '0;
    held = 1'b0;
  end

  // sampled at the falling edge, res_ready driven shortly after the rising edge
  real drive_delay = 0.05;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        held = 1'b0;
      end else begin
        if (held && !res_valid) begin
          report("res_valid fell before the transfer");
        end
        if (held && res_valid && (res_data != held_data || res_status != held_status)) begin
          report("result payload changed while waiting");
        end
        held = res_valid && !res_ready;
        held_data = res_data;
        held_status = res_status;
        if (res_valid && res_ready) begin
          check(res_data, res_status);
        end
      end
      @(posedge clk);
      #(drive_delay);
      res_ready = chance(ready_pct);
    end
  end

  function automatic void check(input logic [63:0] data, input logic [5:0] status);
    logic [127:0] record;
    logic [4:0] total_flags;
    received++;
    if (index >= total) begin
      report($sformatf("result beat %h status %b beyond the %0d expected", data, status, total));
      return;
    end
    record = expected[index];
    total_flags = record[81:77];
    if (data != record[63:0] || status[5] != record[69]) begin
      report($sformatf("result %0d is %h status %b, expected %h status %b", index, data, status,
                       record[63:0], record[69:64]));
    end
    flags_seen = flags_seen | status[4:0];
    if (record[82]) begin
      if ((status[4:0] & ~total_flags) != 5'd0) begin
        report($sformatf("result %0d raises flags %b, only %b are raised near it", index,
                         status[4:0], total_flags));
      end
      if (record[76] && flags_seen != total_flags) begin
        report($sformatf("flags up to result %0d are %b, expected %b", index, flags_seen,
                         total_flags));
      end
    end
    if (record[76]) begin
      flags_seen = '0;
    end
    index++;
  endfunction

endmodule
