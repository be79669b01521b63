// Ingress rule that the sequencer proof assumes

module rules_ingress
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  input  logic idle,
  input  logic pass_active,
  input  logic pass_start,
  input  logic east_present,
  input  logic [5:0] first_cin,
  input  logic [ROW_BITS-1:0] first_height,
  input  logic first_pool,
  input  logic [7:0] first_ring_words,
  input  logic [ROW_BITS-1:0] rows_freed,
  input  logic pass_ready,
  input  logic bad_opcode_ready,
  input  logic pixel_write_ready,
  input  logic halo_ready,
  input  logic [2:0] credit_count,
  output logic pass_valid
);

  /* verilator lint_off PINCONNECTEMPTY */
  cpe_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tready        (),
    .idle                 (idle),
    .pass_active          (pass_active),
    .pass_start           (pass_start),
    .east_present         (east_present),
    .first_cin            (first_cin),
    .first_height         (first_height),
    .first_pool           (first_pool),
    .first_ring_words     (first_ring_words),
    .rows_freed           (rows_freed),
    .pass_valid           (pass_valid),
    .pass_cmd             (),
    .pass_ready           (pass_ready),
    .bad_opcode_valid     (),
    .bad_opcode           (),
    .bad_opcode_ready     (bad_opcode_ready),
    .row_done             (),
    .pixel_write          (),
    .pixel_write_address  (),
    .pixel_write_data     (),
    .pixel_write_ready    (pixel_write_ready),
    .halo_valid           (),
    .halo_data            (),
    .halo_tag             (),
    .halo_ready           (halo_ready),
    .credit_count         (credit_count),
    .credit_take          (),
    .weight_write         (),
    .weight_write_address (),
    .weight_write_data    (),
    .param_write          (),
    .param_address        (),
    .param_data           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // cycles since the release of reset
  logic [2:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else if (released != 3'd7) begin
      released <= released + 3'd1;
    end
  end

  // no PASS header reaches the sequencer in the first 3 cycles after reset
  always_comb begin
    if (!rst_n || released < 3'd3) begin
      assert (!pass_valid);
    end
  end

endmodule
