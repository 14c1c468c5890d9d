// Bank read arbiter. Each cycle it grants at most one read per bank: operand streams first in
// their listed order, then the v0 fetchers, then the export reader in any bank left free. After
// the export reader has waited too long it takes its bank first, for one cycle. Requests, bank
// numbers and addresses all come from flops, so the grant and the bank address settle in the
// same cycle and the read data returns in the next.
module vpu_bank_arbiter #(
  parameter int REQUESTERS = 9
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [REQUESTERS-1:0]              request,
  input  logic [REQUESTERS-1:0][2:0]         request_bank,
  input  logic [REQUESTERS-1:0][6:0]         request_address,
  output logic [REQUESTERS-1:0]              grant,

  input  logic [7:0]                         export_candidate,
  input  logic [7:0][6:0]                    export_address,
  input  logic [7:0]                         export_priority,
  output logic                               export_grant,
  output logic [2:0]                         export_bank,
  output logic [7:0]                         export_pick,

  output logic [7:0]                         bank_read,
  output logic [7:0][6:0]                    bank_address
);

  // one-hot bank of each request
  logic [REQUESTERS-1:0][7:0] wants;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      wants[r] = request[r] ? (8'd1 << request_bank[r]) : 8'd0;
    end
  end

  // export choice: round robin over candidate banks
  logic [2:0] rotate;
  logic [7:0] requested;
  logic [7:0] export_free;
  logic export_found;

  always_comb begin
    requested = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      requested = requested | wants[r];
    end
  end

  assign export_free = export_candidate & ~requested & ~{8{|export_priority}};

  // first set bit at or after the rotating start
  function automatic logic [3:0] rotate_pick(input logic [7:0] bits, input logic [2:0] start);
    logic [15:0] doubled;
    logic [3:0] pick;
    doubled = {bits, bits} >> start;
    pick = '0;
    for (int k = 7; k >= 0; k--) begin
      if (doubled[k]) begin
        pick = {1'b1, 3'(k) + start};
      end
    end
    return pick;
  endfunction

  // The export reader names its priority bank a cycle ahead; it still has to be a candidate.
  logic [3:0] free_pick;
  logic [7:0] priority_bank;
  logic [2:0] priority_index;

  assign free_pick = rotate_pick(export_free, rotate);
  assign priority_bank = export_priority & export_candidate;

  always_comb begin
    priority_index = '0;
    for (int b = 0; b < 8; b++) begin
      if (export_priority[b]) begin
        priority_index = 3'(b);
      end
    end
  end

  assign export_found = (|priority_bank) || free_pick[3];
  assign export_bank = (|priority_bank) ? priority_index : free_pick[2:0];
  assign export_pick = export_found ? (8'd1 << export_bank) : 8'd0;

  assign export_grant = export_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate <= '0;
    end else if (export_found) begin
      rotate <= export_bank + 3'd1;
    end
  end

  // fixed priority inside each bank
  logic [7:0][REQUESTERS-1:0] winner;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [REQUESTERS-1:0] asking;
      logic [REQUESTERS-1:0] ahead;
      for (int r = 0; r < REQUESTERS; r++) begin
        asking[r] = wants[r][b];
      end
      for (int r = 0; r < REQUESTERS; r++) begin
        ahead[r] = priority_bank[b] || |(asking & ((REQUESTERS'(1) << r) - REQUESTERS'(1)));
      end
      winner[b] = asking & ~ahead;
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      grant[r] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        grant[r] = grant[r] || winner[b][r];
      end
    end
  end

  // bank read ports
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = export_pick[b] || (|winner[b]);
      bank_address[b] = export_pick[b] ? export_address[b] : 7'd0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (winner[b][r]) begin
          bank_address[b] = bank_address[b] | request_address[r];
        end
      end
    end
  end

endmodule
