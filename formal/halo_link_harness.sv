// Halo link harness

module halo_link_harness
  import cpe_pkg::*;
(
  input logic clk,

  // configuration, sampled during reset
  input logic [1:0] choose_last_layer,
  input logic [ROW_BITS-1:0] choose_height,
  input logic [LAYERS-1:0] choose_pool,
  input logic [LAYERS-1:0][5:0] choose_cin,
  input logic [1:0] choose_watched,

  // pass starts and end
  input logic sender_start,
  input logic receiver_start,
  input logic receiver_end,

  // sender
  input logic [LAYERS-1:0] take_request,
  input logic push_request,
  input logic [1:0] push_layer,
  input logic [15:0] push_data,

  // receiver's window
  input logic read_request,
  input logic [1:0] read_layer,
  input logic [2:0] read_distance,
  input logic [4:0] read_channel,
  input logic free_request,
  input logic [1:0] free_layer,
  input logic read_late,
  input logic error_ready,

  // group-rows drained into the transmitter's capture
  input logic drain_request,
  input logic [1:0] choose_width,
  input logic choose_unit_pool,
  input logic choose_odd_row,
  input logic [LANE_COUNT_BITS-1:0] choose_lanes,
  input logic choose_halo_send,
  input logic [1:0] choose_layer,
  input logic [5:0] choose_halo_row,
  input logic [LANES*8-1:0] choose_column,
  input logic watch_request,
  input logic [LANE_BITS-1:0] watch_lane
);

  // reset for the first cycle only
  logic rst_n = 1'b0;
  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  //--------------------------------------------------------------------
  // configuration, the same at both ends

  logic [1:0] last_layer;
  logic [ROW_BITS-1:0] height_in;
  logic [LAYERS-1:0] pool;
  logic [5:0] cin [LAYERS];
  logic [1:0] watched;

  // Every layer's rules are proved for one layer at a time, chosen freely, because the
  // layers share only the link and the macro, whose rules are proved for all layers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watched <= choose_watched;
      last_layer <= choose_last_layer;
      height_in <= choose_height;
      pool <= choose_pool;
      for (int l = 0; l < LAYERS; l++) begin
        cin[l] <= choose_cin[l];
      end
    end
  end

  logic [ROW_BITS-1:0] height [LAYERS];
  logic [2:0] depth [LAYERS];
  logic [7:0] ring_words [LAYERS];
  logic [7:0] slot_offset [LAYERS][8];
  logic [9:0] halo_base [LAYERS + 1];
  logic [LAYERS-1:0] used;

  always_comb begin
    halo_base[0] = '0;
    for (int l = 0; l < LAYERS; l++) begin
      height[l] = (l == 0) ? height_in : (pool[l - 1] ? (height[l - 1] >> 1) : height[l - 1]);
      if (pool[l]) begin
        depth[l] = 3'd6;
      end else if (l > 0 && cin[l] <= 6'd15) begin
        depth[l] = 3'd5;
      end else begin
        depth[l] = 3'd4;
      end
      slot_offset[l][0] = '0;
      for (int k = 1; k < 8; k++) begin
        slot_offset[l][k] = slot_offset[l][k - 1] + {2'b00, cin[l]};
      end
      ring_words[l] = slot_offset[l][depth[l]];
      used[l] = (2'(l) <= last_layer);
      halo_base[l + 1] = halo_base[l] + (used[l] ? {2'b00, ring_words[l]} : 10'd0);
    end
  end

  // accept only what the sequencer accepts
  always_comb begin
    assume (height_in != '0);
    assume (halo_base[LAYERS] <= 10'(RING_WORDS));
    for (int l = 0; l < LAYERS; l++) begin
      if (used[l]) begin
        assume (cin[l] >= 6'd1 && cin[l] <= 6'(MAX_CIN));
        assume (!(pool[l] && height[l][0]));
      end
    end
  end

  layer_cfg_t [LAYERS-1:0] layer_cfg;
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      layer_cfg[l].cin = cin[l];
      layer_cfg[l].height = height[l];
      layer_cfg[l].pool = pool[l];
      layer_cfg[l].ring_base = '0;
      layer_cfg[l].halo_base = halo_base[l][7:0];
      layer_cfg[l].ring_words = ring_words[l];
      layer_cfg[l].ring_rows = depth[l];
    end
  end

  //--------------------------------------------------------------------
  // receiver's pass: before, running, ended

  logic [1:0] receiver_phase;
  logic pass_start;
  logic pass_active;
  logic receiver_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiver_phase <= 2'd0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      if (receiver_phase == 2'd0 && receiver_start) begin
        receiver_phase <= 2'd1;
        pass_start <= 1'b1;
      end else if (receiver_phase == 2'd1 && !pass_start && receiver_end && receiver_done) begin
        receiver_phase <= 2'd2;
      end
    end
  end

  assign pass_active = (receiver_phase == 2'd1);

  //--------------------------------------------------------------------
  // link: sender's halo transmitter and receiver's halo receiver, abutted

  logic [LAYERS-1:0] credit_take;
  logic [LAYERS-1:0] credit_available;
  logic [2:0] first_line_credits;
  logic [LAYERS-1:0] credit_line;
  logic [15:0] link_data;
  logic [7:0] link_tag;
  logic link_valid;
  logic halo_tx_idle;

  logic push;
  logic [15:0] push_word_data;
  logic [7:0] push_tag;
  logic push_ready;

  logic column_valid;
  logic [3:0] column_index;
  logic [LANES*8-1:0] column_data;
  unit_t column_unit;

  logic row_free;
  logic halo_read;
  logic [7:0] halo_read_address;
  logic [15:0] halo_read_data;
  logic [LAYERS-1:0][ROW_BITS-1:0] halo_rows;
  logic halo_error_valid;
  logic [7:0] halo_flags;

  cpe_halo_tx u_tx (
    .clk                (clk),
    .rst_n              (rst_n),
    .ingress_halo_valid (push),
    .ingress_halo_data  (push_word_data),
    .ingress_halo_tag   (push_tag),
    .ingress_halo_ready (push_ready),
    .out_valid          (column_valid),
    .out_column         (column_index),
    .out_data           (column_data),
    .out_unit           (column_unit),
    .credit_take        (credit_take),
    .credit_available   (credit_available),
    .first_line_credits (first_line_credits),
    .east_credit        (credit_line),
    .east_halo_data     (link_data),
    .east_halo_tag      (link_tag),
    .east_halo_valid    (link_valid),
    .halo_tx_idle       (halo_tx_idle)
  );

  cpe_halo_rx u_rx (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_halo_data    (link_data),
    .west_halo_tag     (link_tag),
    .west_halo_valid   (link_valid),
    .west_credit       (credit_line),
    .pass_active       (pass_active),
    .pass_start        (pass_start),
    .west_present      (1'b1),
    .last_layer_index  (last_layer),
    .layer_cfg         (layer_cfg),
    .row_free          (row_free),
    .row_free_layer    (free_layer),
    .halo_rows         (halo_rows),
    .halo_read         (halo_read),
    .halo_read_address (halo_read_address),
    .halo_read_data    (halo_read_data),
    .halo_error_valid  (halo_error_valid),
    .halo_flags        (halo_flags),
    .halo_error_ready  (error_ready)
  );

  //--------------------------------------------------------------------
  // abstract sender: one credit for each row, then the row's words in channel order

  logic sender_running;
  logic [ROW_BITS-1:0] taken [LAYERS];
  logic [ROW_BITS-1:0] sent_row [LAYERS];
  logic [4:0] sent_channel [LAYERS];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      credit_take[l] = take_request[l] && sender_running && used[l] && (taken[l] < height[l]) &&
                       credit_available[l];
    end
  end

`ifdef LINK_CAPTURE
  // only the ingress pushes, and only words of layer 0
  always_comb begin
    assume (push_layer == 2'd0);
  end
`endif

  assign push = push_request && sender_running && used[push_layer] && push_ready &&
                ({1'b0, sent_row[push_layer]} < {1'b0, taken[push_layer]} + {10'd0, credit_take[push_layer]});
  assign push_word_data = push_data;
  assign push_tag = {push_layer, sent_row[push_layer][5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_running <= 1'b0;
      for (int l = 0; l < LAYERS; l++) begin
        taken[l] <= '0;
        sent_row[l] <= '0;
        sent_channel[l] <= '0;
      end
    end else begin
      if (sender_start) begin
        sender_running <= 1'b1;
      end
      for (int l = 0; l < LAYERS; l++) begin
        if (credit_take[l]) begin
          taken[l] <= taken[l] + 10'd1;
        end
      end
      if (push) begin
        if ({1'b0, sent_channel[push_layer]} == cin[push_layer] - 6'd1) begin
          sent_channel[push_layer] <= '0;
          sent_row[push_layer] <= sent_row[push_layer] + 10'd1;
        end else begin
          sent_channel[push_layer] <= sent_channel[push_layer] + 5'd1;
        end
      end
    end
  end

  //--------------------------------------------------------------------
  // post-pool column stream, idle except in the capture task

`ifdef LINK_CAPTURE
  logic draining;
  logic [3:0] drain_column;
  logic drain_odd_row;
  logic drain_start;
  logic [4:0] out_width;
  logic [4:0] low_column;
  logic [4:0] high_column;

  // Drains of 16 columns start at any time, but never before the last column of the one before.
  assign drain_start = drain_request && (!draining || drain_column == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_column <= '0;
      drain_odd_row <= 1'b0;
      column_unit <= '0;
    end else if (drain_start) begin
      draining <= 1'b1;
      drain_column <= '0;
      drain_odd_row <= choose_odd_row;
      column_unit <= '0;
      column_unit.width <= 5'd16 >> choose_width;
      column_unit.pool <= choose_unit_pool;
      column_unit.lanes <= choose_lanes;
      column_unit.halo_send <= choose_halo_send;
      column_unit.layer <= choose_layer;
      column_unit.halo_row <= choose_halo_row;
    end else if (draining) begin
      draining <= (drain_column != 4'd15);
      drain_column <= drain_column + 4'd1;
    end
  end

  // widths 16, 8 and 4, any lanes, and only the layers that send halo words
  always_comb begin
    if (drain_start) begin
      assume (choose_width <= 2'd2);
      assume (choose_lanes >= LANE_COUNT_BITS'(1) && choose_lanes <= LANE_COUNT_BITS'(LANES));
      assume (choose_layer <= 2'd2);
    end
  end

  // unpooled rows give every column, pooled pairs one column in two of their odd row
  assign column_valid = draining && {1'b0, drain_column} < column_unit.width &&
                        (!column_unit.pool || (drain_odd_row && drain_column[0]));
  assign column_index = column_unit.pool ? {1'b0, drain_column[3:1]} : drain_column;
  assign column_data = choose_column;
  assign out_width = column_unit.pool ? (column_unit.width >> 1) : column_unit.width;
  assign low_column = out_width - 5'd2;
  assign high_column = out_width - 5'd1;
`else
  assign column_valid = 1'b0;
  assign column_index = '0;
  assign column_data = '0;
  assign column_unit = '0;
`endif

  //--------------------------------------------------------------------
  // abstract window: reads rows present and not freed, frees row r after it holds row r + 2

  // A layer after the first with more than DEEP_RING_CIN channels frees a row at the read of
  // its last but one channel, and reads the last channel up to LATE_READ_CYCLES later.
`ifndef LATE_MIN_CIN
  `define LATE_MIN_CIN DEEP_RING_CIN
`endif
`ifndef LATE_CYCLES
  `define LATE_CYCLES 9
`endif
  localparam int LATE_READ_CYCLES = `LATE_CYCLES;

  logic [ROW_BITS-1:0] freed [LAYERS];
  logic [2:0] free_slot [LAYERS];
  logic [ROW_BITS-1:0] rows_received [LAYERS];
  logic [LAYERS-1:0] late_layer;
  logic [3:0] late_age [LAYERS];
  logic [2:0] late_slot [LAYERS];
  logic [3:0] read_slot_sum;
  logic [2:0] read_slot;
  logic early_read;
  logic late_read;

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      rows_received[l] = u_rx.rows_complete[l];
      late_layer[l] = (l != 0) && (cin[l] > 6'(`LATE_MIN_CIN));
      late_slot[l] = (free_slot[l] == 3'd0) ? depth[l] - 3'd1 : free_slot[l] - 3'd1;
    end
  end

  assign row_free = free_request && pass_active && used[free_layer] && (late_age[free_layer] == '0) &&
                    ({1'b0, freed[free_layer]} + 11'd2 < {1'b0, height[free_layer]}) &&
                    ({1'b0, freed[free_layer]} + 11'd3 <= {1'b0, rows_received[free_layer]}) &&
                    ({1'b0, freed[free_layer]} + 11'd3 <= {1'b0, taken[free_layer]});

  // reads of rows not freed, and the late read of the last channel of the row just freed
  assign early_read = !read_late && (read_distance < depth[read_layer]) &&
                      (free_slot[read_layer] < depth[read_layer]) &&
                      ({1'b0, freed[read_layer]} + {8'd0, read_distance} < {1'b0, rows_received[read_layer]}) &&
                      ({1'b0, read_channel} < cin[read_layer]);
  assign late_read = read_late && (late_age[read_layer] != '0) && late_layer[read_layer] &&
                     (freed[read_layer] != '0) && (free_slot[read_layer] < depth[read_layer]);
  assign halo_read = read_request && pass_active && used[read_layer] && (early_read || late_read);
  assign read_slot_sum = {1'b0, free_slot[read_layer]} + {1'b0, read_distance};
  assign read_slot = late_read ? late_slot[read_layer] :
                     (read_slot_sum >= {1'b0, depth[read_layer]}) ? 3'(read_slot_sum - {1'b0, depth[read_layer]}) :
                                                                   read_slot_sum[2:0];
  assign halo_read_address = 8'(halo_base[read_layer] + {2'b00, slot_offset[read_layer][read_slot]} +
                                (late_read ? {2'b00, cin[read_layer] - 6'd1} : {5'd0, read_channel}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LAYERS; l++) begin
        freed[l] <= '0;
        free_slot[l] <= '0;
      end
    end else if (row_free) begin
      freed[free_layer] <= freed[free_layer] + 10'd1;
      free_slot[free_layer] <= (free_slot[free_layer] == depth[free_layer] - 3'd1) ? 3'd0 : free_slot[free_layer] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (!rst_n) begin
        late_age[l] <= '0;
      end else if (row_free && free_layer == 2'(l) && late_layer[l]) begin
        late_age[l] <= 4'd1;
      end else if (late_age[l] != '0) begin
        late_age[l] <= (late_age[l] == 4'(LATE_READ_CYCLES)) ? '0 : late_age[l] + 4'd1;
      end
    end
  end

  //--------------------------------------------------------------------
  // slot of the row that the receiver is filling

  logic [2:0] receive_slot [LAYERS];
  logic row_received;

  assign row_received = u_rx.accept && u_rx.row_end;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      for (int l = 0; l < LAYERS; l++) begin
        receive_slot[l] <= '0;
      end
    end else if (row_received) begin
      receive_slot[u_rx.in_layer] <= (receive_slot[u_rx.in_layer] == depth[u_rx.in_layer] - 3'd1) ? 3'd0 :
                                     receive_slot[u_rx.in_layer] + 3'd1;
    end
  end

  // writes and reads that reach the macro pins in the next cycle
  logic write_expected;
  logic [1:0] write_expected_layer;
  logic [7:0] write_expected_address;
  logic [15:0] write_expected_data;
  logic read_expected;
  logic [7:0] read_expected_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_expected <= 1'b0;
      write_expected_layer <= '0;
      write_expected_address <= '0;
      write_expected_data <= '0;
      read_expected <= 1'b0;
      read_expected_address <= '0;
    end else begin
      write_expected <= u_rx.accept;
      write_expected_layer <= u_rx.in_layer;
      write_expected_address <= 8'(halo_base[u_rx.in_layer] + {2'b00, slot_offset[u_rx.in_layer][receive_slot[u_rx.in_layer]]} +
                                   {5'd0, u_rx.channel[u_rx.in_layer]});
      write_expected_data <= u_rx.in_data;
      read_expected <= halo_read;
      read_expected_address <= halo_read_address;
    end
  end

  //--------------------------------------------------------------------
  // words of each layer between the sender's push and the receiver's count

  logic [1:0] words_on_the_way [LAYERS];
  logic [14:0] receiver_position [LAYERS];
  logic [14:0] sender_position [LAYERS];
  logic [14:0] position_ahead [LAYERS][4];

  function automatic logic [14:0] next_word(input logic [14:0] position, input logic [5:0] channels);
    if ({1'b0, position[4:0]} == channels - 6'd1) begin
      return {position[14:5] + 10'd1, 5'd0};
    end
    return {position[14:5], position[4:0] + 5'd1};
  endfunction

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      words_on_the_way[l] = {1'b0, u_tx.queue_valid && u_tx.queue_word[23:22] == 2'(l)} +
                            {1'b0, link_valid && link_tag[7:6] == 2'(l)} +
                            {1'b0, u_rx.in_valid && u_rx.in_tag[7:6] == 2'(l)};
      receiver_position[l] = {u_rx.rows_complete[l], u_rx.channel[l]};
      sender_position[l] = {sent_row[l], sent_channel[l]};
      position_ahead[l][0] = receiver_position[l];
      for (int n = 1; n < 4; n++) begin
        position_ahead[l][n] = next_word(position_ahead[l][n - 1], cin[l]);
      end
    end
  end

  //--------------------------------------------------------------------
  // properties

  // slot of the row that lies distance rows past the row in slot first
  function automatic logic [3:0] slot_after(input logic [2:0] first, input logic [3:0] distance, input logic [2:0] ring);
    logic [3:0] sum;
    sum = {1'b0, first} + distance;
    return (sum >= {1'b0, ring}) ? sum - {1'b0, ring} : sum;
  endfunction

  logic receiver_live;
  assign receiver_live = (receiver_phase != 2'd0) && !pass_start;
  logic [11:0] final_freed [LAYERS];
  always_comb begin
    receiver_done = 1'b1;
    for (int l = 0; l < LAYERS; l++) begin
      final_freed[l] = (height[l] > 10'd2) ? {2'b00, height[l]} - 12'd2 : 12'd0;
      if (used[l] && (u_rx.rows_complete[l] != height[l] || {2'b00, freed[l]} != final_freed[l])) begin
        receiver_done = 1'b0;
      end
    end
  end

  logic [11:0] granted [LAYERS];
  logic [11:0] pulsed [LAYERS];
  logic [11:0] held [LAYERS];
  logic [11:0] grant_limit [LAYERS];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      granted[l] = {2'b00, u_rx.credits_granted[l]};
      pulsed[l] = {2'b00, u_rx.credits_sent[l]};
      held[l] = {9'd0, u_tx.credit_count[l]} + {11'd0, u_tx.credit_in[l]} + {11'd0, credit_line[l]} +
                (granted[l] - pulsed[l]) + ({2'b00, taken[l]} - {2'b00, freed[l]});
      grant_limit[l] = ({2'b00, freed[l]} + {9'd0, depth[l]} < {2'b00, height[l]}) ?
                       {2'b00, freed[l]} + {9'd0, depth[l]} : {2'b00, height[l]};
    end
  end

  // The proof is split in five tasks: structure, credits, words, window, addresses. Each task
  // takes the rules of the tasks before it, proved there, as given.
`ifdef LINK_STRUCTURE
  `define STRUCTURE_RULE assert
`elsif LINK_CREDITS
  `define STRUCTURE_RULE assume
  `define CREDIT_RULE assert
`elsif LINK_WORDS
  `define STRUCTURE_RULE assume
  `define CREDIT_RULE assume
  `define WORD_RULE assert
`elsif LINK_WINDOW
  `define STRUCTURE_RULE assume
  `define CREDIT_RULE assume
  `define WORD_RULE assume
  `define WINDOW_RULE assert
`elsif RING_ADDRESSES
  `define STRUCTURE_RULE assume
  `define CREDIT_RULE assume
  `define WORD_RULE assume
  `define WINDOW_RULE assume
`endif

`ifdef STRUCTURE_RULE
  // structure of the harness and of each end
  always_comb begin
    if (rst_n) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (2'(l) == watched) begin

          // sender
          `STRUCTURE_RULE (taken[l] <= height[l]);
          `STRUCTURE_RULE (sent_row[l] <= taken[l]);
          `STRUCTURE_RULE (sent_row[l] != taken[l] || sent_channel[l] == '0);
          if (used[l]) begin
            `STRUCTURE_RULE ({1'b0, sent_channel[l]} < cin[l]);
          end else begin
            `STRUCTURE_RULE (taken[l] == '0 && sent_row[l] == '0 && sent_channel[l] == '0);
          end
          if (!sender_running) begin
            `STRUCTURE_RULE (taken[l] == '0 && sent_row[l] == '0 && sent_channel[l] == '0);
          end

          // receiver's channel count and ring offset
          if (used[l]) begin
            `STRUCTURE_RULE ({1'b0, u_rx.channel[l]} < cin[l]);
            `STRUCTURE_RULE (receive_slot[l] < depth[l]);
            `STRUCTURE_RULE (u_rx.row_offset[l] == slot_offset[l][receive_slot[l]]);
          end

          // window
          `STRUCTURE_RULE (free_slot[l] < depth[l]);
          `STRUCTURE_RULE (freed[l] == '0 || {1'b0, freed[l]} + 11'd2 <= {1'b0, taken[l]});
          if (!pass_active) begin
            `STRUCTURE_RULE (freed[l] == '0 || receiver_phase == 2'd2);
          end
          if (!receiver_live || !used[l]) begin
            `STRUCTURE_RULE (freed[l] == '0 && free_slot[l] == '0);
          end
        end
      end

      // receiver's pass
      `STRUCTURE_RULE (receiver_phase != 2'd3);
      `STRUCTURE_RULE (!pass_start || receiver_phase == 2'd1);

      // transmitter holds at most one word
      `STRUCTURE_RULE (u_tx.words_left == '0 && !u_tx.slot_full);
      if (!sender_running) begin
        `STRUCTURE_RULE (!u_tx.queue_valid && !link_valid && !u_rx.in_valid);
      end
    end
  end
`endif

`ifdef CREDIT_RULE
  // credit conservation
  always_comb begin
    if (rst_n) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (2'(l) == watched) begin
          `CREDIT_RULE (held[l] <= {9'd0, depth[l]});
          `CREDIT_RULE (u_tx.credit_count[l] <= 3'd6);
          `CREDIT_RULE (!(u_tx.credit_in[l] && u_tx.credit_count[l] == 3'd6 && !credit_take[l]));
          if (taken[l] == height[l] && receiver_live) begin
            `CREDIT_RULE (u_tx.credit_count[l] == 3'd0 && !u_tx.credit_in[l] && !credit_line[l] && granted[l] == pulsed[l]);
          end

          // helpers: credit pulses and grants
          `CREDIT_RULE (pulsed[l] == {9'd0, u_tx.credit_count[l]} + {2'b00, taken[l]} + {11'd0, u_tx.credit_in[l]} +
                                     {11'd0, credit_line[l]});
          if (!receiver_live) begin
            `CREDIT_RULE (granted[l] == '0 && pulsed[l] == '0 && !credit_line[l]);
          end else if (used[l]) begin
            `CREDIT_RULE (granted[l] == grant_limit[l]);
            `CREDIT_RULE (pulsed[l] <= granted[l]);
          end else begin
            `CREDIT_RULE (granted[l] == '0 && pulsed[l] == '0);
          end
        end
      end
    end
  end
`endif

`ifdef WORD_RULE
  // words on the way
  always_comb begin
    if (rst_n) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (2'(l) == watched) begin
          `WORD_RULE (sender_position[l] == position_ahead[l][words_on_the_way[l]]);
          `WORD_RULE (u_rx.rows_complete[l] <= sent_row[l]);
          if (!used[l]) begin
            `WORD_RULE (u_rx.rows_complete[l] == '0 && u_rx.channel[l] == '0 && u_rx.row_offset[l] == '0);
          end
          if (receiver_phase == 2'd2 && used[l]) begin
            `WORD_RULE (u_rx.rows_complete[l] == height[l] && {2'b00, freed[l]} == final_freed[l]);
          end
        end
      end
      if (u_rx.in_layer == watched) begin
        `WORD_RULE (u_rx.link_open == u_rx.accept);
      end
    end
  end
`endif

  // row that takes the slot of the row freed last
  logic [10:0] late_row [LAYERS];
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      late_row[l] = {1'b0, freed[l]} + {8'd0, depth[l]} - 11'd1;
    end
  end

`ifdef WINDOW_RULE
  // ring pointers
  always_comb begin
    if (rst_n) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (2'(l) == watched) begin
          `WINDOW_RULE (freed[l] <= u_rx.rows_complete[l]);
          `WINDOW_RULE (freed[l] == '0 || {1'b0, freed[l]} + 11'd2 <= {1'b0, u_rx.rows_complete[l]});
          `WINDOW_RULE ({3'b000, u_rx.rows_complete[l]} <= {3'b000, freed[l]} + {10'd0, depth[l]});
          `WINDOW_RULE ({1'b0, receive_slot[l]} == slot_after(free_slot[l], 4'(u_rx.rows_complete[l] - freed[l]), depth[l]));
          if (!receiver_live || !used[l]) begin
            `WINDOW_RULE (receive_slot[l] == '0);
          end
        end
      end

      // late read of the row freed last: the row that takes its slot has sent no more than
      // one word a cycle since the free, so its last channel cannot have arrived
`ifndef LATE_PROPERTY_ONLY
      for (int l = 0; l < LAYERS; l++) begin
        if (2'(l) == watched) begin
          `WINDOW_RULE (late_age[l] <= 4'(LATE_READ_CYCLES));
          if (late_age[l] != '0) begin
            `WINDOW_RULE (used[l] && late_layer[l] && freed[l] != '0 && receiver_live);
            `WINDOW_RULE ({1'b0, sent_row[l]} < late_row[l] ||
                          ({1'b0, sent_row[l]} == late_row[l] && {1'b0, sent_channel[l]} < {1'b0, late_age[l]}));
          end
        end
      end
`endif
      if (u_rx.accept && u_rx.in_layer == watched && late_age[watched] != '0) begin
        `WINDOW_RULE (!({1'b0, u_rx.rows_complete[watched]} == late_row[watched] &&
                        {1'b0, u_rx.channel[watched]} == cin[watched] - 6'd1));
      end

      // a word is written only into a slot granted and freed
      if (u_rx.accept && u_rx.in_layer == watched) begin
        `WINDOW_RULE ({1'b0, u_rx.rows_complete[u_rx.in_layer]} <
                      {1'b0, freed[u_rx.in_layer]} + {8'd0, depth[u_rx.in_layer]});
        `WINDOW_RULE (u_rx.rows_complete[u_rx.in_layer] < u_rx.credits_granted[u_rx.in_layer]);
        `WINDOW_RULE (u_rx.rows_complete[u_rx.in_layer] < taken[u_rx.in_layer]);
      end
    end
  end
`endif

`ifdef RING_ADDRESSES
  // ring pointers at the macro pins
  always_comb begin
    if (rst_n) begin
      assert (u_rx.u_store.u_macro.A_MEN == write_expected && u_rx.u_store.u_macro.A_WEN == write_expected);
      if (write_expected && write_expected_layer == watched) begin
        assert (u_rx.u_store.u_macro.A_ADDR == write_expected_address);
        assert (u_rx.u_store.u_macro.A_DIN == write_expected_data);
      end
      assert (u_rx.u_store.u_macro.B_MEN == read_expected && u_rx.u_store.u_macro.B_REN == read_expected);
      if (read_expected) begin
        assert (u_rx.u_store.u_macro.B_ADDR == read_expected_address);
      end
      assert (!(write_expected_layer == watched &&
                u_rx.u_store.u_macro.A_MEN && u_rx.u_store.u_macro.A_WEN &&
                u_rx.u_store.u_macro.B_MEN && u_rx.u_store.u_macro.B_REN &&
                u_rx.u_store.u_macro.A_ADDR == u_rx.u_store.u_macro.B_ADDR));
    end
  end
`endif

`ifdef LINK_CAPTURE
  // One word of one group-row, chosen freely, is followed from its two columns to the east port.
  // Capture words leave in capture order, so it must be the next capture word to leave once the
  // words captured before it have left.
  logic capture_low;
  logic capture_high;
  logic port_capture;
  logic port_ingress;
  logic queue_capture;
  logic queue_ingress;
  logic [5:0] pending;
  logic [1:0] ingress_on_the_way;
  logic [2:0] watch_state;
  logic [LANE_BITS-1:0] watched_lane;
  logic [7:0] expected_low;
  logic [7:0] expected_high;
  logic [7:0] expected_tag;
  logic [5:0] ahead;
  logic watched_narrow;
  logic watched_behind;
  logic previous_wide;
  logic slot_latest;
  logic words_latest;

  localparam logic [2:0] WATCH_FREE = 3'd0;
  localparam logic [2:0] WATCH_CHOSEN = 3'd1;
  localparam logic [2:0] WATCH_LOW = 3'd2;
  localparam logic [2:0] WATCH_QUEUED = 3'd3;
  localparam logic [2:0] WATCH_SENT = 3'd4;

  assign capture_low = column_valid && column_unit.halo_send && {1'b0, column_index} == low_column;
  assign capture_high = column_valid && column_unit.halo_send && {1'b0, column_index} == high_column;
  assign port_capture = link_valid && link_tag[7:6] != 2'd0;
  assign port_ingress = link_valid && link_tag[7:6] == 2'd0;
  assign queue_capture = u_tx.queue_valid && u_tx.queue_word[23:22] != 2'd0;
  assign queue_ingress = u_tx.queue_valid && u_tx.queue_word[23:22] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ingress_on_the_way <= '0;
      watch_state <= WATCH_FREE;
      watched_lane <= '0;
      expected_low <= '0;
      expected_high <= '0;
      expected_tag <= '0;
      ahead <= '0;
      watched_narrow <= 1'b0;
      watched_behind <= 1'b0;
      previous_wide <= 1'b0;
      slot_latest <= 1'b0;
      words_latest <= 1'b0;
    end else begin
      pending <= pending + (capture_high ? 6'(column_unit.lanes) : 6'd0) - (port_capture ? 6'd1 : 6'd0);
      ingress_on_the_way <= ingress_on_the_way + (push ? 2'd1 : 2'd0) - (port_ingress ? 2'd1 : 2'd0);

      // whether the slot and the queue hold the group-row that drains now
      if (drain_start) begin
        slot_latest <= 1'b0;
        words_latest <= 1'b0;
      end else begin
        if (capture_high) begin
          slot_latest <= 1'b1;
        end
`ifndef CAPTURE_PORTS_ONLY
        if (u_tx.slot_move && slot_latest) begin
          words_latest <= 1'b1;
        end
`endif
      end

      // remember a full-width halo row whose drain ends right before the next one starts
      if (drain_start) begin
        previous_wide <= choose_halo_send && choose_width == 2'd0 && !choose_unit_pool && choose_lanes == LANE_COUNT_BITS'(LANES);
      end

      case (watch_state)
        WATCH_FREE: begin
          if (drain_start && watch_request && choose_halo_send && (!choose_unit_pool || choose_odd_row) &&
              LANE_COUNT_BITS'(watch_lane) < choose_lanes) begin
            watch_state <= WATCH_CHOSEN;
            watched_lane <= watch_lane;
            expected_tag <= {choose_layer + 2'd1, choose_halo_row};
            watched_narrow <= choose_width != 2'd0;
            watched_behind <= draining && drain_column == 4'd15 && previous_wide;
          end
        end
        WATCH_CHOSEN: begin
          if (capture_low) begin
            watch_state <= WATCH_LOW;
            expected_low <= column_data[8*watched_lane +: 8];
          end
        end
        WATCH_LOW: begin
          if (capture_high) begin
            watch_state <= WATCH_QUEUED;
            expected_high <= column_data[8*watched_lane +: 8];
            ahead <= pending - (port_capture ? 6'd1 : 6'd0) + 6'(watched_lane);
          end
        end
        WATCH_QUEUED: begin
          if (port_capture) begin
            if (ahead == '0) begin
              watch_state <= WATCH_SENT;
            end else begin
              ahead <= ahead - 6'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

`ifndef CAPTURE_PORTS_ONLY
  // place of the watched word in the word queue and in the slot
  logic [5:0] words_index;
  logic [5:0] slot_index;
  assign words_index = ahead - 6'(port_capture) - 6'(queue_capture);
  assign slot_index = words_index - 6'(u_tx.words_left);
`endif

  always_comb begin
    if (rst_n) begin
      // the watched word leaves with its own columns and tag, and no capture word comes from nowhere
      if (watch_state == WATCH_QUEUED && port_capture && ahead == '0) begin
        assert (link_data == {expected_high, expected_low});
        assert (link_tag == expected_tag);
      end
      assert (!port_capture || pending != '0);

      // the drain model's own bounds
      if (draining) begin
        assert (column_unit.width == 5'd16 || column_unit.width == 5'd8 || column_unit.width == 5'd4);
        assert (column_unit.lanes >= LANE_COUNT_BITS'(1) && column_unit.lanes <= LANE_COUNT_BITS'(LANES));
        assert (column_unit.layer <= 2'd2);
      end

      // no ingress word is lost to a capture
      assert (ingress_on_the_way == 2'({1'b0, queue_ingress} + {1'b0, port_ingress}));

`ifndef CAPTURE_PORTS_ONLY
      // helpers: every capture word is in the slot, the queue, the transmit stage or the port register
      assert (pending == 6'(u_tx.slot_full ? u_tx.slot_lanes : '0) + 6'(u_tx.words_left) + 6'(queue_capture) +
                         6'(port_capture));
      assert (u_tx.words_left <= LANE_COUNT_BITS'(LANES));
      assert (!u_tx.slot_full || (u_tx.slot_lanes >= LANE_COUNT_BITS'(1) && u_tx.slot_lanes <= LANE_COUNT_BITS'(LANES)));
      assert (!u_tx.slot_full || u_tx.slot_tag[7:6] != 2'd0);
      assert (u_tx.words_left == '0 || u_tx.words_tag[7:6] != 2'd0);

      // helpers: a slot of the group-row before moves in the first cycle of the next drain, the words
      // before the current group-row's are queued by its column 8, and the current group-row's slot
      // fills only after its column W - 1
      if (u_tx.slot_full && !slot_latest) begin
        assert (draining && drain_column == 4'd0 && u_tx.words_left <= LANE_COUNT_BITS'(1));
      end
      if (slot_latest && draining) begin
        assert ({1'b0, drain_column} > column_unit.width - 5'd1);
      end
      assert (!words_latest || slot_latest);
      if (u_tx.words_left != '0 && !words_latest) begin
        assert (draining && 5'(drain_column) + 5'(u_tx.words_left) <= 5'd9);
      end
      assert (!(words_latest && u_tx.slot_full));

      // helpers: where the watched word is
      if (watch_state == WATCH_CHOSEN || watch_state == WATCH_LOW) begin
        assert (draining && column_unit.halo_send && expected_tag == {column_unit.layer + 2'd1, column_unit.halo_row});
        assert (LANE_COUNT_BITS'(watched_lane) < column_unit.lanes);
        assert (!column_unit.pool || drain_odd_row);
      end
      if (watch_state == WATCH_CHOSEN) begin
        assert (column_unit.pool ? {1'b0, drain_column} <= 5'(2 * low_column + 1) : {1'b0, drain_column} <= low_column);
      end
      if (watch_state == WATCH_LOW) begin
        assert (column_unit.pool ? {1'b0, drain_column} > 5'(2 * low_column + 1) && {1'b0, drain_column} <= 5'(2 * high_column + 1) :
                                   {1'b0, drain_column} == high_column);
        assert (u_tx.slot_low[8*watched_lane +: 8] == expected_low);
      end
      if (watch_state == WATCH_QUEUED) begin
        assert (ahead < pending);
        if (ahead < 6'(port_capture)) begin
          assert (link_data == {expected_high, expected_low} && link_tag == expected_tag);
        end else if (ahead < 6'(port_capture) + 6'(queue_capture)) begin
          assert (u_tx.queue_word == {expected_tag, expected_high, expected_low});
        end else if (words_index < 6'(u_tx.words_left)) begin
          assert (u_tx.words_tag == expected_tag);
          assert (u_tx.words_low[8*words_index +: 8] == expected_low);
          assert (u_tx.words_high[8*words_index +: 8] == expected_high);
        end else begin
          assert (u_tx.slot_full && u_tx.slot_tag == expected_tag);
          assert (u_tx.slot_low[8*slot_index +: 8] == expected_low);
          assert (u_tx.slot_high[8*slot_index +: 8] == expected_high);
        end
      end

      // a narrow group-row drained right behind a full-width one of all lanes takes its column W' - 2
      // while the words of that one still queue
      cover (watch_state == WATCH_CHOSEN && watched_narrow && watched_behind && capture_low && u_tx.words_left != '0);
`endif
    end
  end
`endif

`ifdef LINK_COVER
  // the second review's case 1 through the whole link, and a two-layer pass started at the sender first
  logic line_full_before_start;
  logic sender_first;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_full_before_start <= 1'b0;
      sender_first <= 1'b0;
    end else begin
      if (!sender_running && u_tx.credit_count[0] == 3'd6) begin
        line_full_before_start <= 1'b1;
      end
      if (!sender_running && sender_start && receiver_phase == 2'd0) begin
        sender_first <= 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      cover (line_full_before_start && receiver_phase == 2'd2);
      cover (sender_first && last_layer == 2'd1 && receiver_phase == 2'd2);
    end
  end
`endif

endmodule
