// Ring-domain half of the configuration ring node.
// Messages are taken one at a time: a request for another node or a response is passed
// on, and a request for this node is executed. ID and CONFIG reads are answered here;
// CONFIG writes and reads of the core-domain registers go to the core half through one
// request toggle, and the answer returns on an acknowledge toggle. The link to the core
// half is up only while the core half reports itself up, so that a reset of either side
// answers an interrupted request with the error bit and creates no request of its own.
module vpu_ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  // to the core half
  output logic        link_up,
  output logic        req_toggle,
  output logic        req_write,
  output logic [4:0]  req_index,
  output logic [3:0]  req_config,

  // from the core half, asynchronous
  input  logic        core_alive,
  input  logic        core_up,
  input  logic        ack_toggle,
  input  logic [31:0] ack_data
);

  localparam logic [31:0] ID_VALUE = 32'h4B56_0001;
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CONFIG = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_CYCLES = 5'd16;
  localparam logic [4:0] INDEX_RESTORES = 5'd19;

  typedef enum logic [1:0] {
    S_IDLE,
    S_DECODE,
    S_WAIT,
    S_SEND
  } state_e;

  state_e      state;
  state_e      state_next;
  logic [47:0] message;
  logic [47:0] response;
  logic [47:0] response_next;

  logic [2:0]  patience;
  logic        counters_enable;

  logic        alive_sync;
  logic        up_sync;
  logic        ack_meta;
  logic        ack_sync;
  logic [1:0]  settle;
  logic        link_ready;

  logic [7:0]  hop;
  logic        is_write;
  logic        is_response;
  logic [4:0]  index;
  logic [31:0] data;
  logic        counter_index;
  logic        local_read;
  logic        core_access;
  logic [31:0] local_data;
  logic        issue;
  logic        complete;

  // Crossings from the core half. The acknowledge takes one more stage than core_up, so
  // a core reset is always seen no later than the acknowledge toggle it clears. The
  // alive bit resets to 1: after ring_rst_n alone a request then waits for the link
  // instead of being refused while the first samples of a running core come through.
  vpu_sync #(.WIDTH(3), .RESET_VALUE(3'b100)) u_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_alive, core_up, ack_toggle}),
    .q     ({alive_sync, up_sync, ack_meta})
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_sync <= 1'b0;
    end else begin
      ack_sync <= ack_meta;
    end
  end

  // link state: up while the core half is up, usable after the acknowledge has settled
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      link_up <= 1'b0;
      settle <= 2'd0;
    end else if (!up_sync) begin
      link_up <= 1'b0;
      settle <= 2'd0;
    end else begin
      link_up <= 1'b1;
      if (link_up && settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign link_ready = link_up && (settle == 2'd3);

  // message fields
  assign hop = message[47:40];
  assign is_write = message[39];
  assign is_response = message[38];
  assign index = message[36:32];
  assign data = message[31:0];

  assign counter_index = (index >= INDEX_CYCLES) && (index <= INDEX_RESTORES);
  assign local_read = !is_write && (index == INDEX_ID || index == INDEX_CONFIG);
  assign core_access = is_write ? (index == INDEX_CONFIG) : (index == INDEX_STATUS || counter_index);
  assign local_data = (index == INDEX_ID) ? ID_VALUE : {23'd0, counters_enable, 5'd0, patience};

  assign issue = (state == S_DECODE) && !is_response && (hop == 8'd0) && core_access &&
                 alive_sync && link_ready && (ack_sync == req_toggle);
  assign complete = (state == S_WAIT) && up_sync && (ack_sync == req_toggle);

  // next state and response
  always_comb begin
    state_next = state;
    response_next = response;
    case (state)
      S_IDLE: begin
        if (ring_in_valid && ring_in_ready) begin
          state_next = S_DECODE;
        end
      end
      S_DECODE: begin
        if (is_response) begin
          response_next = message;
          state_next = S_SEND;
        end else if (hop != 8'd0) begin
          response_next = {hop - 8'd1, message[39:0]};
          state_next = S_SEND;
        end else if (local_read) begin
          response_next = {8'd0, 1'b0, 1'b1, 1'b0, index, local_data};
          state_next = S_SEND;
        end else if (!core_access || !alive_sync) begin
          response_next = {8'd0, is_write, 1'b1, 1'b1, index, 32'd0};
          state_next = S_SEND;
        end else if (issue) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (!up_sync) begin
          response_next = {8'd0, is_write, 1'b1, 1'b1, index, 32'd0};
          state_next = S_SEND;
        end else if (complete) begin
          response_next = {8'd0, is_write, 1'b1, 1'b0, index, is_write ? data : ack_data};
          state_next = S_SEND;
        end
      end
      default: begin
        if (ring_out_ready) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= S_IDLE;
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      state <= state_next;
      ring_in_ready <= (state_next == S_IDLE);
      ring_out_valid <= (state_next == S_SEND);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == S_IDLE) begin
      message <= ring_in_data;
    end
    response <= response_next;
  end

  assign ring_out_data = response;

  // request toggle and its payload, held until the acknowledge returns
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      req_write <= is_write;
      req_index <= index;
      req_config <= {data[8], data[2:0]};
    end
  end

  // ring copy of CONFIG, written once the core half has applied it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      patience <= 3'd4;
      counters_enable <= 1'b1;
    end else if (complete && is_write) begin
      patience <= data[2:0];
      counters_enable <= data[8];
    end
  end

endmodule
