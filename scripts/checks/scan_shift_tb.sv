// Scan shift bench

`timescale 1ns/1ps

// module under test
`ifndef CPE_STRIPE_TOP
`define CPE_STRIPE_TOP cpe_stripe
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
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
    .m_axis_tready (1'b0),
    .west_halo_data ('0),
    .west_halo_tag ('0),
    .west_halo_valid (1'b0),
    .west_credit (west_credit),
    .east_halo_data (east_halo_data),
    .east_halo_tag (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit ('0),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .scan_en (scan_en),
    .scan_mode (scan_mode)
  );

  real period_ns = 40.0;
  int seed = 1;
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;
  int failed;
  int value;

  initial begin
    // read the chains that the netlist trace found
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $fatal(1, "scan_shift: chain lengths missing");
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + CHECKED_BITS;
    $display("scan_shift: %0d chains, longest %0d, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles, period_ns);

    // draw one pattern a chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) pattern[chain].push_back(1'($urandom));
    end

    // shift: drive at the falling edge, compare just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (errors[chain] < 4) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(period_ns / 2) core_clk = 1'b1;
      #(period_ns / 2) core_clk = 1'b0;
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    // verdict by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || checked[chain] < CHECKED_BITS) begin
        failed++;
        $display("FAIL chain %0d of %0d flip-flops: %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
      end else begin
        $display("PASS chain %0d of %0d flip-flops: %0d bits back after %0d cycles", chain, length[chain], checked[chain], length[chain]);
      end
    end
    if (failed) begin
      $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan_shift: chains failed");
    end
    $display("PASS scan_shift: every chain gives its pattern back");
    $finish;
  end

endmodule
