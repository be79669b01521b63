// Egress buffer and stream

module cpe_egress
  import cpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  out_valid,
  input  logic [LANES*8-1:0]    out_data,
  input  logic                  out_last_layer,
  input  logic [LANE_COUNT_BITS-1:0] out_lanes,
  input  logic                  out_end,
  input  logic                  status_valid,
  input  logic [63:0]           status_data,
  output logic                  status_taken,
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tuser,
  output logic                  egress_pop
);

  localparam int POINTER_BITS = $clog2(EGRESS_DEPTH);

  logic                    push;
  logic [63:0]             push_data;
  logic                    load;
  logic                    send_status;
  logic                    pop;
  logic                    row_started;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [64:0]             beat [EGRESS_DEPTH];
  logic [64:0]             head;

  // last-layer columns, unused lanes zero
  assign push = out_valid & out_last_layer;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    if (lane < LANES) begin : gen_used
      assign push_data[8*lane +: 8] = (LANE_COUNT_BITS'(lane) < out_lanes) ? out_data[8*lane +: 8] : 8'd0;
    end else begin : gen_unused
      assign push_data[8*lane +: 8] = 8'd0;
    end
  end

  // Clock each entry only on its own push, in place of a hold multiplexer per flop.
  for (genvar entry = 0; entry < EGRESS_DEPTH; entry++) begin : gen_entry

    logic entry_clk;
    logic [64:0] value;

    cpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {out_end, push_data};
      end
    end

    assign beat[entry] = value;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      buffer_overflow: assert (pop || count < (POINTER_BITS+1)'(EGRESS_DEPTH));
      write_pointer <= (write_pointer == POINTER_BITS'(EGRESS_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  // read the oldest entry
  always_comb begin
    head = '0;
    for (int entry = 0; entry < EGRESS_DEPTH; entry++) begin
      head = head | (beat[entry] & {65{read_pointer == POINTER_BITS'(entry)}});
    end
  end

  // The port register takes m_axis_tready directly, because a registered ready would repeat or drop a beat.
  assign load = !m_axis_tvalid | m_axis_tready;

  // A status beat goes ahead of the buffer between group-rows and takes no entry.
  assign send_status = load & status_valid & !row_started & !status_taken;
  assign pop = load & (count != '0) & !send_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_BITS'(EGRESS_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push & !pop) begin
      count <= count + 1'b1;
    end else if (pop & !push) begin
      count <= count - 1'b1;
    end
  end

  // group-row boundary after the last data beat with tlast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_started <= 1'b0;
    end else if (pop) begin
      row_started <= !head[64];
    end
  end

  // Report the status beat one cycle after it is taken, which keeps m_axis_tready out of the sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_taken <= 1'b0;
    end else begin
      status_taken <= send_status;
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (send_status) begin
      m_axis_tdata <= status_data;
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= 1'b1;
      m_axis_tuser <= 1'b1;
    end else if (pop) begin
      m_axis_tdata <= head[63:0];
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= head[64];
      m_axis_tuser <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // count data beats that leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_pop <= 1'b0;
    end else begin
      egress_pop <= m_axis_tvalid & m_axis_tready & !m_axis_tuser;
    end
  end

endmodule
