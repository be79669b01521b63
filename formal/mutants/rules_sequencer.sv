// Sequencer rules that the halo receiver and ingress proofs assume

module rules_sequencer
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_valid,
  input  pass_cmd_t pass_cmd,
  input  logic bad_opcode_valid,
  input  logic [3:0] bad_opcode,
  input  logic ingress_row_done,
  input  logic writeback_row_done,
  input  logic [1:0] writeback_row_layer,
  input  logic row_present,
  input  logic [1:0] row_present_layer,
  input  logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows,
  input  logic [LAYERS-1:0] credit_available,
  input  logic egress_pop,
  input  logic halo_tx_idle,
  input  logic writeback_idle,
  input  logic halo_error_valid,
  input  logic [7:0] halo_flags,
  input  logic status_taken,
  output logic pass_active
);

  logic pass_start;
  logic [1:0] last_layer_index;
  layer_cfg_t [LAYERS-1:0] layer_cfg;
  logic west_present;
  logic row_free;
  logic [1:0] row_free_layer;
  logic [ROW_BITS-1:0] ingress_rows_freed;
  logic tap_valid;
  logic tap_first;
  logic weight_read;

  /* verilator lint_off PINCONNECTEMPTY */
  cpe_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pass_valid          (pass_valid),
    .pass_cmd            (pass_cmd),
    .pass_ready          (),
    .bad_opcode_valid    (bad_opcode_valid),
    .bad_opcode          (bad_opcode),
    .bad_opcode_ready    (),
    .idle                (),
    .pass_active         (pass_active),
    .pass_start          (pass_start),
    .west_present        (west_present),
    .east_present        (),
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
    .credit_take         (),
    .egress_pop          (egress_pop),
    .halo_tx_idle        (halo_tx_idle),
    .writeback_idle      (writeback_idle),
    .halo_error_valid    (halo_error_valid),
    .halo_flags          (halo_flags),
    .halo_error_ready    (),
    .status_valid        (),
    .status_data         (),
    .status_taken        (status_taken),
    .tap_valid           (tap_valid),
    .tap_first           (tap_first),
    .tap_last            (),
    .tap_kx              (),
    .tap_row_zero        (),
    .tap_halo_zero       (),
    .tap_unit            (),
    .rowbuf_read         (),
    .rowbuf_read_bank    (),
    .rowbuf_read_address (),
    .halo_read           (),
    .halo_read_address   (),
    .weight_read         (weight_read),
    .weight_read_address ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // configuration of the last cycle
  logic previous_active;
  logic [1:0] previous_last;
  layer_cfg_t [LAYERS-1:0] previous_cfg;
  logic previous_present;
  logic [ROW_BITS-1:0] previous_freed;
  logic previous_tap_valid;

  always_ff @(posedge clk) begin
    previous_tap_valid <= tap_valid;
    previous_freed <= ingress_rows_freed;
    previous_active <= pass_active;
    previous_last <= last_layer_index;
    previous_cfg <= layer_cfg;
    previous_present <= west_present;
  end

`ifdef RULES_HALO
  // the rules of harness_halo_rx
  always_comb begin
    if (!rst_n) begin
      assert (!pass_active && !pass_start);
    end
    if (rst_n && pass_start) begin
      assert (pass_active);
    end
    if (rst_n && pass_active && !pass_start) begin
      assert (previous_active && last_layer_index == previous_last && layer_cfg == previous_cfg &&
              west_present == previous_present);
    end
    if (rst_n && row_free) begin
      assert (pass_active && row_free_layer <= last_layer_index);
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (rst_n && pass_active && 2'(l) <= last_layer_index) begin
        assert (layer_cfg[l].cin != '0 && layer_cfg[l].cin <= 6'(MAX_CIN));
        assert (layer_cfg[l].ring_rows == (layer_cfg[l].pool ? 3'd6 :
                                           (l != 0 && layer_cfg[l].cin <= 6'd15) ? 3'd5 : 3'd4));
        assert ({1'b0, layer_cfg[l].ring_words} == 9'(layer_cfg[l].cin) * 9'(layer_cfg[l].ring_rows));
      end
    end
  end
`endif

`ifdef RULES_INGRESS
  // the rules of harness_ingress
  always_comb begin
    if (!rst_n) begin
      assert (!pass_active && !pass_start);
    end
    if (rst_n && pass_start) begin
      assert (pass_active && ingress_rows_freed == '0);
    end
    if (rst_n && pass_active && !pass_start) begin
      assert (previous_active && layer_cfg[0].pool == previous_cfg[0].pool);
      assert (ingress_rows_freed == previous_freed || ingress_rows_freed == previous_freed + 10'd1);
    end
  end
`endif

`ifdef RULES_INGRESS_BOUND
  // the bound on freed rows of harness_ingress
  always_comb begin
    if (rst_n && pass_active) begin
      assert (ingress_rows_freed != '1);
    end
  end
`endif

`ifdef RULES_TAPS
  // the tap rules of harness_weight
  always_comb begin
    if (!rst_n) begin
      assert (!tap_valid && !tap_first);
    end
    assert (weight_read == tap_valid);
    if (tap_first) begin
      assert (tap_valid);
    end
    if (rst_n && tap_valid && !tap_first) begin
      assert (previous_tap_valid);
    end

    // A tap past the first of its run follows a tap, because only an issue starts the counters at zero.
    if (rst_n && u_sequencer.a_valid &&
        (u_sequencer.a_channel != '0 || u_sequencer.a_ky != '0 || u_sequencer.a_kx != '0)) begin
      assert (tap_valid);
    end
  end
`endif

endmodule
