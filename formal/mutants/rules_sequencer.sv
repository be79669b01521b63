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

  // Assert these invariants of the check, the unit choice and the tap engine with the rules, because
  // the rules alone are not inductive and pdr did not decide them. With them, induction proves the
  // rules whatever the row counters hold.

  // Copy the sequencer's state encoding, because its enum members can't be named through the instance.
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] DECIDE = 3'd2;
  localparam logic [2:0] RUN = 3'd4;

  logic [2:0] state;
  logic rejected;
  logic [LAYERS-1:0] layer_ok;

  assign state = u_sequencer.state;
  assign rejected = u_sequencer.shape_bad || u_sequencer.param_bad;

  // layer shape as the rules and the tap period need it
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      layer_ok[l] = layer_cfg[l].cin != '0 && layer_cfg[l].cin <= 6'(MAX_CIN) &&
                    layer_cfg[l].ring_rows == (layer_cfg[l].pool ? 3'd6 :
                                               (l != 0 && layer_cfg[l].cin <= 6'd15) ? 3'd5 : 3'd4) &&
                    {1'b0, layer_cfg[l].ring_words} == 9'(layer_cfg[l].cin) * 9'(layer_cfg[l].ring_rows) &&
                    u_sequencer.cfg_period_last[l] == ((layer_cfg[l].cin < 6'd2) ? 9'd15 :
                                                       9'(9'd9 * 9'(layer_cfg[l].cin) - 9'd1));
    end
  end

  always_comb begin
    if (rst_n) begin
      // check walk
      if (state == CHECK) begin
        assert (u_sequencer.check_layer <= last_layer_index);
        assert (u_sequencer.check_nine_cin == 11'd9 * 11'(u_sequencer.check_cin));
        assert (rejected || (u_sequencer.check_cin != '0 && u_sequencer.check_cin <= 7'(MAX_CIN)));
      end
      if (pass_active) begin
        assert (!rejected);
      end
      for (int l = 0; l < LAYERS; l++) begin
        if ((state == CHECK && 2'(l) < u_sequencer.check_layer) ||
            ((state == DECIDE || pass_active) && 2'(l) <= last_layer_index)) begin
          assert (rejected || layer_ok[l]);
        end
      end

      // unit choice
      if (state != RUN) begin
        assert (u_sequencer.ready_q == '0 && !u_sequencer.select_valid && !u_sequencer.unit_valid &&
                !u_sequencer.engine_busy);
      end else begin
        for (int l = 0; l < LAYERS; l++) begin
          if (2'(l) > last_layer_index) begin
            assert (u_sequencer.layer_done[l]);
          end
          if (u_sequencer.ready_q[l]) begin
            assert (!u_sequencer.layer_done[l]);
          end
        end
        if (u_sequencer.select_valid) begin
          assert (!u_sequencer.layer_done[u_sequencer.select_layer]);
        end
        if (u_sequencer.unit_valid) begin
          assert (!u_sequencer.layer_done[u_sequencer.unit_next.layer]);
        end
      end

      // tap engine
      if (u_sequencer.engine_busy) begin
        assert (u_sequencer.engine_cycle <= u_sequencer.engine_period_last);
        assert (10'd9 * 10'(u_sequencer.a_cin_last) + 10'd8 <= 10'(u_sequencer.engine_period_last));
        assert (u_sequencer.a_unit.layer <= last_layer_index);
      end
      if (u_sequencer.a_valid) begin
        assert (u_sequencer.engine_busy);
        assert (u_sequencer.a_kx <= 2'd2 && u_sequencer.a_ky <= 2'd2 &&
                u_sequencer.a_channel <= u_sequencer.a_cin_last);
        assert (u_sequencer.engine_cycle == 9'd9 * 9'(u_sequencer.a_channel) + 9'd3 * 9'(u_sequencer.a_ky) +
                                            9'(u_sequencer.a_kx));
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
