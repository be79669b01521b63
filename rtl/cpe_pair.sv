// Two abutted stripe engines

`include "cpe_config.svh"

`ifdef CPE_L4_NAMES
module cpe_pair_l4
`else
module cpe_pair
`endif
  import cpe_pkg::*;
(
  input  logic core_clk,
  input  logic rst0_n,
  input  logic rst1_n,

  // west copy streams
  input  logic [127:0] s0_axis_tdata,
  input  logic s0_axis_tvalid,
  input  logic s0_axis_tlast,
  input  logic s0_axis_tuser,
  output logic s0_axis_tready,
  output logic [63:0] m0_axis_tdata,
  output logic m0_axis_tvalid,
  output logic m0_axis_tlast,
  output logic m0_axis_tuser,
  input  logic m0_axis_tready,

  // east copy streams
  input  logic [127:0] s1_axis_tdata,
  input  logic s1_axis_tvalid,
  input  logic s1_axis_tlast,
  input  logic s1_axis_tuser,
  output logic s1_axis_tready,
  output logic [63:0] m1_axis_tdata,
  output logic m1_axis_tvalid,
  output logic m1_axis_tlast,
  output logic m1_axis_tuser,
  input  logic m1_axis_tready,

  // outer halo link
  input  logic [15:0] west_halo_data,
  input  logic [7:0] west_halo_tag,
  input  logic west_halo_valid,
  output logic [LAYERS-1:0] west_credit,
  output logic [15:0] east_halo_data,
  output logic [7:0] east_halo_tag,
  output logic east_halo_valid,
  input  logic [LAYERS-1:0] east_credit,

  // scan
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  // inner halo link, joined by abutment
  logic [15:0] inner_halo_data;
  logic [7:0] inner_halo_tag;
  logic inner_halo_valid;
  logic [LAYERS-1:0] inner_credit;

`ifdef CPE_L4_NAMES
  cpe_stripe_l4 u_stripe0 (
`else
  cpe_stripe u_stripe0 (
`endif
    .core_clk        (core_clk),
    .rst_n           (rst0_n),
    .s_axis_tdata    (s0_axis_tdata),
    .s_axis_tvalid   (s0_axis_tvalid),
    .s_axis_tlast    (s0_axis_tlast),
    .s_axis_tuser    (s0_axis_tuser),
    .s_axis_tready   (s0_axis_tready),
    .m_axis_tdata    (m0_axis_tdata),
    .m_axis_tvalid   (m0_axis_tvalid),
    .m_axis_tlast    (m0_axis_tlast),
    .m_axis_tuser    (m0_axis_tuser),
    .m_axis_tready   (m0_axis_tready),
    .west_halo_data  (west_halo_data),
    .west_halo_tag   (west_halo_tag),
    .west_halo_valid (west_halo_valid),
    .west_credit     (west_credit),
    .east_halo_data  (inner_halo_data),
    .east_halo_tag   (inner_halo_tag),
    .east_halo_valid (inner_halo_valid),
    .east_credit     (inner_credit),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

`ifdef CPE_L4_NAMES
  cpe_stripe_l4 u_stripe1 (
`else
  cpe_stripe u_stripe1 (
`endif
    .core_clk        (core_clk),
    .rst_n           (rst1_n),
    .s_axis_tdata    (s1_axis_tdata),
    .s_axis_tvalid   (s1_axis_tvalid),
    .s_axis_tlast    (s1_axis_tlast),
    .s_axis_tuser    (s1_axis_tuser),
    .s_axis_tready   (s1_axis_tready),
    .m_axis_tdata    (m1_axis_tdata),
    .m_axis_tvalid   (m1_axis_tvalid),
    .m_axis_tlast    (m1_axis_tlast),
    .m_axis_tuser    (m1_axis_tuser),
    .m_axis_tready   (m1_axis_tready),
    .west_halo_data  (inner_halo_data),
    .west_halo_tag   (inner_halo_tag),
    .west_halo_valid (inner_halo_valid),
    .west_credit     (inner_credit),
    .east_halo_data  (east_halo_data),
    .east_halo_tag   (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit     (east_credit),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

endmodule
