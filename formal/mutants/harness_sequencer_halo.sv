// Sequencer and halo receiver

module harness_sequencer_halo
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_valid,
  input  pass_cmd_t pass_cmd,
  output logic pass_ready,
  input  logic bad_opcode_valid,
  input  logic [3:0] bad_opcode,
  output logic bad_opcode_ready,
  output logic idle,
  output logic pass_active,
  output logic pass_start,
  output logic west_present,
  output logic east_present,
  output logic [1:0] last_layer_index,
  output logic [5:0] first_cin,
  output logic [ROW_BITS-1:0] first_height,
  output logic first_pool,
  output logic [7:0] first_ring_words,
  input  logic ingress_row_done,
  input  logic writeback_row_done,
  input  logic [1:0] writeback_row_layer,
  input  logic row_present,
  input  logic [1:0] row_present_layer,
  output logic [ROW_BITS-1:0] ingress_rows_freed,
  input  logic [LAYERS-1:0] credit_available,
  output logic [LAYERS-1:0] credit_take,
  input  logic egress_pop,
  input  logic halo_tx_idle,
  input  logic writeback_idle,
  output logic status_valid,
  output logic [63:0] status_data,
  input  logic status_taken,
  output logic tap_valid,
  output logic tap_first,
  output logic tap_last,
  output logic [1:0] tap_kx,
  output logic tap_row_zero,
  output logic tap_halo_zero,
  output unit_t tap_unit,
  output logic rowbuf_read,
  output logic rowbuf_read_bank,
  output logic [7:0] rowbuf_read_address,
  output logic weight_read,
  output logic [8:0] weight_read_address,
  input  logic [15:0] west_halo_data,
  input  logic [7:0] west_halo_tag,
  input  logic west_halo_valid,
  output logic [LAYERS-1:0] west_credit,
  output logic [15:0] halo_read_data
);

  layer_cfg_t [LAYERS-1:0] layer_cfg;
  logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows;
  logic row_free;
  logic [1:0] row_free_layer;
  logic halo_read;
  logic [7:0] halo_read_address;
  logic halo_error_valid;
  logic [7:0] halo_flags;
  logic halo_error_ready;

  cpe_sequencer u_sequencer (.*);

  cpe_halo_rx u_rx (.*);

  // the fields of layer 0 that the ingress reads
  assign first_cin = layer_cfg[0].cin;
  assign first_height = layer_cfg[0].height;
  assign first_pool = layer_cfg[0].pool;
  assign first_ring_words = layer_cfg[0].ring_words;

  // Cycles in which the halo store base of layer 2 and the store's write address may differ. A reset that
  // cuts the check short leaves the base's state different until the reset value loads.
  (* keep *) logic checking_layer_2;
  (* keep *) logic store_idle;
  assign checking_layer_2 = !rst_n || ((u_sequencer.state == 3'd1) && (u_sequencer.check_layer == 2'd2));
  assign store_idle = !u_rx.input_write_enable;

endmodule
