// Configuration ring node: the ring-domain half and the core-domain half with their handshake
module vpu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_idle,
  output logic        cfg_hold,
  output logic [2:0]  cfg_patience,
  input  logic        cnt_busy,
  input  logic [4:0]  cnt_fma,
  input  logic        cnt_spill,
  input  logic        cnt_restore,
  input  logic        spill_busy,
  input  logic        restore_busy
);

  logic        link_up;
  logic        req_toggle;
  logic        req_write;
  logic [4:0]  req_index;
  logic [3:0]  req_config;
  logic        core_alive;
  logic        core_up;
  logic        ack_toggle;
  logic [31:0] ack_data;

  vpu_ring_port u_port (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .link_up        (link_up),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_index      (req_index),
    .req_config     (req_config),
    .core_alive     (core_alive),
    .core_up        (core_up),
    .ack_toggle     (ack_toggle),
    .ack_data       (ack_data)
  );

  vpu_ring_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_idle       (core_idle),
    .cfg_hold        (cfg_hold),
    .cfg_patience    (cfg_patience),
    .cnt_busy        (cnt_busy),
    .cnt_fma         (cnt_fma),
    .cnt_spill       (cnt_spill),
    .cnt_restore     (cnt_restore),
    .spill_busy      (spill_busy),
    .restore_busy    (restore_busy),
    .link_up         (link_up),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_config      (req_config),
    .core_alive      (core_alive),
    .core_up         (core_up),
    .ack_toggle      (ack_toggle),
    .ack_data        (ack_data)
  );

endmodule
