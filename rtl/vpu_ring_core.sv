// Core-domain half of the configuration ring node.
// It keeps the core copy of CONFIG and the event counters, and serves the ring half's
// requests: a read is answered within a few cycles, a CONFIG write holds op_ready low and
// is applied in the first cycle between operations. After a reset of either side the half
// stays down until the ring half has dropped its link, then reports itself up again, and
// absorbs any request toggle without executing it until it sees the link come back.
module vpu_ring_core (
  input  logic        clk,
  input  logic        rst_n,

  // sequencer and units
  input  logic        core_idle,
  output logic        cfg_hold,
  output logic [2:0]  cfg_patience,
  input  logic        cnt_busy,
  input  logic [4:0]  cnt_fma,
  input  logic        cnt_spill,
  input  logic        cnt_restore,
  input  logic        spill_busy,
  input  logic        restore_busy,

  // from the ring half, asynchronous
  input  logic        link_up,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [4:0]  req_index,
  input  logic [3:0]  req_config,

  // to the ring half
  output logic        core_alive,
  output logic        core_up,
  output logic        ack_toggle,
  output logic [31:0] ack_data
);

  // counters in the order of their ring indexes 16 to 19
  localparam int COUNTERS = 4;
  localparam int CYCLES = 0;
  localparam int FMAS = 1;
  localparam int SPILLS = 2;
  localparam int RESTORES = 3;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 8;

  typedef enum logic [2:0] {
    S_DOWN,
    S_WAIT_LINK,
    S_LINKED,
    S_APPLY,
    S_READ
  } state_e;

  state_e      state;
  logic        link_sync;
  logic        req_meta;
  logic        req_sync;
  logic [1:0]  down_count;
  logic        request;

  logic        counters_enable;
  logic        copy_valid;
  logic        busy_event;
  logic [4:0]  fma_event;
  logic        spill_event;
  logic        restore_event;
  logic        events_enable;
  logic        spill_state;
  logic        restore_state;

  logic [COUNTERS-1:0][4:0]                            increment;
  logic [COUNTERS-1:0][SEGMENTS-1:0][SEGMENT_BITS-1:0] count;
  logic [COUNTERS-1:0][SEGMENTS-2:0]                   count_carry;

  logic [4:0]  read_index;
  logic        read_counter;
  logic        read_carry;
  logic [31:0] read_value;

  // crossings from the ring half; the link resets to up, so that only a fresh sample of
  // a dropped link lets this half realign, and the request toggle takes one more stage
  // than the link so that a ring reset is seen no later than the toggle it clears
  vpu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_up),
    .q     (link_sync)
  );

  vpu_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sync <= 1'b0;
    end else begin
      req_sync <= req_meta;
    end
  end

  assign request = (req_sync != ack_toggle);

  // link and request handling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_DOWN;
      core_alive <= 1'b0;
      core_up <= 1'b0;
      down_count <= 2'd0;
      ack_toggle <= 1'b0;
      cfg_hold <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      case (state)
        S_DOWN: begin
          if (link_sync) begin
            down_count <= 2'd0;
          end else begin
            ack_toggle <= req_sync;
            down_count <= down_count + 2'd1;
            if (down_count == 2'd3) begin
              core_up <= 1'b1;
              state <= S_WAIT_LINK;
            end
          end
        end
        // Keep absorbing the request toggle until the link is seen again. A ring reset
        // that lands just after this half came up clears the toggle late, and that
        // change must not count as a request.
        S_WAIT_LINK: begin
          if (link_sync) begin
            state <= S_LINKED;
          end else begin
            ack_toggle <= req_sync;
          end
        end
        S_LINKED: begin
          if (!link_sync) begin
            core_up <= 1'b0;
            down_count <= 2'd0;
            state <= S_DOWN;
          end else if (request && req_write) begin
            cfg_hold <= 1'b1;
            state <= S_APPLY;
          end else if (request) begin
            state <= S_READ;
          end
        end
        // A counter with a carry still on its way between bytes is read once the carry
        // has arrived, at most three cycles later.
        S_READ: begin
          if (!link_sync) begin
            core_up <= 1'b0;
            down_count <= 2'd0;
            state <= S_DOWN;
          end else if (!read_carry) begin
            ack_toggle <= req_sync;
            state <= S_LINKED;
          end
        end
        default: begin
          if (!link_sync) begin
            core_up <= 1'b0;
            down_count <= 2'd0;
            cfg_hold <= 1'b0;
            state <= S_DOWN;
          end else if (core_idle) begin
            ack_toggle <= req_sync;
            cfg_hold <= 1'b0;
            state <= S_LINKED;
          end
        end
      endcase
    end
  end

  // core copy of CONFIG; a written patience of 0 is held as 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_patience <= 3'd4;
      counters_enable <= 1'b1;
      copy_valid <= 1'b0;
    end else if (state == S_APPLY && link_sync && core_idle) begin
      cfg_patience <= (req_config[2:0] == 3'd0) ? 3'd1 : req_config[2:0];
      counters_enable <= req_config[3];
      copy_valid <= 1'b1;
    end
  end

  // event counters, inputs registered first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_event <= 1'b0;
      fma_event <= 5'd0;
      spill_event <= 1'b0;
      restore_event <= 1'b0;
      events_enable <= 1'b0;
      spill_state <= 1'b0;
      restore_state <= 1'b0;
    end else begin
      busy_event <= cnt_busy;
      fma_event <= cnt_fma;
      spill_event <= cnt_spill;
      restore_event <= cnt_restore;
      events_enable <= counters_enable;
      spill_state <= spill_busy;
      restore_state <= restore_busy;
    end
  end

  always_comb begin
    increment = '0;
    if (events_enable) begin
      increment[CYCLES] = {4'd0, busy_event};
      increment[FMAS] = fma_event;
      increment[SPILLS] = {4'd0, spill_event};
      increment[RESTORES] = {4'd0, restore_event};
    end
  end

  // Each counter is four bytes with the carries between them registered. The low byte
  // gains at most 31 a cycle, so it wraps at most once in eight cycles, and three cycles
  // after a wrap its carry has passed through the upper bytes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      count_carry <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        {count_carry[c][0], count[c][0]} <= {1'b0, count[c][0]} + {4'd0, increment[c]};
        for (int s = 1; s < SEGMENTS - 1; s++) begin
          {count_carry[c][s], count[c][s]} <= {1'b0, count[c][s]} + {8'd0, count_carry[c][s-1]};
        end
        count[c][SEGMENTS-1] <= count[c][SEGMENTS-1] + {7'd0, count_carry[c][SEGMENTS-2]};
      end
    end
  end

  // register to read, taken when the request is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 5'd0;
    end else if (state == S_LINKED && request && !req_write) begin
      read_index <= req_index;
    end
  end

  assign read_counter = (read_index[4:2] == 3'b100);
  assign read_carry = read_counter && (|count_carry[read_index[1:0]]);
  assign read_value = read_counter ? count[read_index[1:0]] : {29'd0, copy_valid, restore_state, spill_state};

  // Read data, held until the next request. It is loaded in every read cycle, and the
  // acknowledge leaves with the last load.
  always_ff @(posedge clk) begin
    if (state == S_READ) begin
      ack_data <= read_value;
    end
  end

endmodule
