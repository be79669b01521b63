// Sequencer with its unit choice marked

module harness_sequencer_hold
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
  output layer_cfg_t [LAYERS-1:0] layer_cfg,
  input  logic ingress_row_done,
  input  logic writeback_row_done,
  input  logic [1:0] writeback_row_layer,
  input  logic row_present,
  input  logic [1:0] row_present_layer,
  input  logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows,
  output logic [ROW_BITS-1:0] ingress_rows_freed,
  output logic row_free,
  output logic [1:0] row_free_layer,
  input  logic [LAYERS-1:0] credit_available,
  output logic [LAYERS-1:0] credit_take,
  input  logic egress_pop,
  input  logic halo_tx_idle,
  input  logic writeback_idle,
  input  logic halo_error_valid,
  input  logic [7:0] halo_flags,
  output logic halo_error_ready,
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
  output logic halo_read,
  output logic [7:0] halo_read_address,
  output logic weight_read,
  output logic [TAP_BITS-1:0] weight_read_address
);

  cpe_sequencer u_sequencer (.*);

  // Cycles in which the unit choice of the original and the mutant may differ. A held choice is taken up
  // again while taps run, and a reset clears it.
  (* keep *) logic choice_settling;
  assign choice_settling = !rst_n || u_sequencer.a_valid;

endmodule
