// Export reader. A spill half reads its 64 words in whatever order the banks allow: every bank
// offers the first word of the half that it still holds, the arbiter picks a bank that the operand
// queues left free, and the word leaves with its staging entry. Stores and reshuffles read their
// register in word order while exp_ready allows. After patience cycles without a grant the reader
// takes its bank first for one cycle. Data leaves two cycles after the grant. A merge-out counts
// the words it has read into its slot, for the arithmetic step that writes the register after it.
module vpu_lane_exporter
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              spl_valid,
  output logic                              spl_ready,
  input  logic [2:0]                        spl_group,
  input  logic                              spl_half,
  input  logic [2:0]                        patience,
  input  logic                              exp_ready,

  input  logic                              job_push,
  input  transfer_t                         job,
  output logic                              job_ready,
  input  logic                              mask_job_push,
  input  mask_job_t                         mask_job,

  input  logic [SLOTS-1:0][5:0]             counts,
  input  logic [TAG_BITS-1:0]               head,
  input  logic [TAG_BITS-1:0]               occupancy,

  output logic                              mask_request,
  output logic [2:0]                        mask_request_bank,
  output logic [6:0]                        mask_request_address,
  input  logic                              mask_grant,
  input  logic                              mask_fill,
  input  logic [63:0]                       mask_fill_data,

  output logic [7:0]                        candidate,
  output logic [7:0][6:0]                   candidate_address,
  output logic [7:0]                        priority_bank,
  input  logic                              grant,
  input  logic [7:0]                        grant_bank,
  input  logic                              fill,
  input  logic [63:0]                       fill_data,

  output logic                              exp_valid,
  output logic                              exp_spill,
  output logic [5:0]                        exp_entry,
  output logic [63:0]                       exp_data,
  output logic [7:0]                        exp_bytes,

  output logic                              active,
  output logic [TAG_BITS-1:0]               active_tag,
  output logic [5:0]                        words_read,
  output logic                              done,
  output logic [TAG_BITS-1:0]               done_tag,
  output logic                              count_valid,
  output logic [TAG_BITS-1:0]               count_tag,
  output logic [5:0]                        count,
  output logic                              spilling
);

  localparam int JOBS = 2;

  // in-order jobs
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

  // reader state
  logic spill_mode;
  logic order_mode;
  logic spill_start;
  logic [4:0] first_register;
  logic [2:0] offset_low;
  logic [2:0] offset_high;
  logic [7:0][7:0] left;
  logic [6:0] outstanding;
  logic exp_ready_seen;
  transfer_t current;
  logic [4:0] word_index;
  logic [2:0] word_bank;
  logic signed [13:0] high_left;
  logic signed [13:0] low_left;
  logic [5:0] mask_position;
  logic [6:0] word_elements;
  logic limit_fresh;
  logic [5:0] limit;
  logic [5:0] limit_next;
  logic [63:0] mask_word;
  logic mask_valid;
  logic mask_pop;
  logic order_request;
  logic order_last;

  // A spill half is taken in the cycle of spl_valid and starts in the next, from registers.
  logic spill_taken;

  // An in-order job first takes spl_ready away, and starts only in a cycle where no spill
  // half can be taken, so that the two never start together.
  logic job_waiting;

  assign spill_start = spl_valid && spl_ready;
  assign job_waiting = (job_write != job_read) || job_push;
  assign job_pop = (job_write != job_read) && !spill_mode && !order_mode && !spill_taken && !spl_ready;
  assign order_last = order_mode && grant && (word_index == 5'd31);

  always_comb begin
    case (current.eew)
      2'd0: word_elements = 7'd8;
      2'd1: word_elements = 7'd4;
      2'd2: word_elements = 7'd2;
      default: word_elements = 7'd64;
    endcase
  end

  // spill words still to read, kept per bank: bit 4k+m of bank b is word 8m + ((b - offset_k) mod 8)
  // of register first_register + k
  function automatic logic [2:0] register_offset(input logic [4:0] vreg);
    return bank_of(vreg, 5'd0);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_mode <= 1'b0;
      order_mode <= 1'b0;
      spl_ready <= 1'b0;
      left <= '0;
      exp_ready_seen <= 1'b0;
      outstanding <= '0;
      limit_fresh <= 1'b0;
      spill_taken <= 1'b0;
    end else begin
      exp_ready_seen <= exp_ready;
      limit_fresh <= !job_pop;
      spill_taken <= spill_start;
      if (spill_taken) begin
        spill_mode <= 1'b1;
        left <= '1;
        outstanding <= 7'd64;
      end else if (spill_mode) begin
        if (grant) begin
          for (int b = 0; b < 8; b++) begin
            if (grant_bank[b]) begin
              left[b] <= left[b] & ~chosen_bit(left[b]);
            end
          end
        end
        if (fill) begin
          outstanding <= outstanding - 7'd1;
          if (outstanding == 7'd1) begin
            spill_mode <= 1'b0;
          end
        end
      end
      if (job_pop) begin
        order_mode <= 1'b1;
      end else if (order_last) begin
        order_mode <= 1'b0;
      end
      spl_ready <= !spill_start && !spill_taken && !(spill_mode && !(fill && (outstanding == 7'd1))) && !(order_mode && !order_last) && !job_waiting;
    end
  end

  function automatic logic [7:0] chosen_bit(input logic [7:0] bits);
    logic [7:0] pick;
    pick = '0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        pick = 8'd1 << k;
      end
    end
    return pick;
  endfunction

  always_ff @(posedge clk) begin
    if (spill_start) begin
      first_register <= {spl_group, spl_half, 1'b0};
    end
    if (spill_taken) begin
      offset_low <= register_offset(first_register);
      offset_high <= register_offset(first_register | 5'd1);
    end
    if (job_pop) begin
      current <= jobs[job_read[0]];
      word_index <= '0;
      word_bank <= bank_of(jobs[job_read[0]].vreg, 5'd0);
      high_left <= $signed({2'b00, jobs[job_read[0]].high});
      low_left <= $signed({2'b00, jobs[job_read[0]].low});
      mask_position <= '0;
    end else if (order_mode && grant) begin
      word_index <= word_index + 5'd1;
      word_bank <= word_bank + 3'd1;
      high_left <= high_left - $signed({7'd0, word_elements});
      low_left <= low_left - $signed({7'd0, word_elements});
      mask_position <= mask_position + word_elements[5:0];
    end
    limit <= limit_next;
  end

  vpu_lane_chain_check u_chain (
    .chained   (current.chained),
    .producer  (current.producer),
    .head      (head),
    .occupancy (occupancy),
    .counts    (counts),
    .limit     (limit_next)
  );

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

  // bank candidates
  logic [7:0][2:0] spill_pick;
  logic [7:0][5:0] spill_entry;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] pick;
      logic [2:0] base;
      pick = '0;
      for (int k = 7; k >= 0; k--) begin
        if (left[b][k]) begin
          pick = 3'(k);
        end
      end
      base = 3'(b) - (pick[2] ? offset_high : offset_low);
      spill_pick[b] = pick;
      spill_entry[b] = {pick[2], pick[1:0], base};
    end
  end

  logic [5:0] granted_entry;

  always_comb begin
    granted_entry = '0;
    for (int b = 0; b < 8; b++) begin
      if (grant_bank[b]) begin
        granted_entry = granted_entry | spill_entry[b];
      end
    end
  end

  assign order_request = order_mode && exp_ready_seen && limit_fresh && ({1'b0, word_index} < limit)
    && (!current.mask_active || mask_valid);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (spill_mode) begin
        candidate[b] = |left[b];
        candidate_address[b] = {first_register[4:1], spill_pick[b][2], spill_pick[b][1:0]};
      end else begin
        candidate[b] = order_request && (word_bank == 3'(b));
        candidate_address[b] = bank_addr_of(current.vreg, word_index);
      end
    end
  end

  assign mask_pop = order_mode && grant && current.mask_active && ((6'(mask_position + word_elements[5:0]) == 6'd0) || (word_index == 5'd31));

  // Patience: the bank for the priority cycle is chosen a cycle ahead. A reader that got no
  // grant still holds the same candidates in the next cycle, unless exp_ready or the chain
  // withdraws an in-order word, which the arbiter checks again.
  logic [2:0] waited;
  logic [2:0] patience_cycles;
  logic [7:0] lowest_candidate;

  assign patience_cycles = (patience == 3'd0) ? 3'd1 : patience;
  assign lowest_candidate = candidate & (~candidate + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
      priority_bank <= '0;
    end else begin
      priority_bank <= '0;
      if (grant || !(|candidate)) begin
        waited <= '0;
      end else if (waited + 3'd1 >= patience_cycles) begin
        waited <= '0;
        priority_bank <= lowest_candidate;
      end else begin
        waited <= waited + 3'd1;
      end
    end
  end

  // bytes of active elements
  logic [7:0] byte_active;

  always_comb begin
    logic [63:0] shifted;
    logic [7:0] element_mask;
    shifted = mask_word >> mask_position;
    element_mask = shifted[7:0];
    for (int b = 0; b < 8; b++) begin
      logic signed [13:0] element;
      logic signed [13:0] first_bit;
      element = 14'(b >> current.eew);
      first_bit = 14'(b * 8);
      if (current.eew == 2'd3) begin
        byte_active[b] = (first_bit < high_left) && (first_bit + 14'sd8 > low_left);
      end else begin
        byte_active[b] = (element < high_left) && (element >= low_left) && (!current.mask_active || element_mask[element[2:0]]);
      end
    end
    if (current.reshuffle) begin
      byte_active = '1;
    end
  end

  // output pipeline
  logic read_spill;
  logic [5:0] read_entry;
  logic [7:0] read_bytes;
  logic read_last;
  logic read_merge;
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      done <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      exp_valid <= fill;
      done <= fill && !read_spill && read_last;
      count_valid <= fill && !read_spill && read_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_spill <= spill_mode;
      read_entry <= spill_mode ? granted_entry : {1'b0, word_index};
      read_bytes <= spill_mode ? 8'hff : byte_active;
      read_last <= (word_index == 5'd31);
      read_merge <= current.merge;
      read_tag <= current.tag;
    end
    if (fill) begin
      exp_spill <= read_spill;
      exp_entry <= read_entry;
      exp_bytes <= read_bytes;
      exp_data <= fill_data;
      count <= read_entry + 6'd1;
    end
    done_tag <= read_tag;
    count_tag <= read_tag;
  end

  // progress for a reshuffle's import side
  logic loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (job_pop) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_read <= '0;
    end else if (job_pop) begin
      words_read <= '0;
    end else if (fill && !read_spill) begin
      words_read <= words_read + 6'd1;
    end
  end

  assign active = loaded;
  assign active_tag = current.tag;
  assign spilling = spill_mode || spill_taken;

endmodule
