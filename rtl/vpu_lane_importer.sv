// Import writer. Import words wait in a short queue; a restore word is written whole to the
// register and word that it names, and the words of a load or reshuffle are written in word order
// to the register of the oldest import micro-operation, with bit masks for the inactive elements.
// The writer takes a bank only where write-back has left it free, so a restore word may wait;
// imp_pending tells the context engine when every restore word has reached the banks. A merge-in
// writes only the inactive elements, each word once the arithmetic step before it has passed it.
module vpu_lane_importer
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              imp_valid,
  output logic                              imp_ready,
  input  logic                              imp_raw,
  input  logic [4:0]                        imp_reg,
  input  logic [4:0]                        imp_word,
  input  logic [63:0]                       imp_data,
  output logic                              imp_pending,

  input  logic                              job_push,
  input  transfer_t                         job,
  output logic                              job_ready,
  input  logic                              mask_job_push,
  input  mask_job_t                         mask_job,

  input  logic [SLOTS-1:0][5:0]             counts,
  input  logic [TAG_BITS-1:0]               head,
  input  logic [TAG_BITS-1:0]               occupancy,
  input  logic [SLOTS-1:0]                  exported,
  input  logic [SLOTS-1:0]                  finished,
  input  logic                              export_active,
  input  logic [TAG_BITS-1:0]               export_tag,
  input  logic [5:0]                        export_words,

  output logic                              mask_request,
  output logic [2:0]                        mask_request_bank,
  output logic [6:0]                        mask_request_address,
  input  logic                              mask_grant,
  input  logic                              mask_fill,
  input  logic [63:0]                       mask_fill_data,

  input  logic [STREAMS-1:0]                busy_valid,
  input  logic [STREAMS-1:0][2:0]           busy_bank,

  output logic                              write_valid,
  output logic [2:0]                        write_bank,
  output logic [6:0]                        write_address,
  output logic [63:0]                       write_data,
  output logic [63:0]                       write_mask,

  output logic                              count_valid,
  output logic [TAG_BITS-1:0]               count_tag,
  output logic [5:0]                        count,
  output logic                              done,
  output logic [TAG_BITS-1:0]               done_tag
);

  localparam int DEPTH = 5;
  localparam int JOBS = 2;

  // import word queue, which takes every word offered
  logic queue_raw [DEPTH];
  logic [4:0] queue_reg [DEPTH];
  logic [4:0] queue_word [DEPTH];
  logic [63:0] queue_data [DEPTH];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] queue_level;
  logic [2:0] queue_level_next;
  logic queue_push;
  logic queue_pop;

  assign queue_push = imp_valid;
  assign queue_level_next = queue_level + {2'b00, queue_push} - {2'b00, queue_pop};

  // The top offers a word on a registered AND of the four lanes' ready, so two more may
  // arrive after ready falls. Ready therefore asks for two free entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_level <= '0;
      imp_ready <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 3'(DEPTH - 1)) ? '0 : queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 3'(DEPTH - 1)) ? '0 : queue_read + 3'd1;
      end
      queue_level <= queue_level_next;
      imp_ready <= queue_level_next <= 3'(DEPTH - 2);
    end
  end

  // queue head; the compare loop keeps the read within the five entries
  logic head_raw;
  logic [4:0] head_reg;
  logic [4:0] head_word;
  logic [63:0] head_data;

  always_comb begin
    head_raw = queue_raw[0];
    head_reg = queue_reg[0];
    head_word = queue_word[0];
    head_data = queue_data[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        head_raw = queue_raw[i];
        head_reg = queue_reg[i];
        head_word = queue_word[i];
        head_data = queue_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_raw[queue_write] <= imp_raw;
      queue_reg[queue_write] <= imp_reg;
      queue_word[queue_write] <= imp_word;
      queue_data[queue_write] <= imp_data;
    end
  end

  // import micro-operations
  transfer_t jobs [JOBS];
  logic [1:0] job_write;
  logic [1:0] job_read;
  logic job_pop;

  assign job_ready = ((job_write - job_read) != 2'(JOBS));

  always_ff @(posedge clk) begin
    if (job_push) begin
      jobs[job_write[0]] <= job;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read <= '0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 2'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 2'd1;
      end
    end
  end

  // current micro-operation
  transfer_t current;
  logic current_valid;
  logic [4:0] word_index;
  logic signed [13:0] high_left;
  logic signed [13:0] low_left;
  logic [5:0] mask_position;
  logic [6:0] word_elements;
  logic take;
  logic take_ordered;

  always_comb begin
    case (current.eew)
      2'd0: word_elements = 7'd8;
      2'd1: word_elements = 7'd4;
      2'd2: word_elements = 7'd2;
      default: word_elements = 7'd64;
    endcase
  end

  assign job_pop = (job_write != job_read) && (!current_valid || (take_ordered && (word_index == 5'd31)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (job_pop) begin
      current_valid <= 1'b1;
    end else if (take_ordered && (word_index == 5'd31)) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      current <= jobs[job_read[0]];
      word_index <= '0;
      high_left <= $signed({2'b00, jobs[job_read[0]].high});
      low_left <= $signed({2'b00, jobs[job_read[0]].low});
      mask_position <= '0;
    end else if (take_ordered) begin
      word_index <= word_index + 5'd1;
      high_left <= high_left - $signed({7'd0, word_elements});
      low_left <= low_left - $signed({7'd0, word_elements});
      mask_position <= mask_position + word_elements[5:0];
    end
  end

  // v0 for masked loads
  logic [63:0] mask_word;
  logic mask_valid;
  logic mask_pop;

  vpu_lane_mask_fetch u_mask (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_push        (mask_job_push),
    .job             (mask_job),
    .counts          (counts),
    .head            (head),
    .occupancy       (occupancy),
    .request         (mask_request),
    .request_bank    (mask_request_bank),
    .request_address (mask_request_address),
    .grant           (mask_grant),
    .fill            (mask_fill),
    .fill_data       (mask_fill_data),
    .pop             (mask_pop),
    .word            (mask_word),
    .valid           (mask_valid)
  );

  // bit mask of the current word
  logic [7:0] element_active;
  logic [63:0] bit_mask;

  always_comb begin
    logic [63:0] shifted;
    shifted = mask_word >> mask_position;
    for (int k = 0; k < 8; k++) begin
      element_active[k] = ($signed(14'(k)) < high_left) && ($signed(14'(k)) >= low_left);
      if (current.mask_active) begin
        element_active[k] = element_active[k] && shifted[k];
      end
    end
    for (int b = 0; b < 64; b++) begin
      case (current.eew)
        2'd0: bit_mask[b] = element_active[b / 8];
        2'd1: bit_mask[b] = element_active[b / 16];
        2'd2: bit_mask[b] = element_active[b / 32];
        default: bit_mask[b] = ($signed(14'(b)) < high_left) && ($signed(14'(b)) >= low_left)
                             && (!current.mask_active || shifted[b]);
      endcase
    end
    if (current.merge) begin
      bit_mask = ~bit_mask;
    end
    if (current.reshuffle) begin
      bit_mask = '1;
    end
  end

  // A merge-in writes word w only once the step before it has written w or finished, so
  // that the step has read w as a source. The step cannot retire before the merge-out
  // ahead of it, which waits for these words, so its retirement is no signal here.
  logic [5:0] chain_count;
  logic [5:0] chain_limit;
  logic chain_fresh;

  vpu_lane_chain_check u_chain (
    .chained   (current.chained),
    .producer  (current.producer),
    .head      (head),
    .occupancy (occupancy),
    .counts    (counts),
    .limit     (chain_count)
  );

  always_ff @(posedge clk) begin
    chain_limit <= finished[current.producer[2:0]] ? 6'd32 : chain_count;
    chain_fresh <= !job_pop;
  end

  // a reshuffle writes a word only after its own export has read it
  logic export_passed;
  logic head_valid;

  assign export_passed = exported[current.tag[2:0]] || (export_active && (export_tag == current.tag) && (export_words > {1'b0, word_index}));
  assign head_valid = (queue_level != '0);

  // write request stage
  logic request_valid;
  logic request_raw;
  logic [4:0] request_word;
  logic [TAG_BITS-1:0] request_tag;
  logic request_granted;
  logic request_free;

  always_comb begin
    request_granted = request_valid;
    for (int i = 0; i < STREAMS; i++) begin
      if (busy_valid[i] && (busy_bank[i] == write_bank)) begin
        request_granted = 1'b0;
      end
    end
  end

  assign request_free = !request_valid || request_granted;
  assign take_ordered = request_free && head_valid && !head_raw && current_valid
    && (!current.reshuffle || export_passed) && (!current.mask_active || mask_valid)
    && (!current.chained || (chain_fresh && ({1'b0, word_index} < chain_limit)));
  assign take = (request_free && head_valid && head_raw) || take_ordered;
  assign queue_pop = take;
  assign mask_pop = take_ordered && current.mask_active && ((6'(mask_position + word_elements[5:0]) == 6'd0) || (word_index == 5'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      count_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (take) begin
        request_valid <= 1'b1;
      end else if (request_granted) begin
        request_valid <= 1'b0;
      end
      count_valid <= request_granted && !request_raw;
      done <= request_granted && !request_raw && (request_word == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_raw <= head_raw;
      request_tag <= current.tag;
      if (head_raw) begin
        request_word <= head_word;
        write_bank <= bank_of(head_reg, head_word);
        write_address <= bank_addr_of(head_reg, head_word);
        write_mask <= '1;
      end else begin
        request_word <= word_index;
        write_bank <= bank_of(current.vreg, word_index);
        write_address <= bank_addr_of(current.vreg, word_index);
        write_mask <= bit_mask;
      end
      write_data <= head_data;
    end
    count_tag <= request_tag;
    count <= {1'b0, request_word} + 6'd1;
    done_tag <= request_tag;
  end

  assign write_valid = request_granted;

  // restore words taken and not yet written
  logic [2:0] raw_count;
  logic [2:0] raw_count_next;

  assign raw_count_next = raw_count + {2'b00, imp_valid && imp_raw} - {2'b00, request_granted && request_raw};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_count <= '0;
      imp_pending <= 1'b0;
    end else begin
      raw_count <= raw_count_next;
      imp_pending <= raw_count_next != '0;
    end
  end

endmodule
