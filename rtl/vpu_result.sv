// Result return: a queue of result requests in operation order. A request either
// carries its value or waits for the lanes' scalar result of its micro-operation,
// which arrives in issue order and is combined over the four lanes (element 0,
// population count or first set bit). FP flags raised by the lanes accrue between
// result beats and leave with the next beat.
module vpu_result
  import vpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rq_valid,
  output logic                  rq_ready,
  input  logic [1:0]            rq_kind,
  input  logic                  rq_fp,
  input  logic                  rq_illegal,
  input  logic [63:0]           rq_data,

  input  logic [LANES-1:0]      scl_valid,
  input  logic [LANES-1:0][31:0] scl_data,
  input  logic [LANES-1:0][4:0] fflags_set,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,
  output logic [5:0]            res_status
);

  localparam int DEPTH = 4;
  localparam int PTR = $clog2(DEPTH);

  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_ELEMENT = 2'd1;
  localparam logic [1:0] KIND_COUNT = 2'd2;

  // request queue
  logic [1:0]     req_kind [DEPTH];
  logic           req_illegal [DEPTH];
  logic [63:0]    req_data [DEPTH];
  logic [PTR-1:0] req_rd;
  logic [PTR-1:0] req_wr;
  logic [PTR:0]   req_count;
  logic           req_push;
  logic           req_pop;
  logic           bypass;

  // requests still owed a scalar result: kind, FP move and SEW
  logic [1:0]     wait_kind [DEPTH];
  logic           wait_fp [DEPTH];
  logic [1:0]     wait_sew [DEPTH];
  logic [PTR-1:0] wait_rd;
  logic [PTR-1:0] wait_wr;
  logic           wait_push;

  // combined scalar results
  logic [63:0]    value [DEPTH];
  logic [PTR-1:0] value_rd;
  logic [PTR-1:0] value_wr;
  logic [PTR:0]   value_count;
  logic           value_pop;

  // lane scalar results, one cycle after the lanes
  logic                  scl_seen;
  logic [LANES-1:0][31:0] scl_held;
  logic [4:0]            flags_seen;
  logic [4:0]            flags;

  logic           out_free;
  logic           head_done;
  logic           load;

  assign rq_ready = req_count != (PTR+1)'(DEPTH);
  assign out_free = ~res_valid | res_ready;
  assign bypass = rq_valid & (req_count == '0) & (rq_kind == KIND_DIRECT) & out_free;
  assign req_push = rq_valid & rq_ready & ~bypass;
  assign wait_push = rq_valid & rq_ready & (rq_kind != KIND_DIRECT);

  always_ff @(posedge clk) begin
    if (req_push) begin
      req_kind[req_wr] <= rq_kind;
      req_illegal[req_wr] <= rq_illegal;
      req_data[req_wr] <= rq_data;
    end
    if (wait_push) begin
      wait_kind[wait_wr] <= rq_kind;
      wait_fp[wait_wr] <= rq_fp;
      wait_sew[wait_wr] <= rq_data[1:0];
    end
  end

  // combine the lanes
  logic [63:0]      element;
  logic [31:0]      count;
  logic [15:0]      key [LANES];
  logic [LANES-1:0] none;
  logic [LANES-1:0] lowest;
  logic [15:0]      key_min;
  logic [63:0]      combined;
  logic             combined_valid;
  logic [63:0]      combined_value;

  always_comb begin
    case (wait_sew[wait_rd])
      2'd0: element = {{56{scl_held[0][7]}}, scl_held[0][7:0]};
      2'd1: element = {{48{scl_held[0][15]}}, scl_held[0][15:0]};
      default: element = {{32{scl_held[0][31]}}, scl_held[0]};
    endcase
    if (wait_fp[wait_rd]) begin
      element = {32'hffff_ffff, scl_held[0]};
    end

    count = (scl_held[0] + scl_held[1]) + (scl_held[2] + scl_held[3]);

    // A lane without a set bit returns all ones. All pairs are compared at once, and
    // a lane wins when no other lane holds a smaller index.
    for (int l = 0; l < LANES; l++) begin
      none[l] = scl_held[l][31];
      key[l] = {scl_held[l][13:0], 2'(l)};
    end
    for (int l = 0; l < LANES; l++) begin
      lowest[l] = ~none[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          lowest[l] = lowest[l] & (none[m] | (key[l] < key[m]));
        end
      end
    end
    key_min = '0;
    for (int l = 0; l < LANES; l++) begin
      key_min = key_min | (lowest[l] ? key[l] : 16'd0);
    end

    case (wait_kind[wait_rd])
      KIND_ELEMENT: combined = element;
      KIND_COUNT: combined = {32'd0, count};
      default: combined = (none == '1) ? '1 : {48'd0, key_min};
    endcase
  end

  always_ff @(posedge clk) begin
    scl_held <= scl_data;
    combined_value <= combined;
    if (combined_valid) begin
      value[value_wr] <= combined_value;
    end
  end

  // output beat
  assign head_done = (req_count != '0) & ((req_kind[req_rd] == KIND_DIRECT) | (value_count != '0));
  assign load = out_free & (head_done | bypass);
  assign req_pop = out_free & head_done;
  assign value_pop = req_pop & (req_kind[req_rd] != KIND_DIRECT);

  always_ff @(posedge clk) begin
    if (load) begin
      if (head_done) begin
        res_data <= (req_kind[req_rd] == KIND_DIRECT) ? req_data[req_rd] : value[value_rd];
      end else begin
        res_data <= rq_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_rd <= '0;
      req_wr <= '0;
      req_count <= '0;
      wait_rd <= '0;
      wait_wr <= '0;
      value_rd <= '0;
      value_wr <= '0;
      value_count <= '0;
      scl_seen <= 1'b0;
      combined_valid <= 1'b0;
      flags_seen <= 5'd0;
      flags <= 5'd0;
      res_valid <= 1'b0;
      res_status <= 6'd0;
    end else begin
      req_wr <= req_wr + PTR'(req_push);
      req_rd <= req_rd + PTR'(req_pop);
      req_count <= req_count + (PTR+1)'(req_push) - (PTR+1)'(req_pop);
      wait_wr <= wait_wr + PTR'(wait_push);
      wait_rd <= wait_rd + PTR'(scl_seen);
      value_wr <= value_wr + PTR'(combined_valid);
      value_rd <= value_rd + PTR'(value_pop);
      value_count <= value_count + (PTR+1)'(combined_valid) - (PTR+1)'(value_pop);
      scl_seen <= scl_valid[0];
      combined_valid <= scl_seen;

      flags_seen <= fflags_set[0] | fflags_set[1] | fflags_set[2] | fflags_set[3];
      if (load) begin
        flags <= flags_seen;
        res_status[4:0] <= flags;
        res_status[5] <= head_done ? req_illegal[req_rd] : rq_illegal;
      end else begin
        flags <= flags | flags_seen;
      end

      if (load) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end


endmodule
