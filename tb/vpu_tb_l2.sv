// L2 model for the top testbench: in-order loads, byte-masked stores, throttling knobs
module vpu_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_req_valid,
  output logic         ld_req_ready,
  input  logic [39:0]  ld_req_addr,
  output logic         ld_rsp_valid,
  input  logic         ld_rsp_ready,
  output logic [255:0] ld_rsp_data,
  input  logic         st_req_valid,
  output logic         st_req_ready,
  input  logic [39:0]  st_req_addr,
  input  logic [255:0] st_data,
  input  logic [31:0]  st_mask
);

  // contents: lines nobody wrote read as a hash of their address
  logic [255:0] lines [logic [34:0]];
  bit written [logic [34:0]];
  bit allowed [logic [34:0]];

  int errors = 0;
  longint cycle = 0;

  // knobs, in percent and cycles
  int ld_ready_pct = 100;
  int st_ready_pct = 100;
  int rsp_gap_pct = 0;
  int latency_min = 2;
  int latency_max = 2;
  int unsigned random_state = 32'h1234_5678;

  // outstanding loads, oldest first
  logic [255:0] pending_data [$];
  longint pending_due [$];

  longint stores_accepted;
  longint loads_accepted = 0;

  // file images, read once
  logic [255:0] preload_words [0:65535];
  logic [255:0] check_words [0:262143];

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] default_line(input logic [34:0] line);
    logic [255:0] data;
    logic [31:0] high;
    high = {26'd0, line[34:29]} * 32'h9E3779B9;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = mix32({line[28:0], k[2:0]} ^ high);
    end
    return data;
  endfunction

  function automatic logic [255:0] read_line(input logic [34:0] line);
    if (lines.exists(line)) begin
      return lines[line];
    end
    return default_line(line);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR l2 cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic preload(input string path);
    int index;
    for (int k = 0; k < 65536; k++) begin
      preload_words[k] = '0;
    end
    $readmemh(path, preload_words);
    index = 0;
    while (preload_words[index][255:248] == 8'h01) begin
      lines[preload_words[index][247:213]] = preload_words[index + 1];
      index += 2;
    end
  endtask

  // everything is sampled at the falling edge and driven shortly after the rising edge
  real drive_delay = 0.05;

  logic         ld_held;
  logic [39:0]  ld_held_addr;
  logic         st_held;
  logic [39:0]  st_held_addr;
  logic [255:0] st_held_data = '0;
  logic [31:0]  st_held_mask;

  initial begin
    bit in_reset;
    bit load_taken;
    bit store_taken;
    bit response_taken;
    logic [39:0] load_addr;
    logic [39:0] store_addr;
    logic [255:0] store_data;
    logic [31:0] store_mask;
    ld_req_ready = 1'b0;
    st_req_ready = 1'b0;
    ld_rsp_valid = 1'b0;
    ld_rsp_data = '0;
    ld_held = 1'b0;
    st_held = 1'b0;
    cycle = 0;
    forever begin
      @(negedge clk);
      in_reset = !rst_n;
      load_taken = rst_n && ld_req_valid && ld_req_ready;
      store_taken = rst_n && st_req_valid && st_req_ready;
      response_taken = rst_n && ld_rsp_valid && ld_rsp_ready;
      load_addr = ld_req_addr;
      store_addr = st_req_addr;
      store_data = st_data;
      store_mask = st_mask;

      // the unit's requests hold until taken
      if (rst_n) begin
        if (ld_held && !ld_req_valid) begin
          report("l2_ld_req_valid fell before the transfer");
        end
        if (ld_held && ld_req_valid && ld_req_addr != ld_held_addr) begin
          report("l2_ld_req_addr changed while waiting");
        end
        if (st_held && !st_req_valid) begin
          report("l2_st_req_valid fell before the transfer");
        end
        if (st_held && st_req_valid && (st_req_addr != st_held_addr || st_data != st_held_data
                                         || st_mask != st_held_mask)) begin
          report("l2 store payload changed while waiting");
        end
      end
      ld_held = rst_n && ld_req_valid && !ld_req_ready;
      ld_held_addr = ld_req_addr;
      st_held = rst_n && st_req_valid && !st_req_ready;
      st_held_addr = st_req_addr;
      st_held_data = st_data;
      st_held_mask = st_mask;

      @(posedge clk);
      cycle++;
      #(drive_delay);

      // transfers at the edge just passed
      if (load_taken) begin
        if (load_addr[4:0] != 5'd0) begin
          report($sformatf("load address %h not line aligned", load_addr));
        end
        pending_data.push_back(read_line(load_addr[39:5]));
        pending_due.push_back(cycle + longint'(latency_min) + longint'(next_random() % 32'(latency_max - latency_min + 1)));
        loads_accepted++;
      end
      if (store_taken) begin
        logic [255:0] data;
        if (store_addr[4:0] != 5'd0) begin
          report($sformatf("store address %h not line aligned", store_addr));
        end
        data = read_line(store_addr[39:5]);
        for (int b = 0; b < 32; b++) begin
          if (store_mask[b]) begin
            data[8*b +: 8] = store_data[8*b +: 8];
          end
        end
        lines[store_addr[39:5]] = data;
        written[store_addr[39:5]] = 1'b1;
        stores_accepted++;
      end
      if (response_taken) begin
        void'(pending_data.pop_front());
        void'(pending_due.pop_front());
        ld_rsp_valid = 1'b0;
      end

      // the unit's port in L2 is reset with rst_n and drops what it still owes
      if (in_reset || !rst_n) begin
        pending_data.delete();
        pending_due.delete();
        ld_rsp_valid = 1'b0;
      end else if (!ld_rsp_valid && pending_data.size() > 0 && pending_due[0] <= cycle
                   && !chance(rsp_gap_pct)) begin
        ld_rsp_valid = 1'b1;
        ld_rsp_data = pending_data[0];
      end
      if (!ld_rsp_valid) begin
        ld_rsp_data = {8{32'hDEAD_BEEF}};
      end
      ld_req_ready = chance(ld_ready_pct);
      st_req_ready = chance(st_ready_pct);
    end
  end

  // final image check against the model's records

  function automatic int tag_width(input logic [1:0] tag);
    return (tag == 2'd3) ? 1 : (8 << tag);
  endfunction

  function automatic int physical_bit(input logic [1:0] tag, input int arch);
    int width;
    int element;
    int offset;
    width = tag_width(tag);
    element = arch / width;
    offset = arch % width;
    return (element % 4) * 2048 + (element / 4) * width + offset;
  endfunction

  function automatic logic [63:0] fnv1a(input logic [8191:0] bits);
    logic [63:0] value;
    value = 64'hCBF2_9CE4_8422_2325;
    for (int b = 0; b < 1024; b++) begin
      value = (value ^ {56'd0, bits[8*b +: 8]}) * 64'h0000_0100_0000_01B3;
    end
    return value;
  endfunction

  task automatic check_final(input string path, output int failures);
    int index;
    int errors_at_start;
    errors_at_start = errors;
    for (int k = 0; k < 262144; k++) begin
      check_words[k] = {8'hFF, 248'd0};
    end
    $readmemh(path, check_words);
    index = 0;
    forever begin
      logic [255:0] head;
      head = check_words[index];
      if (head[255:248] == 8'h01) begin
        logic [34:0] line;
        logic [255:0] expected;
        logic [255:0] actual;
        line = head[247:213];
        expected = check_words[index + 1];
        actual = read_line(line);
        allowed[line] = 1'b1;
        for (int b = 0; b < 32; b++) begin
          if (head[b] && actual[8*b +: 8] != expected[8*b +: 8]) begin
            report($sformatf("line %h byte %0d is %h, expected %h (line %h, expected %h)",
                             {line, 5'd0}, b, actual[8*b +: 8], expected[8*b +: 8], actual, expected));
            break;
          end
        end
        index += 2;
      end else if (head[255:248] == 8'h02) begin
        logic [39:0] base;
        logic [255:0] header;
        logic [255:0] header_expected;
        logic [255:0] header_care;
        base = head[247:208];
        header_expected = check_words[index + 1];
        header_care = check_words[index + 2];
        header = read_line(base[39:5]);
        if (((header ^ header_expected) & header_care) != '0) begin
          report($sformatf("save area %h header %h, expected %h under %h", base, header[86:0],
                           header_expected[86:0], header_care[86:0]));
        end
        index += 3;
        while (check_words[index][255:248] == 8'h03) begin
          int r;
          bit has_mask;
          bit hashed;
          int data_words;
          logic [1:0] tag;
          logic [255:0] image [0:31];
          logic [8191:0] arch;
          logic [8191:0] expected_arch;
          logic [8191:0] care;
          r = int'(check_words[index][4:0]);
          has_mask = check_words[index][8];
          hashed = check_words[index][9];
          data_words = hashed ? 0 : 32;
          tag = header[2*r +: 2];
          for (int w = 0; w < 32; w++) begin
            image[w] = read_line(base[39:5] + 35'd1 + 35'(128 * (r / 4) + 32 * (r % 4) + w));
            expected_arch[256*w +: 256] = hashed ? '0 : check_words[index + 1 + w];
            care[256*w +: 256] = has_mask ? check_words[index + 1 + data_words + w] : {256{1'b1}};
          end
          for (int a = 0; a < 8192; a++) begin
            int p;
            p = physical_bit(tag, a);
            arch[a] = image[(p % 2048) / 64][64 * (p / 2048) + p % 64];
          end
          if (hashed) begin
            if (fnv1a(arch & care) != check_words[index][127:64]) begin
              report($sformatf("save area %h register v%0d (tag %0d) differs from the model", base, r, tag));
            end
          end else if (((arch ^ expected_arch) & care) != '0) begin
            for (int a = 0; a < 8192; a++) begin
              if (care[a] && arch[a] != expected_arch[a]) begin
                report($sformatf("save area %h register v%0d (tag %0d) first differs at bit %0d",
                                 base, r, tag, a));
                break;
              end
            end
          end
          index += 1 + data_words + (has_mask ? 32 : 0);
        end
      end else if (head[255:248] == 8'h05) begin
        int count;
        bit has_masks;
        count = int'(head[31:0]);
        has_masks = head[32];
        for (int k = 0; k < count; k++) begin
          logic [34:0] line;
          logic [255:0] expected;
          logic [255:0] actual;
          logic [31:0] known;
          line = head[247:213] + 35'(k);
          expected = check_words[index + 1 + k];
          known = has_masks ? check_words[index + 1 + count + k][31:0] : 32'hFFFF_FFFF;
          actual = read_line(line);
          allowed[line] = 1'b1;
          for (int b = 0; b < 32; b++) begin
            if (known[b] && actual[8*b +: 8] != expected[8*b +: 8]) begin
              report($sformatf("line %h byte %0d is %h, expected %h (line %h, expected %h)",
                               {line, 5'd0}, b, actual[8*b +: 8], expected[8*b +: 8], actual, expected));
              break;
            end
          end
        end
        index += 1 + (has_masks ? 2 * count : count);
      end else if (head[255:248] == 8'h04) begin
        for (int k = 0; k < int'(head[31:0]); k++) begin
          allowed[head[247:213] + 35'(k)] = 1'b1;
        end
        index += 1;
      end else begin
        break;
      end
    end
    foreach (written[line]) begin
      if (!allowed.exists(line)) begin
        report($sformatf("unexpected store to line %h", {line, 5'd0}));
      end
    end
    failures = errors - errors_at_start;
  endtask

endmodule
