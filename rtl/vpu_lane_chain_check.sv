// Words of a register that a reader may take: the producer's count while it is in flight, else all
module vpu_lane_chain_check
  import vpu_lane_pkg::*;
(
  input  logic                       chained,
  input  logic [TAG_BITS-1:0]        producer,
  input  logic [TAG_BITS-1:0]        head,
  input  logic [TAG_BITS-1:0]        occupancy,
  input  logic [SLOTS-1:0][5:0]      counts,
  output logic [5:0]                 limit
);

  logic [TAG_BITS-1:0] age;
  logic live;

  assign age = producer - head;
  assign live = chained && (age < occupancy);
  assign limit = live ? counts[producer[2:0]] : 6'd32;

endmodule
