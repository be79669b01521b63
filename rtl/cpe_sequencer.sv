// Pass sequencer

module cpe_sequencer
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // PASS header and bad opcode reports from ingress
  input  logic pass_valid,
  input  pass_cmd_t pass_cmd,
  output logic pass_ready,
  input  logic bad_opcode_valid,
  input  logic [3:0] bad_opcode,
  output logic bad_opcode_ready,

  // pass state and configuration
  output logic idle,
  output logic pass_active,
  output logic pass_start,
  output logic west_present,
  output logic east_present,
  output logic [1:0] last_layer_index,
  output layer_cfg_t [LAYERS-1:0] layer_cfg,

  // rows written and freed
  input  logic ingress_row_done,
  input  logic writeback_row_done,
  input  logic [1:0] writeback_row_layer,
  input  logic row_present,
  input  logic [1:0] row_present_layer,
  input  logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows,
  output logic [ROW_BITS-1:0] ingress_rows_freed,
  output logic row_free,
  output logic [1:0] row_free_layer,

  // credits, egress and drain
  input  logic [LAYERS-1:0] credit_available,
  output logic [LAYERS-1:0] credit_take,
  input  logic egress_pop,
  input  logic halo_tx_idle,
  input  logic writeback_idle,

  // halo errors
  input  logic halo_error_valid,
  input  logic [7:0] halo_flags,
  output logic halo_error_ready,

  // status beats to egress
  output logic status_valid,
  output logic [63:0] status_data,
  input  logic status_taken,

  // tap stream
  output logic tap_valid,
  output logic tap_first,
  output logic tap_last,
  output logic [1:0] tap_kx,
  output logic tap_row_zero,
  output logic tap_halo_zero,
  output unit_t tap_unit,

  // read requests
  output logic rowbuf_read,
  output logic rowbuf_read_bank,
  output logic [7:0] rowbuf_read_address,
  output logic halo_read,
  output logic [7:0] halo_read_address,
  output logic weight_read,
  output logic [TAP_BITS-1:0] weight_read_address
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_DECIDE,
    S_REJECT,
    S_RUN,
    S_DONE
  } state_t;

  // The check counts the groups of any Cout field up to 127 before it rejects the pass, so its
  // group counters are sized for that and not for MAX_GROUPS.
  localparam int CHECK_GROUP_BITS = $clog2((127 + LANES - 1) / LANES + 1);

  state_t state;
  layer_field_t [LAYERS-1:0] layer_fields;

  // per-layer configuration
  logic [5:0] cfg_cin [LAYERS];
  logic [6:0] cfg_cout [LAYERS];
  logic [GROUP_BITS-1:0] cfg_groups_last [LAYERS];
  logic [ROW_BITS-1:0] cfg_height [LAYERS];
  logic [4:0] cfg_width [LAYERS];
  logic [7:0] cfg_ring_base [LAYERS];
  logic [7:0] cfg_halo_base [LAYERS];
  logic [7:0] cfg_ring_words [LAYERS];
  logic [2:0] cfg_ring_rows [LAYERS];
  logic [TAP_BITS-1:0] cfg_weight_base [LAYERS];
  logic [5:0] cfg_param_base [LAYERS];
  logic [8:0] cfg_nine_cin [LAYERS];
  logic [8:0] cfg_period_last [LAYERS];
  logic [4:0] out_beats;

  // capacity check
  logic [1:0] check_layer;
  logic [CHECK_GROUP_BITS-1:0] check_group;
  logic [6:0] check_cin;
  logic [10:0] check_nine_cin;
  logic [ROW_BITS-1:0] check_height;
  logic [4:0] check_width;
  logic [16:0] weight_sum;
  logic [8:0] param_sum;
  logic [10:0] bank_sum [2];
  logic [11:0] halo_sum;
  logic shape_bad;
  logic param_bad;
  logic [4:0] reject_mask;
  logic [4:0] broken_rules;
  logic pass_accept;

  logic [6:0] check_cout;
  logic check_pool;
  logic [CHECK_GROUP_BITS-1:0] check_groups;
  logic check_layer_end;
  logic check_deep;
  logic [2:0] check_rows;
  logic [9:0] check_ring;
  logic [10:0] next_nine_cin;

  assign check_cout = layer_fields[check_layer].cout;
  assign check_pool = layer_fields[check_layer].pool;
  assign check_groups = CHECK_GROUP_BITS'(({1'b0, check_cout} + 8'(LANES - 1)) >> LANE_BITS);
  assign check_layer_end = (check_group + CHECK_GROUP_BITS'(1) >= check_groups);
  assign check_deep = !check_pool && (check_layer != 2'd0) &&
                      (check_cin <= 7'(DEEP_RING_CIN));
  assign check_rows = check_pool ? 3'd6 : check_deep ? 3'd5 : 3'd4;
  assign check_ring = check_pool ? ({1'b0, check_cin, 2'b00} + {2'b00, check_cin, 1'b0}) :
                      check_deep ? ({1'b0, check_cin, 2'b00} + {3'b000, check_cin}) : {1'b0, check_cin, 2'b00};
  assign broken_rules = {halo_sum > 12'(RING_WORDS),
                         (bank_sum[0] > 11'(RING_WORDS)) || (bank_sum[1] > 11'(RING_WORDS)),
                         (param_sum > 9'(PARAM_ENTRIES)) || param_bad,
                         weight_sum > 17'(TAP_WORDS),
                         shape_bad};
  assign pass_accept = (state == S_DECIDE) && (broken_rules == '0);
  assign next_nine_cin = {1'b0, check_cout, 3'b000} + 11'(check_cout);

  // pass scheduling state per layer
  logic [ROW_BITS-1:0] next_row [LAYERS];
  logic [GROUP_BITS-1:0] next_group [LAYERS];
  logic [7:0] read_offset [LAYERS];
  logic [7:0] writeback_offset [LAYERS];
  logic [TAP_BITS-1:0] weight_group_base [LAYERS];
  logic [LAYERS-1:0] layer_done;
  logic [ROW_BITS-1:0] rows_present [LAYERS];
  logic [ROW_BITS-1:0] rows_freed [LAYERS];
  logic [5:0] egress_reserved;

  // unit selection pipeline
  logic [LAYERS-1:0] ready;
  logic [LAYERS-1:0] ready_q;
  logic select_valid;
  logic [1:0] select_layer;
  logic [ROW_BITS-1:0] select_row;
  logic [GROUP_BITS-1:0] select_group;
  logic [7:0] select_read_offset;
  logic [7:0] select_writeback_offset;
  logic [TAP_BITS-1:0] select_weight_base;

  logic unit_valid;
  unit_t unit_next;
  logic [ROW_BITS-1:0] unit_row_next;
  logic [GROUP_BITS-1:0] unit_group_next;
  logic [7:0] unit_read_offset;
  logic [7:0] unit_read_offset_next;
  logic [7:0] unit_pair_offset;
  logic [7:0] unit_writeback_offset_next;
  logic [TAP_BITS-1:0] unit_weight_base;
  logic [TAP_BITS-1:0] unit_weight_base_next;
  logic unit_done_next;
  logic unit_take_credit;
  logic unit_single_channel;
  logic unit_hold;

  // tap engine, stage A
  logic engine_busy;
  logic [8:0] engine_cycle;
  logic [8:0] engine_period_last;
  logic pair_pending;
  logic [7:0] pair_offset;
  logic [TAP_BITS-1:0] pair_weight;
  logic a_valid;
  logic [4:0] a_channel;
  logic [1:0] a_ky;
  logic [1:0] a_kx;
  logic [4:0] a_cin_last;
  logic [5:0] a_cin;
  logic [7:0] a_ring_words;
  logic [7:0] a_base_offset;
  logic [7:0] a_row_offset;
  logic [7:0] a_next_offset;
  logic [7:0] a_ring_base;
  logic [7:0] a_halo_base;
  logic [TAP_BITS-1:0] a_weight;
  logic [2:0] a_zero;
  logic a_free;
  logic [4:0] a_free_channel;
  logic early_read_pending;
  logic [7:0] early_read_address;
  logic a_row_zero;
  unit_t a_unit;

  logic issue_unit;
  logic [3:0] last_tap_age;
  logic issue_pair;
  logic taps_over;
  logic period_end;
  logic a_last_tap;
  logic pass_finished;

  // ring pointer step with wrap
  function automatic logic [7:0] ring_step(input logic [7:0] offset, input logic [7:0] step,
                                           input logic [7:0] words);
    logic [8:0] sum;
    sum = {1'b0, offset} + {1'b0, step};
    if (sum >= {1'b0, words}) begin
      sum = sum - {1'b0, words};
    end
    return sum[7:0];
  endfunction

  //--------------------------------------------------------------------
  // pass control

  assign pass_ready = (state == S_IDLE);
  assign bad_opcode_ready = (state == S_IDLE) && !status_valid && !pass_valid;
  assign halo_error_ready = ((state == S_RUN) || (state == S_DONE)) && !status_valid;
  assign idle = (state == S_IDLE);
  assign pass_active = (state == S_RUN) || (state == S_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      layer_fields <= '0;
      west_present <= 1'b0;
      east_present <= 1'b0;
      last_layer_index <= '0;
      pass_start <= 1'b0;
      check_layer <= '0;
      check_group <= '0;
      check_cin <= '0;
      check_nine_cin <= '0;
      check_height <= '0;
      check_width <= '0;
      weight_sum <= '0;
      param_sum <= '0;
      bank_sum[0] <= '0;
      bank_sum[1] <= '0;
      halo_sum <= '0;
      shape_bad <= 1'b0;
      param_bad <= 1'b0;
      reject_mask <= '0;
      out_beats <= '0;
      status_valid <= 1'b0;
      status_data <= '0;
    end else begin
      pass_start <= 1'b0;

      // status beat handshake
      if (status_valid && status_taken) begin
        status_valid <= 1'b0;
      end else if (status_valid && status_data[7:0] == ST_HALO_ERROR) begin
        status_data[15:8] <= halo_flags;
      end

      case (state)
        S_IDLE: begin
          if (pass_valid) begin
            layer_fields <= pass_cmd.layers;
            west_present <= pass_cmd.west_present;
            east_present <= pass_cmd.east_present;
            last_layer_index <= pass_cmd.layer_count_m1;
            check_layer <= '0;
            check_group <= '0;
            check_cin <= {1'b0, pass_cmd.cin0};
            check_nine_cin <= {2'b00, pass_cmd.cin0, 3'b000} + 11'(pass_cmd.cin0);
            check_height <= pass_cmd.height;
            check_width <= 5'd16;
            weight_sum <= '0;
            param_sum <= '0;
            bank_sum[0] <= '0;
            bank_sum[1] <= '0;
            halo_sum <= '0;
            shape_bad <= (pass_cmd.cin0 == 6'd0) || (pass_cmd.cin0 > 6'(MAX_CIN)) || (pass_cmd.height == '0);
            param_bad <= 1'b0;
            state <= S_CHECK;
          end else if (bad_opcode_valid && !status_valid) begin
            status_valid <= 1'b1;
            status_data <= {52'd0, bad_opcode, ST_BAD_OPCODE};
          end
        end

        // walk the layers, one group of tap words a cycle
        S_CHECK: begin
          if (check_groups != '0) begin
            weight_sum <= weight_sum + 17'(check_nine_cin);
          end
          if (check_layer_end) begin
            bank_sum[check_layer[0]] <= bank_sum[check_layer[0]] + 11'(check_ring);
            halo_sum <= halo_sum + 12'(check_ring);
            param_sum <= param_sum + 9'(check_cout);
            if ((check_cout == 7'd0) || (check_cout > 7'(MAX_COUT)) ||
                (check_pool && check_height[0])) begin
              shape_bad <= 1'b1;
            end
            if ((check_layer != last_layer_index) && (check_cout > 7'(MAX_CIN))) begin
              param_bad <= 1'b1;
            end
            check_cin <= check_cout;
            check_nine_cin <= next_nine_cin;
            check_height <= check_pool ? (check_height >> 1) : check_height;
            check_width <= check_pool ? (check_width >> 1) : check_width;
            check_group <= '0;
            if (check_layer == last_layer_index) begin
              out_beats <= check_pool ? (check_width >> 1) : check_width;
              state <= S_DECIDE;
            end else begin
              check_layer <= check_layer + 2'd1;
            end
          end else begin
            check_group <= check_group + CHECK_GROUP_BITS'(1);
          end
        end

        S_DECIDE: begin
          reject_mask <= broken_rules;
          if (!pass_accept) begin
            state <= S_REJECT;
          end else begin
            pass_start <= 1'b1;
            state <= S_RUN;
          end
        end

        S_REJECT: begin
          if (!status_valid) begin
            status_valid <= 1'b1;
            status_data <= {51'd0, reject_mask, ST_REJECTED};
            state <= S_IDLE;
          end
        end

        S_RUN: begin
          if (!status_valid && halo_error_valid) begin
            status_valid <= 1'b1;
            status_data <= {48'd0, halo_flags, ST_HALO_ERROR};
          end else if (pass_finished) begin
            state <= S_DONE;
          end
        end

        S_DONE: begin
          if (!status_valid && halo_error_valid) begin
            status_valid <= 1'b1;
            status_data <= {48'd0, halo_flags, ST_HALO_ERROR};
          end else if (!status_valid) begin
            status_valid <= 1'b1;
            status_data <= {48'd0, halo_flags, ST_PASS_DONE};
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // layer configuration, written while the check walks its layer
  for (genvar l = 0; l < LAYERS; l++) begin : gen_cfg

    logic cfg_clk;
    logic [5:0] cin;
    logic [6:0] cout;
    logic [GROUP_BITS-1:0] groups_last;
    logic [ROW_BITS-1:0] height;
    logic [4:0] width;
    logic [7:0] ring_base;
    logic [7:0] halo_base;
    logic [7:0] ring_words;
    logic [2:0] ring_rows;
    logic [TAP_BITS-1:0] weight_base;
    logic [5:0] param_base;
    logic [8:0] nine_cin;
    logic [8:0] period_last;

    cpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((state == S_CHECK) && (check_layer == 2'(l))),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        cin <= '0;
        cout <= '0;
        groups_last <= '0;
        height <= '0;
        width <= '0;
        ring_base <= '0;
        halo_base <= '0;
        ring_words <= '0;
        ring_rows <= '0;
        weight_base <= '0;
        param_base <= '0;
        nine_cin <= '0;
        period_last <= '0;
      end else begin
        if (check_group == '0) begin
          weight_base <= weight_sum[TAP_BITS-1:0];
        end
        if (check_layer_end) begin
          cin <= check_cin[5:0];
          cout <= check_cout;
          groups_last <= GROUP_BITS'(check_groups - CHECK_GROUP_BITS'(1));
          height <= check_height;
          width <= check_width;
          ring_base <= bank_sum[l%2][7:0];
          halo_base <= halo_sum[7:0];
          ring_words <= check_ring[7:0];
          ring_rows <= check_rows;
          param_base <= param_sum[5:0];
          nine_cin <= check_nine_cin[8:0];
          period_last <= (check_nine_cin < 11'd16) ? 9'd15 : 9'(check_nine_cin - 11'd1);
        end
      end
    end

    assign cfg_cin[l] = cin;
    assign cfg_cout[l] = cout;
    assign cfg_groups_last[l] = groups_last;
    assign cfg_height[l] = height;
    assign cfg_width[l] = width;
    assign cfg_ring_base[l] = ring_base;
    assign cfg_halo_base[l] = halo_base;
    assign cfg_ring_words[l] = ring_words;
    assign cfg_ring_rows[l] = ring_rows;
    assign cfg_weight_base[l] = weight_base;
    assign cfg_param_base[l] = param_base;
    assign cfg_nine_cin[l] = nine_cin;
    assign cfg_period_last[l] = period_last;

  end

  // configuration for ingress and the halo receiver
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      layer_cfg[l].cin = cfg_cin[l];
      layer_cfg[l].height = cfg_height[l];
      layer_cfg[l].pool = layer_fields[l].pool;
      layer_cfg[l].ring_base = cfg_ring_base[l];
      layer_cfg[l].halo_base = cfg_halo_base[l];
      layer_cfg[l].ring_words = cfg_ring_words[l];
      layer_cfg[l].ring_rows = cfg_ring_rows[l];
    end
  end

  //--------------------------------------------------------------------
  // readiness of each layer's next unit

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      logic [ROW_BITS-1:0] need_row;
      logic [ROW_BITS-1:0] produced_row;
      logic rows_ok;
      logic halo_ok;
      logic output_ok;
      logic slot_ok;
      need_row = layer_fields[l].pool ? (next_row[l] | 10'd1) : next_row[l];
      produced_row = layer_fields[l].pool ? (next_row[l] >> 1) : next_row[l];
      rows_ok = rows_present[l] > need_row;
      halo_ok = !west_present || (halo_rows[l] > need_row);
      slot_ok = 1'b0;
      if (l < LAYERS - 1) begin
        slot_ok = ({1'b0, produced_row} < ({1'b0, rows_freed[(l + 1) % LAYERS]} + 11'(cfg_ring_rows[(l + 1) % LAYERS]))) &&
                  (!east_present || credit_available[(l + 1) % LAYERS]);
      end
      if (2'(l) == last_layer_index) begin
        output_ok = ({1'b0, egress_reserved} + 7'(out_beats)) <= 7'(EGRESS_DEPTH);
      end else begin
        output_ok = (next_group[l] != '0) || slot_ok;
      end
      ready[l] = !layer_done[l] && rows_ok && halo_ok && output_ok;
    end
  end

  //--------------------------------------------------------------------
  // unit selection: ready flags, rotating choice, unit descriptor

  // Rotate from the layer after the one that last finished a row, and let a layer keep its
  // turn for the other groups of its row. A layer then runs a row ahead of the layer that it
  // feeds, and the units of that layer cover the write-back of its next input row. A layer
  // that feeds a pooled layer also keeps its turn after an even row, because each unit of
  // the pooled layer takes two of its rows.
  logic [1:0] first_layer;
  logic [1:0] chosen_layer;
  logic feeds_pool;
  logic produced_odd;

  assign feeds_pool = !unit_next.last_layer && layer_fields[unit_next.layer + 2'd1].pool;
  assign produced_odd = unit_next.pool ? unit_next.row[1] : unit_next.row[0];

  always_comb begin
    chosen_layer = '0;
    for (int k = LAYERS - 1; k >= 0; k--) begin
      if (ready_q[2'(first_layer + 2'(k))]) begin
        chosen_layer = 2'(first_layer + 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_layer <= '0;
    end else if (issue_unit) begin
      first_layer <= (unit_next.last_group && (!feeds_pool || produced_odd)) ? unit_next.layer + 2'd1 : unit_next.layer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      select_valid <= 1'b0;
      select_layer <= '0;
      select_row <= '0;
      select_group <= '0;
      select_read_offset <= '0;
      select_writeback_offset <= '0;
      select_weight_base <= '0;
    end else begin
      // drop stale choices for a few cycles after every issue
      if (issue_unit || pass_start || state != S_RUN) begin
        ready_q <= '0;
        select_valid <= 1'b0;
      end else if (!unit_hold) begin
        ready_q <= ready;
        select_valid <= |ready_q;
      end
      if (!unit_hold) begin
        select_layer <= chosen_layer;
        select_row <= next_row[chosen_layer];
        select_group <= next_group[chosen_layer];
        select_read_offset <= read_offset[chosen_layer];
        select_writeback_offset <= writeback_offset[chosen_layer];
        select_weight_base <= weight_group_base[chosen_layer];
      end
    end
  end

  logic [1:0] following_layer;
  logic select_pool;
  logic select_last_group;
  logic select_last_layer;
  logic [6:0] select_lanes_left;
  logic [ROW_BITS-1:0] select_row_after;

  assign following_layer = select_layer + 2'd1;
  assign select_pool = layer_fields[select_layer].pool;
  assign select_last_group = (select_group == cfg_groups_last[select_layer]);
  assign select_last_layer = (select_layer == last_layer_index);
  assign select_lanes_left = cfg_cout[select_layer] - 7'({select_group, LANE_BITS'(0)});
  assign select_row_after = select_row + (select_pool ? 10'd2 : 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
      unit_next <= '0;
      unit_row_next <= '0;
      unit_group_next <= '0;
      unit_read_offset <= '0;
      unit_read_offset_next <= '0;
      unit_pair_offset <= '0;
      unit_writeback_offset_next <= '0;
      unit_weight_base <= '0;
      unit_weight_base_next <= '0;
      unit_done_next <= 1'b0;
      unit_take_credit <= 1'b0;
      unit_single_channel <= 1'b0;
    end else begin
      unit_valid <= select_valid && !issue_unit && (state == S_RUN);

      unit_next.layer <= select_layer;
      unit_next.group <= select_group;
      unit_next.row <= select_row;
      unit_next.last_layer <= select_last_layer;
      unit_next.pool <= select_pool;
      unit_next.relu <= layer_fields[select_layer].relu;
      unit_next.shift <= layer_fields[select_layer].shift;
      unit_next.width <= cfg_width[select_layer];
      unit_next.param_base <= cfg_param_base[select_layer] + 6'({select_group, LANE_BITS'(0)});
      unit_next.lanes <= (select_lanes_left >= 7'(LANES)) ? LANE_COUNT_BITS'(LANES) : select_lanes_left[LANE_COUNT_BITS-1:0];
      unit_next.last_group <= select_last_group;
      unit_next.wb_bank <= following_layer[0];
      unit_next.wb_addr <= cfg_ring_base[following_layer] + select_writeback_offset + 8'({select_group, LANE_BITS'(0)});
      unit_next.halo_send <= east_present && !select_last_layer;
      unit_next.halo_row <= select_pool ? select_row[6:1] : select_row[5:0];

      unit_read_offset <= select_read_offset;
      unit_pair_offset <= ring_step(select_read_offset, {2'b00, cfg_cin[select_layer]}, cfg_ring_words[select_layer]);
      unit_weight_base <= select_weight_base;
      unit_take_credit <= (select_group == '0) && !select_last_layer && east_present;
      unit_single_channel <= (cfg_cin[select_layer] == 6'd1);
      if (select_last_group) begin
        unit_group_next <= '0;
        unit_row_next <= select_row_after;
        unit_read_offset_next <= ring_step(select_read_offset,
                                           select_pool ? {1'b0, cfg_cin[select_layer], 1'b0} : {2'b00, cfg_cin[select_layer]},
                                           cfg_ring_words[select_layer]);
        unit_writeback_offset_next <= ring_step(select_writeback_offset, {2'b00, cfg_cin[following_layer]},
                                                cfg_ring_words[following_layer]);
        unit_weight_base_next <= cfg_weight_base[select_layer];
        unit_done_next <= (select_row_after >= cfg_height[select_layer]);
      end else begin
        unit_group_next <= select_group + GROUP_BITS'(1);
        unit_row_next <= select_row;
        unit_read_offset_next <= select_read_offset;
        unit_writeback_offset_next <= select_writeback_offset;
        unit_weight_base_next <= select_weight_base + cfg_nine_cin[select_layer];
        unit_done_next <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------
  // issue and per-layer progress

  assign period_end = engine_busy && (engine_cycle == engine_period_last);
  assign issue_pair = period_end && pair_pending;
  assign taps_over = !a_valid || a_last_tap;

  // Keep the choice of a single-channel unit while the array waits out its spacing. A unit
  // chosen in its place would start only after those cycles, and the single-channel unit
  // would then wait for its spacing a second time. A unit stays ready until it is issued, so
  // the kept unit issues within 7 cycles.
  assign unit_hold = unit_valid && unit_single_channel && !a_valid && (last_tap_age < 4'd7);

  // A single-channel unit ends 9 cycles after it starts, so it waits until its shadow
  // capture falls at least 16 cycles after the previous one. A longer unit captures at
  // least 18 cycles after it starts, so it may follow the last tap of a single-channel
  // unit without waiting for the rest of that unit's 16-cycle period.
  assign issue_unit = unit_valid &&
                      (!engine_busy || ((period_end || (taps_over && !unit_single_channel)) && !pair_pending)) &&
                      (!unit_single_channel || (!a_valid && last_tap_age >= 4'd7));

  always_comb begin
    credit_take = '0;
    if (issue_unit && unit_take_credit) begin
      credit_take[unit_next.layer + 2'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_done <= '1;
      egress_reserved <= '0;
      for (int l = 0; l < LAYERS; l++) begin
        next_row[l] <= '0;
        next_group[l] <= '0;
        read_offset[l] <= '0;
        writeback_offset[l] <= '0;
        weight_group_base[l] <= '0;
        rows_present[l] <= '0;
        rows_freed[l] <= '0;
      end
    end else if (pass_accept) begin
      egress_reserved <= '0;
      for (int l = 0; l < LAYERS; l++) begin
        layer_done[l] <= (2'(l) > last_layer_index);
        next_row[l] <= '0;
        next_group[l] <= '0;
        read_offset[l] <= cfg_ring_words[l] - {1'b0, cfg_cin[l], 1'b0};
        writeback_offset[l] <= '0;
        weight_group_base[l] <= cfg_weight_base[l];
        rows_present[l] <= '0;
        rows_freed[l] <= '0;
      end
    end else begin
      if (issue_unit) begin
        next_row[unit_next.layer] <= unit_row_next;
        next_group[unit_next.layer] <= unit_group_next;
        read_offset[unit_next.layer] <= unit_read_offset_next;
        writeback_offset[unit_next.layer] <= unit_writeback_offset_next;
        weight_group_base[unit_next.layer] <= unit_weight_base_next;
        layer_done[unit_next.layer] <= unit_done_next;
      end

      // egress beats reserved at issue, released as they leave
      egress_reserved <= egress_reserved + ((issue_unit && unit_next.last_layer) ? {1'b0, out_beats} : 6'd0)
                         - {5'd0, egress_pop};

      if (ingress_row_done) begin
        rows_present[0] <= rows_present[0] + 10'd1;
      end
      // rows of 16 columns from the pool, narrower rows from the write-back
      for (int l = 1; l < LAYERS; l++) begin
        rows_present[l] <= rows_present[l] + {9'd0, row_present && row_present_layer == 2'(l)} +
                           {9'd0, writeback_row_done && writeback_row_layer == 2'(l)};
      end
      if (row_free) begin
        rows_freed[row_free_layer] <= rows_freed[row_free_layer] + 10'd1;
      end
    end
  end

  assign ingress_rows_freed = rows_freed[0];

  assign pass_finished = (&layer_done) && !engine_busy && !tap_valid && (egress_reserved == 6'd0) &&
                         halo_tx_idle && writeback_idle;

  //--------------------------------------------------------------------
  // tap engine, stage A: counters

  // Free a row of a later layer above DEEP_RING_CIN channels at the read of its last but one
  // channel, 9 cycles before its last read. On a chain the freed slot returns to the layer
  // before as the east neighbour's credit, 3 cycles later than in one copy, and only the
  // earlier free lets that layer's unit follow the consumer's unit at once. The slot of the
  // last channel stays safe, because a write-back into it comes from a unit issued after the
  // last read, and the next row's halo word for it comes at least 16 words after the credit.
  logic early_free;

  assign early_free = (unit_next.layer != 2'd0) && (cfg_cin[unit_next.layer] > 6'(DEEP_RING_CIN));

  assign a_row_zero = (a_ky == 2'd0) ? a_zero[0] : (a_ky == 2'd1) ? a_zero[1] : a_zero[2];
  assign a_last_tap = a_valid && (a_channel == a_cin_last) && (a_ky == 2'd2) && (a_kx == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      last_tap_age <= 4'd15;
      engine_cycle <= '0;
      engine_period_last <= '0;
      pair_pending <= 1'b0;
      pair_offset <= '0;
      pair_weight <= '0;
      a_valid <= 1'b0;
      a_channel <= '0;
      a_ky <= '0;
      a_kx <= '0;
      a_cin_last <= '0;
      a_cin <= '0;
      a_ring_words <= '0;
      a_base_offset <= '0;
      a_row_offset <= '0;
      a_next_offset <= '0;
      a_ring_base <= '0;
      a_halo_base <= '0;
      a_weight <= '0;
      a_zero <= '0;
      a_free <= 1'b0;
      a_free_channel <= '0;
      a_unit <= '0;
    end else begin
      a_next_offset <= ring_step(a_row_offset, {2'b00, a_cin}, a_ring_words);
      if (a_last_tap) begin
        last_tap_age <= 4'd1;
      end else if (last_tap_age != 4'd15) begin
        last_tap_age <= last_tap_age + 4'd1;
      end

      if (issue_unit) begin
        // first group-row of a unit
        engine_busy <= 1'b1;
        engine_cycle <= '0;
        engine_period_last <= cfg_period_last[unit_next.layer];
        pair_pending <= unit_next.pool;
        pair_offset <= unit_pair_offset;
        pair_weight <= unit_weight_base;
        a_valid <= 1'b1;
        a_channel <= '0;
        a_ky <= '0;
        a_kx <= '0;
        a_cin_last <= 5'(cfg_cin[unit_next.layer] - 6'd1);
        a_cin <= cfg_cin[unit_next.layer];
        a_ring_words <= cfg_ring_words[unit_next.layer];
        a_base_offset <= unit_read_offset;
        a_row_offset <= unit_read_offset;
        a_ring_base <= cfg_ring_base[unit_next.layer];
        a_halo_base <= cfg_halo_base[unit_next.layer];
        a_weight <= unit_weight_base;
        a_zero <= {1'b0, unit_next.row == '0, unit_next.row < 10'd2};
        a_free <= unit_next.last_group && (unit_next.row >= 10'd2);
        a_free_channel <= early_free ? 5'(cfg_cin[unit_next.layer] - 6'd2) : 5'(cfg_cin[unit_next.layer] - 6'd1);
        a_unit <= unit_next;
      end else if (issue_pair) begin
        // odd row of a pooled pair, straight after the even row
        engine_cycle <= '0;
        pair_pending <= 1'b0;
        a_valid <= 1'b1;
        a_channel <= '0;
        a_ky <= '0;
        a_kx <= '0;
        a_base_offset <= pair_offset;
        a_row_offset <= pair_offset;
        a_weight <= pair_weight;
        a_zero <= {2'b00, a_unit.row == '0};
        a_free <= a_unit.last_group && (a_unit.row != '0);
        a_unit.row <= a_unit.row + 10'd1;
      end else begin
        if (period_end) begin
          engine_busy <= 1'b0;
        end else if (engine_busy) begin
          engine_cycle <= engine_cycle + 9'd1;
        end
        if (a_valid) begin
          a_weight <= a_weight + TAP_BITS'(1);
          if (a_kx == 2'd2) begin
            a_kx <= '0;
            if (a_ky == 2'd2) begin
              a_ky <= '0;
              a_channel <= a_channel + 5'd1;
              a_row_offset <= a_base_offset;
            end else begin
              a_ky <= a_ky + 2'd1;
              a_row_offset <= a_next_offset;
            end
          end else begin
            a_kx <= a_kx + 2'd1;
          end
          if (a_last_tap) begin
            a_valid <= 1'b0;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------
  // tap engine, stage B: tap stream and read requests from flops

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_kx <= '0;
      tap_row_zero <= 1'b0;
      tap_halo_zero <= 1'b0;
      tap_unit <= '0;
      rowbuf_read <= 1'b0;
      rowbuf_read_bank <= 1'b0;
      rowbuf_read_address <= '0;
      halo_read <= 1'b0;
      halo_read_address <= '0;
      weight_read <= 1'b0;
      weight_read_address <= '0;
      row_free <= 1'b0;
      row_free_layer <= '0;
    end else begin
      tap_valid <= a_valid;
      tap_first <= a_valid && (a_channel == '0) && (a_ky == 2'd0) && (a_kx == 2'd0);
      tap_last <= a_last_tap;
      tap_kx <= a_kx;
      tap_row_zero <= a_row_zero;
      tap_halo_zero <= !west_present;
      tap_unit <= a_unit;
      rowbuf_read <= a_valid && (a_kx == 2'd0) && !a_row_zero;
      rowbuf_read_bank <= a_unit.layer[0];
      rowbuf_read_address <= a_ring_base + a_row_offset + {3'b000, a_channel};
      halo_read <= a_valid && (a_kx == 2'd0) && !a_row_zero && west_present;
      halo_read_address <= a_halo_base + a_row_offset + {3'b000, a_channel};
      weight_read <= a_valid;
      weight_read_address <= a_weight;
      row_free <= a_valid && a_free && (a_channel == a_free_channel) && (a_ky == 2'd0) && (a_kx == 2'd0);
      row_free_layer <= a_unit.layer;
    end
  end

  //--------------------------------------------------------------------
  // checks

  // Hold the last read of an early freed row ahead of every later unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_read_pending <= 1'b0;
      early_read_address <= '0;
    end else if (row_free && (a_free_channel != a_cin_last)) begin
      early_read_pending <= 1'b1;
      early_read_address <= rowbuf_read_address + 8'd1;
    end else if (rowbuf_read && rowbuf_read_address == early_read_address) begin
      early_read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(issue_unit && early_read_pending))
        else $error("unit issued before the last read of an early freed row");
    end
  end

  // A unit that writes the next layer's ring must find its slot freed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (issue_unit && !unit_next.last_layer && unit_next.group == '0) begin
      assert ({1'b0, (unit_next.pool ? (unit_next.row >> 1) : unit_next.row)} <
              {1'b0, rows_freed[unit_next.layer + 2'd1]} + 11'(cfg_ring_rows[unit_next.layer + 2'd1]))
        else $error("output slot of layer %0d not free", unit_next.layer + 2'd1);
    end
  end

endmodule
