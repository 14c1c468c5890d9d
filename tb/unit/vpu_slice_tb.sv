// Self-checking unit testbench of the element slice against precomputed vectors
//
// Vectors are issued back to back with an idle cycle every seventh cycle. Each result is
// expected exactly SLICE_LATENCY cycles after its input, and out_valid must be high
// then and only then.
module vpu_slice_tb;
  import vpu_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int VECTOR_BITS = 180;

  // field offsets of a vector line, as the generator packs them
  localparam int AT_FUNCT6 = 172;
  localparam int AT_FUNCT3 = 168;
  localparam int AT_VS1 = 160;
  localparam int AT_SEW = 156;
  localparam int AT_FRM = 152;
  localparam int AT_OPA = 120;
  localparam int AT_OPB = 88;
  localparam int AT_OPC = 56;
  localparam int AT_MASK = 52;
  localparam int AT_ACTIVE = 48;
  localparam int AT_RESULT = 16;
  localparam int AT_CMP = 12;
  localparam int AT_FLAGS = 4;
  localparam int AT_CHECK = 0;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [5:0] funct6;
  logic [2:0] funct3;
  logic [4:0] vs1_field;
  logic [1:0] sew;
  logic [2:0] frm;
  logic [31:0] opa;
  logic [31:0] opb;
  logic [31:0] opc;
  logic [3:0] mask_bits;
  logic [3:0] active;
  logic out_valid;
  logic [31:0] result;
  logic [3:0] cmp_bits;
  logic [4:0] fflags;

  vpu_slice dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  int vector_count;
  int errors;
  int checked;

  function automatic logic [31:0] field(input logic [VECTOR_BITS-1:0] v, input int low, input int bits);
    logic [VECTOR_BITS-1:0] shifted;
    shifted = v >> low;
    return shifted[31:0] & ((32'd1 << bits) - 32'd1);
  endfunction

  // vector file
  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/slice/vectors.hex";
    end
    // The list ends at a line whose funct6 field is all ones.
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && field(vectors[vector_count], AT_FUNCT6, 8) != 32'hff) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
  end

  // reset
  initial begin
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // stimulus
  int next_vector = 0;
  int cycle = 0;
  int driven_index = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (next_vector < vector_count && (cycle + 1) % 7 != 0) begin
        in_valid <= 1'b1;
        funct6 <= 6'(field(vectors[next_vector], AT_FUNCT6, 6));
        funct3 <= 3'(field(vectors[next_vector], AT_FUNCT3, 3));
        vs1_field <= 5'(field(vectors[next_vector], AT_VS1, 5));
        sew <= 2'(field(vectors[next_vector], AT_SEW, 2));
        frm <= 3'(field(vectors[next_vector], AT_FRM, 3));
        opa <= field(vectors[next_vector], AT_OPA, 32);
        opb <= field(vectors[next_vector], AT_OPB, 32);
        opc <= field(vectors[next_vector], AT_OPC, 32);
        mask_bits <= 4'(field(vectors[next_vector], AT_MASK, 4));
        active <= 4'(field(vectors[next_vector], AT_ACTIVE, 4));
        driven_index <= next_vector;
        next_vector <= next_vector + 1;
      end else begin
        in_valid <= 1'b0;
        opa <= 32'hdead_beef;
        driven_index <= -1;
      end
    end else begin
      in_valid <= 1'b0;
      {funct6, funct3, vs1_field, sew, frm, opa, opb, opc, mask_bits, active} <= '0;
    end
  end

  // checker
  // history[k] holds the vector whose input was taken k edges ago.
  int history [SLICE_LATENCY + 1];

  initial begin
    errors = 0;
    checked = 0;
    for (int k = 0; k <= SLICE_LATENCY; k++) begin
      history[k] = -1;
    end
  end

  task automatic check(input int index);
    logic [VECTOR_BITS-1:0] v;
    logic [31:0] want_result;
    logic [3:0] want_cmp;
    logic [4:0] want_flags;
    logic [1:0] what;
    v = vectors[index];
    want_result = field(v, AT_RESULT, 32);
    want_cmp = 4'(field(v, AT_CMP, 4));
    want_flags = 5'(field(v, AT_FLAGS, 8));
    what = 2'(field(v, AT_CHECK, 2));
    checked++;
    if ((what[0] && result !== want_result) || (what[1] && cmp_bits !== want_cmp) || fflags !== want_flags) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH vector %0d: funct6=%b funct3=%0d vs1=%b sew=%0d frm=%0d a=%h b=%h c=%h mask=%h active=%h",
                 index, 6'(field(v, AT_FUNCT6, 6)), field(v, AT_FUNCT3, 3), 5'(field(v, AT_VS1, 5)),
                 field(v, AT_SEW, 2), field(v, AT_FRM, 3), field(v, AT_OPA, 32), field(v, AT_OPB, 32),
                 field(v, AT_OPC, 32), field(v, AT_MASK, 4), field(v, AT_ACTIVE, 4));
        $display("  got result=%h cmp=%b flags=%b, want result=%h cmp=%b flags=%b",
                 result, cmp_bits, fflags, want_result, want_cmp, want_flags);
      end
    end
  endtask

  always @(posedge clk) begin
    int due;
    due = history[SLICE_LATENCY];
    for (int k = SLICE_LATENCY; k > 1; k--) begin
      history[k] = history[k - 1];
    end
    history[1] = rst_n ? driven_index : -1;
    if (rst_n) begin
      if (out_valid !== (due >= 0)) begin
        errors++;
        if (errors <= 20) begin
          $display("out_valid=%b when %0s was expected", out_valid, (due >= 0) ? "high" : "low");
        end
      end
      if (due >= 0) begin
        check(due);
      end
    end
  end

  // end of test
  initial begin
    wait (vector_count > 0 && next_vector == vector_count);
    repeat (SLICE_LATENCY + 2) @(posedge clk);
    if (checked != vector_count) begin
      $display("checked %0d of %0d vectors", checked, vector_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS vpu_slice_tb: %0d vectors", checked);
    end else begin
      $display("FAIL vpu_slice_tb: %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
