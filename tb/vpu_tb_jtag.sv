// JTAG driver: TMS and TDI change on the falling edge of TCK, TDO is sampled on the rising edge
module vpu_tb_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int errors = 0;
  longint steps = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR jtag at %0t: %s", $time, text);
    end
  endfunction

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    steps++;
  endtask

  // five TMS ones reach Test-Logic-Reset from anywhere, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    for (int k = 0; k < 5; k++) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int k = 0; k < cycles; k++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // from Run-Test/Idle through a shift of the data or instruction register and back
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    if (instruction) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // the same scan with a rest in Pause after bit pause_after (1 to length); a length of 0 goes
  // from Capture straight to Exit1, so the register is updated with what it captured
  task automatic shift_paused(input bit instruction, input int length, input int pause_after,
                              input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    if (instruction) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    if (length == 0) begin
      step(1'b1, 1'b0, unused);
    end else begin
      step(1'b0, 1'b0, unused);
      for (int k = 0; k < length; k++) begin
        step(k == length - 1 || k == pause_after - 1, data_in[k], bit_out);
        data_out[k] = bit_out;
        if (k == pause_after - 1) begin
          step(1'b0, 1'b0, unused);
          step(1'b0, 1'b0, unused);
          step(1'b1, 1'b0, unused);
          if (k != length - 1) begin
            step(1'b0, 1'b0, unused);
          end
        end
      end
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift-DR entered straight from Test-Logic-Reset, where IDCODE is selected
  task automatic read_idcode_from_reset(output logic [31:0] value);
    logic [63:0] captured;
    logic unused;
    step(1'b0, 1'b0, unused);
    shift(1'b0, 32, 64'd0, captured);
    value = captured[31:0];
  endtask

endmodule
