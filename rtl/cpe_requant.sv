// Requantization

module cpe_requant
  import cpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  param_write,
  input  logic [5:0]            param_address,
  input  logic [79:0]           param_data,
  input  logic                  next_unit_start,
  input  logic [5:0]            next_param_base,
  input  unit_t                 drain_unit,
  input  logic                  shadow_load,
  input  logic                  drain_valid,
  input  logic [3:0]            drain_column,
  input  logic [LANES*24-1:0]   drain_data,
  output logic                  result_valid,
  output logic [3:0]            result_column,
  output logic [LANES*8-1:0]    result_data,
  output unit_t                 result_unit
);

  localparam int INDEX_BITS = $clog2(LANES);

  logic [PARAM_ENTRIES*40-1:0] table_entries;
  logic [39:0] even_data;
  logic [39:0] odd_data;
  logic [5:0]  address_next;

  logic                  pending;
  logic [5:0]            pending_base;
  logic                  loading;
  logic [INDEX_BITS-1:0] load_index;
  logic [5:0]            read_address;
  logic                  next_full;
  logic                  drain_start;

  logic [39:0] next_entry [LANES];
  logic [23:0] bias_active [LANES];
  logic [15:0] scale_active [LANES];

  logic       biased_valid;
  logic [3:0] biased_column;
  logic       partial_valid;
  logic [3:0] partial_column;
  logic       product_valid;
  logic [3:0] product_column;
  logic [5:0] shift;
  logic       relu;

  logic next_clk;
  logic bias_clk;
  logic scale_clk;
  logic biased_clk;
  logic partial_clk;
  logic product_clk;
  logic result_clk;

  // split the write pair by entry parity
  assign address_next = param_address + 6'd1;
  assign even_data = param_address[0] ? param_data[79:40] : param_data[39:0];
  assign odd_data = param_address[0] ? param_data[39:0] : param_data[79:40];

  // parameter table, one clock gate per entry
  for (genvar entry = 0; entry < PARAM_ENTRIES; entry++) begin : gen_entry

    logic        entry_clk;
    logic [39:0] value;

    cpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (param_write & (param_address == 6'(entry) || address_next == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= (entry % 2 == 0) ? even_data : odd_data;
      end
    end

    assign table_entries[40*entry +: 40] = value;

  end

  // queue the next unit's parameter base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_base <= '0;
    end else if (next_unit_start) begin
      unit_queue_free: assert (!pending);
      pending <= 1'b1;
      pending_base <= next_param_base;
    end else if (pending & !loading & !next_full) begin
      pending <= 1'b0;
    end
  end

  // read one entry a cycle into the next set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
      read_address <= '0;
    end else if (pending & !loading & !next_full) begin
      loading <= 1'b1;
      load_index <= '0;
      read_address <= pending_base;
    end else if (loading) begin
      loading <= load_index != INDEX_BITS'(LANES - 1);
      load_index <= load_index + 1'b1;
      read_address <= read_address + 6'd1;
    end
  end

  cpe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_next
    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_entry[lane] <= '0;
      end else if (lane == LANES - 1) begin
        next_entry[lane] <= table_entries[40*read_address +: 40];
      end else begin
        next_entry[lane] <= next_entry[lane+1];
      end
    end
  end

  // next set full from the last read until the drain starts
  assign drain_start = drain_valid & (drain_column == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_full <= 1'b0;
    end else if (loading & (load_index == INDEX_BITS'(LANES - 1))) begin
      next_full <= 1'b1;
    end else if (drain_start) begin
      next_full <= 1'b0;
    end
  end

  // Bias switches at the capture and scale one cycle later, each as the last column of the previous unit leaves its stage.
  cpe_clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  cpe_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always @(posedge clk) begin
    if (rst_n && shadow_load) begin
      parameters_ready: assert (next_full);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_active
    always_ff @(posedge bias_clk or negedge rst_n) begin
      if (!rst_n) begin
        bias_active[lane] <= '0;
      end else begin
        bias_active[lane] <= next_entry[lane][23:0];
      end
    end

    always_ff @(posedge scale_clk or negedge rst_n) begin
      if (!rst_n) begin
        scale_active[lane] <= '0;
      end else begin
        scale_active[lane] <= next_entry[lane][39:24];
      end
    end
  end

  // gate each datapath stage to the cycles that carry a column
  cpe_clock_gate u_biased_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (biased_clk)
  );

  cpe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (biased_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  cpe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  cpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // stage valid and column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      biased_valid <= 1'b0;
      biased_column <= '0;
      partial_valid <= 1'b0;
      partial_column <= '0;
      product_valid <= 1'b0;
      product_column <= '0;
      result_valid <= 1'b0;
      result_column <= '0;
    end else begin
      biased_valid <= drain_valid;
      biased_column <= drain_column;
      partial_valid <= biased_valid;
      partial_column <= biased_column;
      product_valid <= partial_valid;
      product_column <= partial_column;
      result_valid <= product_valid;
      result_column <= product_column;
    end
  end

  // unit fields for the late stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      relu <= 1'b0;
    end else if (partial_valid & (partial_column == 4'd0)) begin
      shift <= drain_unit.shift;
      relu <= drain_unit.relu;
    end
  end

  assign result_unit = drain_unit;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    logic signed [24:0] biased;
    logic signed [29:0] biased_wide;
    logic signed [29:0] partial [4];
    logic signed [40:0] product;
    logic signed [41:0] scaled;
    logic signed [10:0] rounded;
    logic               in_range;
    logic signed [7:0]  saturated;

    // add bias
    always_ff @(posedge biased_clk or negedge rst_n) begin
      if (!rst_n) begin
        biased <= '0;
      end else begin
        biased <= $signed({drain_data[24*lane+23], drain_data[24*lane +: 24]})
                + $signed({bias_active[lane][23], bias_active[lane]});
      end
    end

    // partial products by scale nibble
    assign biased_wide = 30'(biased);

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int nibble = 0; nibble < 4; nibble++) begin
          partial[nibble] <= '0;
        end
      end else begin
        for (int nibble = 0; nibble < 4; nibble++) begin
          partial[nibble] <= biased_wide * $signed({26'd0, scale_active[lane][4*nibble +: 4]});
        end
      end
    end

    // sum partial products
    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= 41'(partial[0]) + (41'(partial[1]) <<< 4) + (41'(partial[2]) <<< 8) + (41'(partial[3]) <<< 12);
      end
    end

    // Shift twice the product, so that adding one and halving rounds half up for every shift including 0.
    assign scaled = $signed({product, 1'b0}) >>> shift;

    // round, saturate, ReLU
    assign in_range = (scaled[41:9] == {33{scaled[9]}});
    assign rounded = ($signed({scaled[9], scaled[9:0]}) + 11'sd1) >>> 1;

    always_comb begin
      if (!in_range) begin
        saturated = scaled[41] ? -8'sd128 : 8'sd127;
      end else if (rounded > 11'sd127) begin
        saturated = 8'sd127;
      end else if (rounded < -11'sd128) begin
        saturated = -8'sd128;
      end else begin
        saturated = rounded[7:0];
      end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_data[8*lane +: 8] <= '0;
      end else begin
        result_data[8*lane +: 8] <= (relu & saturated[7]) ? 8'd0 : saturated;
      end
    end

  end

endmodule
