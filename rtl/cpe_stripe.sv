// Stripe engine top

`include "cpe_config.svh"

`ifdef CPE_L4_NAMES
module cpe_stripe_l4
`else
module cpe_stripe
`endif
  import cpe_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  // ingress
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  // egress
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  input  logic m_axis_tready,

  // halo link
  input  logic [15:0] west_halo_data,
  input  logic [7:0] west_halo_tag,
  input  logic west_halo_valid,
  output logic [LAYERS-1:0] west_credit,
  output logic [15:0] east_halo_data,
  output logic [7:0] east_halo_tag,
  output logic east_halo_valid,
  input  logic [LAYERS-1:0] east_credit,

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  logic clk;
  logic rst_sync_n;

  // sequencer interface
  logic pass_valid;
  pass_cmd_t pass_cmd;
  logic pass_ready;
  logic bad_opcode_valid;
  logic [3:0] bad_opcode;
  logic bad_opcode_ready;
  logic idle;
  logic pass_active;
  logic pass_start;
  logic west_present;
  logic east_present;
  logic [1:0] last_layer_index;
  layer_cfg_t [LAYERS-1:0] layer_cfg;
  logic ingress_row_done;
  logic writeback_row_done;
  logic [1:0] writeback_row_layer;
  logic row_present;
  logic [1:0] row_present_layer;
  logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows;
  logic [ROW_BITS-1:0] ingress_rows_freed;
  logic row_free;
  logic [1:0] row_free_layer;
  logic [LAYERS-1:0] credit_available;
  logic [2:0] first_line_credits;
  logic [LAYERS-1:0] sequencer_credit_take;
  logic ingress_credit_take;
  logic egress_pop;
  logic halo_tx_idle;
  logic writeback_idle;
  logic halo_error_valid;
  logic [7:0] halo_flags;
  logic halo_error_ready;
  logic status_valid;
  logic [63:0] status_data;
  logic status_taken;

  // tap stream and reads
  logic tap_valid;
  logic tap_first;
  logic tap_last;
  logic [1:0] tap_kx;
  logic tap_row_zero;
  logic tap_halo_zero;
  unit_t tap_unit;
  logic rowbuf_read;
  logic rowbuf_read_bank;
  logic [7:0] rowbuf_read_address;
  logic [COLS*8-1:0] rowbuf_read_data;
  logic halo_read;
  logic [7:0] halo_read_address;
  logic [15:0] halo_read_data;
  logic weight_read;
  logic [TAP_BITS-1:0] weight_read_address;
  logic [LANES*8-1:0] weight_read_data;

  // ingress writes
  logic pixel_write;
  logic [7:0] pixel_write_address;
  logic [127:0] pixel_write_data;
  logic pixel_write_ready;
  logic ingress_halo_valid;
  logic [15:0] ingress_halo_data;
  logic [7:0] ingress_halo_tag;
  logic ingress_halo_ready;
  logic weight_write;
  logic [7:0] weight_write_address;
  logic [127:0] weight_write_data;
  logic param_write;
  logic [5:0] param_address;
  logic [79:0] param_data;

  // datapath
  logic window_valid;
  logic window_first;
  logic window_last;
  logic [COLS*8-1:0] window_columns;
  logic [LANES*8-1:0] window_weight;
  unit_t window_unit;
  logic next_unit_start;
  logic [5:0] next_param_base;
  logic shadow_load;
  logic drain_valid;
  logic [3:0] drain_column;
  logic [LANES*24-1:0] drain_data;
  logic result_valid;
  logic [3:0] result_column;
  logic [LANES*8-1:0] result_data;
  unit_t result_unit;
  logic out_valid;
  logic [3:0] out_column;
  logic [LANES*8-1:0] out_data;
  unit_t out_unit;
  logic out_end;

  assign clk = core_clk;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  cpe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  cpe_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tready        (s_axis_tready),
    .idle                 (idle),
    .pass_active          (pass_active),
    .pass_start           (pass_start),
    .east_present         (east_present),
    .first_cin            (layer_cfg[0].cin),
    .first_height         (layer_cfg[0].height),
    .first_pool           (layer_cfg[0].pool),
    .first_ring_words     (layer_cfg[0].ring_words),
    .rows_freed           (ingress_rows_freed),
    .pass_valid           (pass_valid),
    .pass_cmd             (pass_cmd),
    .pass_ready           (pass_ready),
    .bad_opcode_valid     (bad_opcode_valid),
    .bad_opcode           (bad_opcode),
    .bad_opcode_ready     (bad_opcode_ready),
    .row_done             (ingress_row_done),
    .pixel_write          (pixel_write),
    .pixel_write_address  (pixel_write_address),
    .pixel_write_data     (pixel_write_data),
    .pixel_write_ready    (pixel_write_ready),
    .halo_valid           (ingress_halo_valid),
    .halo_data            (ingress_halo_data),
    .halo_tag             (ingress_halo_tag),
    .halo_ready           (ingress_halo_ready),
    .credit_count         (first_line_credits),
    .credit_take          (ingress_credit_take),
    .weight_write         (weight_write),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .param_write          (param_write),
    .param_address        (param_address),
    .param_data           (param_data)
  );

  cpe_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en              (scan_en),
    .pass_valid          (pass_valid),
    .pass_cmd            (pass_cmd),
    .pass_ready          (pass_ready),
    .bad_opcode_valid    (bad_opcode_valid),
    .bad_opcode          (bad_opcode),
    .bad_opcode_ready    (bad_opcode_ready),
    .idle                (idle),
    .pass_active         (pass_active),
    .pass_start          (pass_start),
    .west_present        (west_present),
    .east_present        (east_present),
    .last_layer_index    (last_layer_index),
    .layer_cfg           (layer_cfg),
    .ingress_row_done    (ingress_row_done),
    .writeback_row_done  (writeback_row_done),
    .writeback_row_layer (writeback_row_layer),
    .row_present         (row_present),
    .row_present_layer   (row_present_layer),
    .halo_rows           (halo_rows),
    .ingress_rows_freed  (ingress_rows_freed),
    .row_free            (row_free),
    .row_free_layer      (row_free_layer),
    .credit_available    (credit_available),
    .credit_take         (sequencer_credit_take),
    .egress_pop          (egress_pop),
    .halo_tx_idle        (halo_tx_idle),
    .writeback_idle      (writeback_idle),
    .halo_error_valid    (halo_error_valid),
    .halo_flags          (halo_flags),
    .halo_error_ready    (halo_error_ready),
    .status_valid        (status_valid),
    .status_data         (status_data),
    .status_taken        (status_taken),
    .tap_valid           (tap_valid),
    .tap_first           (tap_first),
    .tap_last            (tap_last),
    .tap_kx              (tap_kx),
    .tap_row_zero        (tap_row_zero),
    .tap_halo_zero       (tap_halo_zero),
    .tap_unit            (tap_unit),
    .rowbuf_read         (rowbuf_read),
    .rowbuf_read_bank    (rowbuf_read_bank),
    .rowbuf_read_address (rowbuf_read_address),
    .halo_read           (halo_read),
    .halo_read_address   (halo_read_address),
    .weight_read         (weight_read),
    .weight_read_address (weight_read_address)
  );

  cpe_rowbuf u_rowbuf (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en              (scan_en),
    .rowbuf_read         (rowbuf_read),
    .rowbuf_read_bank    (rowbuf_read_bank),
    .rowbuf_read_address (rowbuf_read_address),
    .rowbuf_read_data    (rowbuf_read_data),
    .pixel_write         (pixel_write),
    .pixel_write_address (pixel_write_address),
    .pixel_write_data    (pixel_write_data),
    .pixel_write_ready   (pixel_write_ready),
    .out_valid           (out_valid),
    .out_column          (out_column),
    .out_data            (out_data),
    .out_unit            (out_unit),
    .out_end             (out_end),
    .writeback_row_done  (writeback_row_done),
    .writeback_row_layer (writeback_row_layer),
    .writeback_idle      (writeback_idle)
  );

  cpe_weight_store u_weight_store (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .weight_read          (weight_read),
    .weight_read_address  (weight_read_address),
    .weight_read_data     (weight_read_data),
    .weight_write         (weight_write),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data)
  );

  cpe_halo_rx u_halo_rx (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .west_halo_data    (west_halo_data),
    .west_halo_tag     (west_halo_tag),
    .west_halo_valid   (west_halo_valid),
    .west_credit       (west_credit),
    .pass_active       (pass_active),
    .pass_start        (pass_start),
    .west_present      (west_present),
    .last_layer_index  (last_layer_index),
    .layer_cfg         (layer_cfg),
    .row_free          (row_free),
    .row_free_layer    (row_free_layer),
    .halo_rows         (halo_rows),
    .halo_read         (halo_read),
    .halo_read_address (halo_read_address),
    .halo_read_data    (halo_read_data),
    .halo_error_valid  (halo_error_valid),
    .halo_flags        (halo_flags),
    .halo_error_ready  (halo_error_ready)
  );

  cpe_halo_tx u_halo_tx (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .ingress_halo_valid (ingress_halo_valid),
    .ingress_halo_data  (ingress_halo_data),
    .ingress_halo_tag   (ingress_halo_tag),
    .ingress_halo_ready (ingress_halo_ready),
    .out_valid          (out_valid),
    .out_column         (out_column),
    .out_data           (out_data),
    .out_unit           (out_unit),
    .credit_take        (sequencer_credit_take | {{(LAYERS-1){1'b0}}, ingress_credit_take}),
    .credit_available   (credit_available),
    .first_line_credits (first_line_credits),
    .east_credit        (east_credit),
    .east_halo_data     (east_halo_data),
    .east_halo_tag      (east_halo_tag),
    .east_halo_valid    (east_halo_valid),
    .halo_tx_idle       (halo_tx_idle)
  );

  cpe_act_window u_act_window (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .tap_kx           (tap_kx),
    .tap_row_zero     (tap_row_zero),
    .tap_halo_zero    (tap_halo_zero),
    .tap_unit         (tap_unit),
    .rowbuf_read_data (rowbuf_read_data),
    .halo_read_data   (halo_read_data),
    .weight_read_data (weight_read_data),
    .window_valid     (window_valid),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_columns   (window_columns),
    .window_weight    (window_weight),
    .window_unit      (window_unit),
    .next_unit_start  (next_unit_start),
    .next_param_base  (next_param_base)
  );

  cpe_mac_array u_mac_array (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_columns (window_columns),
    .window_weight  (window_weight),
    .shadow_load    (shadow_load),
    .drain_valid    (drain_valid),
    .drain_column   (drain_column),
    .drain_data     (drain_data)
  );

  cpe_requant u_requant (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .param_write     (param_write),
    .param_address   (param_address),
    .param_data      (param_data),
    .next_unit_start (next_unit_start),
    .next_param_base (next_param_base),
    .drain_unit      (window_unit),
    .shadow_load     (shadow_load),
    .drain_valid     (drain_valid),
    .drain_column    (drain_column),
    .drain_data      (drain_data),
    .result_valid    (result_valid),
    .result_column   (result_column),
    .result_data     (result_data),
    .result_unit     (result_unit)
  );

  cpe_pool u_pool (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_column (result_column),
    .result_data   (result_data),
    .result_unit   (result_unit),
    .out_valid     (out_valid),
    .out_column    (out_column),
    .out_data      (out_data),
    .out_unit      (out_unit),
    .out_end           (out_end),
    .row_present       (row_present),
    .row_present_layer (row_present_layer)
  );

  cpe_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last_layer (out_unit.last_layer),
    .out_lanes      (out_unit.lanes),
    .out_end        (out_end),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_taken   (status_taken),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .egress_pop     (egress_pop)
  );

endmodule
