// March C- memory test engine for one macro at a time.
// A start pulse runs the six March C- elements over every address, first with a solid
// background (all zeros, its complement all ones) and then with a checkerboard that
// alternates between neighbouring bits and neighbouring addresses. One operation is
// issued per cycle; read data is expected one cycle after mem_re, is registered once more
// where REGISTER_READ is set, and is compared over two cycles. done is set when the last
// compare has been made and, like fail, holds until the next start.
module vpu_mbist #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 256,
  parameter bit REGISTER_READ = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic                 mem_we,
  output logic                 mem_re,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [DATA_BITS-1:0] mem_wdata,
  input  logic [DATA_BITS-1:0] mem_rdata
);

  localparam int SLICE_BITS = 16;
  localparam int SLICES = DATA_BITS / SLICE_BITS;

  // March C-: {r0,w1} up, {r1,w0} up, {r0,w1} down, {r1,w0} down after w0, ending with r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic                 running;
  logic                 background;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] index;

  logic                 op_write;
  logic                 op_value;
  logic                 element_down;
  logic                 element_single;
  logic                 index_last;
  logic                 element_end;

  logic                 out_background;
  logic                 out_value;

  logic                 read_valid;
  logic                 read_background;
  logic                 read_value;
  logic                 read_row;
  logic                 check_valid;
  logic                 check_background;
  logic                 check_value;
  logic                 check_row;
  logic [DATA_BITS-1:0] check_data;
  logic [DATA_BITS-1:0] expected;
  logic [SLICES-1:0]    slice_error;
  logic                 compare_valid;
  logic [SLICES-1:0]    compare_error;

  // current operation
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_single = (element == 3'd0) || (element == ELEMENT_LAST);
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_value = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write = second_op;
        op_value = second_op;
      end
      3'd2, 3'd4: begin
        op_write = second_op;
        op_value = !second_op;
      end
      default: begin
        op_write = 1'b0;
        op_value = 1'b0;
      end
    endcase
  end

  assign index_last = &index;
  assign element_end = element_single || second_op;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      index <= '0;
    end else if (!busy && start) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      index <= '0;
    end else if (running) begin
      if (!element_end) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        index <= index + 1'b1;
        if (index_last) begin
          if (element != ELEMENT_LAST) begin
            element <= element + 3'd1;
          end else begin
            element <= 3'd0;
            background <= 1'b1;
            if (background) begin
              running <= 1'b0;
            end
          end
        end
      end
    end
  end

  // memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_we <= 1'b0;
      mem_re <= 1'b0;
      mem_addr <= '0;
      out_background <= 1'b0;
      out_value <= 1'b0;
    end else begin
      mem_we <= running && op_write;
      mem_re <= running && !op_write;
      mem_addr <= element_down ? ~index : index;
      out_background <= background;
      out_value <= op_value;
    end
  end

  // data pattern from background, value and address parity
  function automatic logic [DATA_BITS-1:0] pattern(input logic checkered, input logic value,
                                                   input logic row);
    logic [DATA_BITS-1:0] word;
    for (int i = 0; i < DATA_BITS; i++) begin
      word[i] = value ^ (checkered & (i[0] ^ row));
    end
    return word;
  endfunction

  assign mem_wdata = pattern(out_background, out_value, mem_addr[0]);

  // read data at the port, one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_background <= 1'b0;
      read_value <= 1'b0;
      read_row <= 1'b0;
    end else begin
      read_valid <= mem_re;
      read_background <= out_background;
      read_value <= out_value;
      read_row <= mem_addr[0];
    end
  end

  if (REGISTER_READ) begin : g_read_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_valid <= 1'b0;
        check_background <= 1'b0;
        check_value <= 1'b0;
        check_row <= 1'b0;
      end else begin
        check_valid <= read_valid;
        check_background <= read_background;
        check_value <= read_value;
        check_row <= read_row;
      end
    end

    always_ff @(posedge clk) begin
      check_data <= mem_rdata;
    end
  end else begin : g_read_direct
    assign check_valid = read_valid;
    assign check_background = read_background;
    assign check_value = read_value;
    assign check_row = read_row;
    assign check_data = mem_rdata;
  end

  assign expected = pattern(check_background, check_value, check_row);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_error[s] = |(check_data[s*SLICE_BITS +: SLICE_BITS] ^ expected[s*SLICE_BITS +: SLICE_BITS]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_error <= '0;
    end else begin
      compare_valid <= check_valid;
      compare_error <= check_valid ? slice_error : '0;
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!busy && start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (compare_valid && (|compare_error)) begin
        fail <= 1'b1;
      end
      if (busy && !running && !mem_re && !read_valid && !check_valid && !compare_valid) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
