// Four-state reset bench

`timescale 1ns/1ps

// module under test
`ifndef CPE_STRIPE_TOP
`define CPE_STRIPE_TOP cpe_stripe
`endif

module reset_x_tb;

  localparam int AFTER_CYCLES = 32;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  wire [7:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [3:0] west_credit;
  wire [15:0] east_halo_data;
  wire [7:0] east_halo_tag;
  wire east_halo_valid;

  `CPE_STRIPE_TOP dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .s_axis_tdata ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready (1'b1),
    .west_halo_data ('0),
    .west_halo_tag ('0),
    .west_halo_valid (1'b0),
    .west_credit (west_credit),
    .east_halo_data (east_halo_data),
    .east_halo_tag (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit ('0),
    .scan_in ('0),
    .scan_out (scan_out),
    .scan_en (1'b0),
    .scan_mode (1'b0)
  );

  // control outputs and the rest but scan_out
  wire [8:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, east_halo_valid, west_credit};
  wire [87:0] data = {m_axis_tdata, east_halo_data, east_halo_tag};
  localparam string CONTROL_NAMES = "s_axis_tready m_axis_tvalid m_axis_tuser m_axis_tlast east_halo_valid west_credit[3:0]";

  real period_ns = 6.45;
  int reset_cycles = 2;
  int errors = 0;
  int data_unknown = 0;

  task automatic cycle();
    #(period_ns / 2) core_clk = 1'b1;
    #(period_ns / 2) core_clk = 1'b0;
  endtask

  // every output but scan_out reads 0 while the reset is asserted
  task automatic expect_cleared(string when);
    if (control !== '0 || data !== '0) begin
      errors++;
      $display("ERROR %s: control %b (%s), data %h", when, control, CONTROL_NAMES, data);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // run from the unknown start
    repeat (2) cycle();
    $display("reset_x: control outputs before reset %b", control);

    // assert the reset between edges for the minimum length
    #(period_ns / 4) rst_n = 1'b0;
    #1 expect_cleared("at the assertion of rst_n");
    for (int index = 0; index < reset_cycles; index++) begin
      #(period_ns * 3 / 4 - 1) expect_cleared($sformatf("reset cycle %0d", index));
      #(period_ns / 4 + 1);
      cycle();
    end
    $display("reset_x: rst_n low for %0d cycles", reset_cycles);
    rst_n = 1'b1;

    // no control output is unknown after the release
    for (int index = 0; index < AFTER_CYCLES; index++) begin
      cycle();
      if ($isunknown(control)) begin
        errors++;
        $display("ERROR cycle %0d after release: control %b (%s)", index, control, CONTROL_NAMES);
      end
      if ($isunknown(data)) data_unknown++;
    end
    $display("reset_x: control outputs after %0d cycles %b, data %h", AFTER_CYCLES, control, data);
    if (data_unknown) $display("reset_x: data outputs unknown in %0d of %0d cycles after the release", data_unknown, AFTER_CYCLES);

    if (errors) begin
      $display("FAIL reset_x: %0d samples with a control output unknown or not cleared", errors);
      $fatal(1, "reset_x: failed");
    end
    $display("PASS reset_x: every output but scan_out cleared in reset, and no control output unknown for %0d cycles after it", AFTER_CYCLES);
    $finish;
  end

endmodule
