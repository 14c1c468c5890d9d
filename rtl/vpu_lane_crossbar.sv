// Read crossbar: returns each granted bank word, one cycle after its grant, to its requester
module vpu_lane_crossbar #(
  parameter int REQUESTERS = 9
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [REQUESTERS-1:0]              grant,
  input  logic [REQUESTERS-1:0][2:0]         grant_bank,
  input  logic                               export_grant,
  input  logic [2:0]                         export_bank,

  input  logic [7:0][63:0]                   bank_data,

  output logic [REQUESTERS-1:0]              fill,
  output logic [REQUESTERS-1:0][63:0]        fill_data,
  output logic                               export_fill,
  output logic [63:0]                        export_data
);

  logic [REQUESTERS-1:0][2:0] source;
  logic [2:0] export_source;

  // grant of the previous cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      export_fill <= 1'b0;
    end else begin
      fill <= grant;
      export_fill <= export_grant;
    end
  end

  always_ff @(posedge clk) begin
    source <= grant_bank;
    export_source <= export_bank;
  end

  // data select
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      fill_data[r] = bank_data[source[r]];
    end
  end

  assign export_data = bank_data[export_source];

endmodule
