// Request port registers of one L2 channel: the entry at the pins and a skid entry behind
// it. Each entry counts the older requests of the other channel that L2 has not taken
// yet, and its valid rises only when that count is zero. The ready pins of both channels
// arrive late, so every next state is prepared for each outcome and the pins select.
module vpu_lsu_l2_port #(
  parameter int WIDTH = 40,
  // 1: a request of the other channel entering in the same cycle is older
  parameter bit OTHER_FIRST = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             push_vec,
  output logic             room,

  output logic             go,
  input  logic             pin_ready,
  output logic [WIDTH-1:0] entry,
  output logic             fire,
  output logic [1:0]       count,
  output logic             vec_pending,
  output logic             cx_pending,

  input  logic             other_fire,
  input  logic [1:0]       other_count,
  input  logic             other_push
);

  logic [1:0]       used;
  logic [1:0]       vec;
  logic [1:0]       older [2];
  logic [WIDTH-1:0] skid;

  // next control state for each outcome: [own fire][other fire]
  logic [1:0]       alt_used [2];
  logic [1:0]       alt_vec [2];
  logic [1:0]       alt_older [2][2][2];
  logic             alt_go [2][2];
  logic             alt_room [2];

  assign fire = go & pin_ready;
  assign count = {1'b0, used[0]} + {1'b0, used[1]};
  assign vec_pending = |vec;
  assign cx_pending = |(used & ~vec);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [1:0] next_used;
      logic [1:0] next_vec;
      next_used = used;
      next_vec = vec;
      if (f == 1) begin
        next_used = {1'b0, used[1]};
        next_vec = {1'b0, vec[1]};
      end
      if (push) begin
        if (!next_used[0]) begin
          next_used[0] = 1'b1;
          next_vec[0] = push_vec;
        end else begin
          next_used[1] = 1'b1;
          next_vec[1] = push_vec;
        end
      end
      alt_used[f] = next_used;
      alt_vec[f] = next_vec;
      alt_room[f] = ~(next_used[0] & next_used[1]);
      for (int o = 0; o < 2; o++) begin
        logic [1:0] wait_now [2];
        logic [1:0] fresh;
        logic [1:0] next_older [2];
        for (int i = 0; i < 2; i++) begin
          wait_now[i] = older[i];
          if (o == 1 && older[i] != 2'd0) begin
            wait_now[i] = older[i] - 2'd1;
          end
        end
        next_older = wait_now;
        if (f == 1) begin
          next_older[0] = wait_now[1];
          next_older[1] = 2'd0;
        end
        fresh = other_count - 2'(o);
        if (OTHER_FIRST) begin
          fresh = fresh + {1'b0, other_push};
        end
        if (push) begin
          if (!(f == 1 ? used[1] : used[0])) begin
            next_older[0] = fresh;
          end else begin
            next_older[1] = fresh;
          end
        end
        alt_older[f][o] = next_older;
        alt_go[f][o] = alt_used[f][0] & (next_older[0] == 2'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 2'b00;
      vec <= 2'b00;
      older[0] <= 2'd0;
      older[1] <= 2'd0;
      go <= 1'b0;
      room <= 1'b0;
    end else begin
      used <= alt_used[fire];
      vec <= alt_vec[fire];
      older <= alt_older[fire][other_fire];
      go <= alt_go[fire][other_fire];
      room <= alt_room[fire];
    end
  end

  // The skid entry moves to the pins on a taken request; a pushed request goes to the
  // first entry that is free after it. A free entry follows the push bus whether or not
  // a push happens, which keeps push out of the 2 x WIDTH enables.
  always_ff @(posedge clk) begin
    if (fire) begin
      entry <= used[1] ? skid : push_entry;
    end else if (!used[0]) begin
      entry <= push_entry;
    end
    if (fire || !used[1]) begin
      skid <= push_entry;
    end
  end

endmodule
