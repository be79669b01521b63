// Halo transmitter and east credits

module cpe_halo_tx
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // layer 0 words from ingress
  input  logic ingress_halo_valid,
  input  logic [15:0] ingress_halo_data,
  input  logic [7:0] ingress_halo_tag,
  output logic ingress_halo_ready,

  // post-pool column stream
  input  logic out_valid,
  input  logic [3:0] out_column,
  input  logic [LANES*8-1:0] out_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  unit_t out_unit,
  /* verilator lint_on UNUSEDSIGNAL */

  // credits
  input  logic [LAYERS-1:0] credit_take,
  output logic [LAYERS-1:0] credit_available,
  output logic [2:0] first_line_credits,
  input  logic [LAYERS-1:0] east_credit,

  // east link
  output logic [15:0] east_halo_data,
  output logic [7:0] east_halo_tag,
  output logic east_halo_valid,

  output logic halo_tx_idle
);

  // capture slot
  logic [LANES*8-1:0] slot_low;
  logic [LANES*8-1:0] slot_high;
  logic [LANE_COUNT_BITS-1:0] slot_lanes;
  logic [7:0] slot_tag;
  logic slot_full;
  logic [4:0] row_width;
  logic capture_low;
  logic capture_high;
  logic slot_move;

  // word queue, one word a lane
  logic [LANES*8-1:0] words_low;
  logic [LANES*8-1:0] words_high;
  logic [LANE_COUNT_BITS-1:0] words_left;
  logic [7:0] words_tag;
  logic words_push;

  // transmit stage
  logic queue_valid;
  logic [23:0] queue_word;
  logic queue_push;
  logic [23:0] push_word;

  // east credits
  logic [LAYERS-1:0] credit_in;
  logic [2:0] credit_count [LAYERS];

  assign row_width = out_unit.pool ? (out_unit.width >> 1) : out_unit.width;
  assign capture_low = out_valid && out_unit.halo_send && {1'b0, out_column} == row_width - 5'd2;
  assign capture_high = out_valid && out_unit.halo_send && {1'b0, out_column} == row_width - 5'd1;

  // The next group-row can drain right behind this one and reach its column W' - 2 while the words
  // before it still queue, so a full slot waits and moves in as the last of them leaves.
  assign slot_move = slot_full && (words_left <= LANE_COUNT_BITS'(1));

  // The link drains a word every cycle and each source pushes at most one, so one stage holds every word.
  assign words_push = (words_left != '0);
  assign ingress_halo_ready = (words_left == '0);
  assign queue_push = words_push || ingress_halo_valid;
  assign push_word = words_push ? {words_tag, words_high[7:0], words_low[7:0]} :
                                  {ingress_halo_tag, ingress_halo_data};

  // capture the last two columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_low <= '0;
      slot_high <= '0;
      slot_lanes <= '0;
      slot_tag <= '0;
      slot_full <= 1'b0;
    end else begin
      if (capture_low) begin
        slot_low <= out_data;
      end
      if (capture_high) begin
        slot_high <= out_data;
        slot_lanes <= out_unit.lanes;
        slot_tag <= {out_unit.layer + 2'd1, out_unit.halo_row};
        slot_full <= 1'b1;
      end else if (slot_move) begin
        slot_full <= 1'b0;
      end
    end
  end

  // queue one word per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_low <= '0;
      words_high <= '0;
      words_left <= '0;
      words_tag <= '0;
    end else begin
      if (slot_move) begin
        words_low <= slot_low;
        words_high <= slot_high;
        words_left <= slot_lanes;
        words_tag <= slot_tag;
      end else if (words_push) begin
        words_low <= words_low >> 8;
        words_high <= words_high >> 8;
        words_left <= words_left - LANE_COUNT_BITS'(1);
      end
    end
  end

  // transmit stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_word <= '0;
    end else begin
      queue_valid <= queue_push;
      if (queue_push) begin
        queue_word <= push_word;
      end
    end
  end

  // east port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_halo_valid <= 1'b0;
      east_halo_data <= '0;
      east_halo_tag <= '0;
    end else begin
      east_halo_valid <= queue_valid;
      east_halo_data <= queue_word[15:0];
      east_halo_tag <= queue_word[23:16];
    end
  end

  assign halo_tx_idle = !queue_valid && (words_left == '0) && !slot_full && !east_halo_valid;

  // credit counters, saturating at the deepest ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
      for (int l = 0; l < LAYERS; l++) begin
        credit_count[l] <= '0;
      end
    end else begin
      credit_in <= east_credit;
      for (int l = 0; l < LAYERS; l++) begin
        if (credit_in[l] && !credit_take[l] && credit_count[l] != 3'd6) begin
          credit_count[l] <= credit_count[l] + 3'd1;
        end else if (credit_take[l] && !credit_in[l]) begin
          credit_count[l] <= credit_count[l] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      credit_available[l] = (credit_count[l] != 3'd0);
    end
  end

  assign first_line_credits = credit_count[0];

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!((capture_low || capture_high) && slot_full && !slot_move))
        else $error("halo capture overwritten before it was queued");
      assert (!(ingress_halo_valid && !ingress_halo_ready))
        else $error("ingress halo word while the capture queues");
    end
  end

endmodule
