// Stripe pair testbench

`timescale 1ns / 1ps

// module under test
`ifndef CPE_PAIR_TOP
`define CPE_PAIR_TOP cpe_pair
`endif

module cpe_pair_tb;

  import cpe_tb_pkg::*;

  logic         core_clk;
  logic         strobe;

  // west copy
  logic         rst0_n;
  logic [127:0] s0_axis_tdata;
  logic         s0_axis_tvalid;
  logic         s0_axis_tlast;
  logic         s0_axis_tuser;
  logic         s0_axis_tready;
  logic [63:0]  m0_axis_tdata;
  logic         m0_axis_tvalid;
  logic         m0_axis_tlast;
  logic         m0_axis_tuser;
  logic         m0_axis_tready;

  // east copy
  logic         rst1_n;
  logic [127:0] s1_axis_tdata;
  logic         s1_axis_tvalid;
  logic         s1_axis_tlast;
  logic         s1_axis_tuser;
  logic         s1_axis_tready;
  logic [63:0]  m1_axis_tdata;
  logic         m1_axis_tvalid;
  logic         m1_axis_tlast;
  logic         m1_axis_tuser;
  logic         m1_axis_tready;

  // outer halo ports
  logic [15:0]  west_halo_data;
  logic [7:0]   west_halo_tag;
  logic         west_halo_valid;
  logic [3:0]   west_credit;
  logic [15:0]  east_halo_data;
  logic [7:0]   east_halo_tag;
  logic         east_halo_valid;
  logic [3:0]   east_credit;
  logic [15:0]  scan_out;

  `CPE_PAIR_TOP dut (
    .core_clk        (core_clk),
    .rst0_n          (rst0_n),
    .rst1_n          (rst1_n),
    .s0_axis_tdata   (s0_axis_tdata),
    .s0_axis_tvalid  (s0_axis_tvalid),
    .s0_axis_tlast   (s0_axis_tlast),
    .s0_axis_tuser   (s0_axis_tuser),
    .s0_axis_tready  (s0_axis_tready),
    .s1_axis_tdata   (s1_axis_tdata),
    .s1_axis_tvalid  (s1_axis_tvalid),
    .s1_axis_tlast   (s1_axis_tlast),
    .s1_axis_tuser   (s1_axis_tuser),
    .s1_axis_tready  (s1_axis_tready),
    .m0_axis_tdata   (m0_axis_tdata),
    .m0_axis_tvalid  (m0_axis_tvalid),
    .m0_axis_tlast   (m0_axis_tlast),
    .m0_axis_tuser   (m0_axis_tuser),
    .m0_axis_tready  (m0_axis_tready),
    .m1_axis_tdata   (m1_axis_tdata),
    .m1_axis_tvalid  (m1_axis_tvalid),
    .m1_axis_tlast   (m1_axis_tlast),
    .m1_axis_tuser   (m1_axis_tuser),
    .m1_axis_tready  (m1_axis_tready),
    .west_halo_data  (west_halo_data),
    .west_halo_tag   (west_halo_tag),
    .west_halo_valid (west_halo_valid),
    .west_credit     (west_credit),
    .east_halo_data  (east_halo_data),
    .east_halo_tag   (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit     (east_credit),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .scan_mode       (1'b0)
  );

  cpe_tb_clock clock (
    .core_clk (core_clk),
    .strobe   (strobe)
  );

  // The link between the copies lies inside cpe_pair, so copy 0 has no east side and
  // copy 1 no west side here.
  cpe_tb_copy copy0 (
    .clk             (core_clk),
    .strobe          (strobe),
    .rst_n           (rst0_n),
    .s_axis_tdata    (s0_axis_tdata),
    .s_axis_tvalid   (s0_axis_tvalid),
    .s_axis_tlast    (s0_axis_tlast),
    .s_axis_tuser    (s0_axis_tuser),
    .s_axis_tready   (s0_axis_tready),
    .m_axis_tdata    (m0_axis_tdata),
    .m_axis_tvalid   (m0_axis_tvalid),
    .m_axis_tlast    (m0_axis_tlast),
    .m_axis_tuser    (m0_axis_tuser),
    .m_axis_tready   (m0_axis_tready),
    .west_halo_data  (west_halo_data),
    .west_halo_tag   (west_halo_tag),
    .west_halo_valid (west_halo_valid),
    .west_credit     (west_credit),
    .east_halo_data  (16'd0),
    .east_halo_tag   (8'd0),
    .east_halo_valid (1'b0),
    .east_credit     (),
    .scan_mode       ()
  );

  cpe_tb_copy copy1 (
    .clk             (core_clk),
    .strobe          (strobe),
    .rst_n           (rst1_n),
    .s_axis_tdata    (s1_axis_tdata),
    .s_axis_tvalid   (s1_axis_tvalid),
    .s_axis_tlast    (s1_axis_tlast),
    .s_axis_tuser    (s1_axis_tuser),
    .s_axis_tready   (s1_axis_tready),
    .m_axis_tdata    (m1_axis_tdata),
    .m_axis_tvalid   (m1_axis_tvalid),
    .m_axis_tlast    (m1_axis_tlast),
    .m_axis_tuser    (m1_axis_tuser),
    .m_axis_tready   (m1_axis_tready),
    .west_halo_data  (),
    .west_halo_tag   (),
    .west_halo_valid (),
    .west_credit     (4'd0),
    .east_halo_data  (east_halo_data),
    .east_halo_tag   (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit     (east_credit),
    .scan_mode       ()
  );

  int reset_cycles;
  int start_delay;

  // Reset one copy or both in the same cycle, and wait until each is released or held.
  // The egress mode of a reset copy changes once its reset is asserted. The request is set
  // at once, because a caller has often raised feed_to for a newly loaded case, and a copy
  // still out of reset at the next falling edge would be offered a beat of that case.
  task automatic reset_copies(input bit west, input bit east, input int offer, input int mode);
    string which;
    if (west) begin
      copy0.reset_offer = offer;
      copy0.reset_request = reset_cycles;
    end
    if (east) begin
      copy1.reset_offer = offer;
      copy1.reset_request = reset_cycles;
    end
    do
      @(posedge core_clk);
    while (copy0.reset_request > 0 || copy1.reset_request > 0);
    if (west)
      copy0.egress_mode = mode;
    if (east)
      copy1.egress_mode = mode;
    while ((copy0.reset_left > 0 && !copy0.reset_hold) || (copy1.reset_left > 0 && !copy1.reset_hold))
      @(posedge core_clk);
    which = "both copies";
    if (!east)
      which = "copy 0";
    if (!west)
      which = "copy 1";
    $display("reset of %s released at cycle %0d, %s beat offered in the first cycle", which, cycle,
             offer_text(offer));
    note_progress();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until neither copy moves for a while
  task automatic wait_quiet(input int count);
    longint start;
    start = cycle;
    clock.quiet_expected = 1'b1;
    while (cycle - progress_cycle < count) begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        report_error("the pair never went quiet");
        break;
      end
    end
    clock.quiet_expected = 1'b0;
    $display("quiet from cycle %0d: copy 0 took %0d beats and sent %0d, copy 1 took %0d and sent %0d",
             progress_cycle, copy0.in_accepted, copy0.egress_seen, copy1.in_accepted, copy1.egress_seen);
  endtask

  task automatic wait_finished();
    while (!copy0.finished() || !copy1.finished())
      @(posedge core_clk);
    wait_cycles(100);
    copy0.final_checks();
    copy1.final_checks();
    $display("both copies done at cycle %0d: %0d and %0d egress beats", cycle, copy0.egress_next,
             copy1.egress_next);
  endtask

  // wait for a share of one copy's egress beats, in mid-pass
  task automatic wait_egress(input bit east, input int percent);
    forever begin
      @(posedge core_clk);
      if (!east && copy0.egress_next * 100 >= percent * copy0.egress_count)
        break;
      if (east && copy1.egress_next * 100 >= percent * copy1.egress_count)
        break;
      if (copy0.finished() && copy1.finished()) begin
        report_error($sformatf("the pass ended before %0d%% of the egress beats of copy %0d", percent, east));
        break;
      end
    end
  endtask

  // Reset both copies and run the whole case on both, bit-exact
  task automatic run_exact(input int offer);
    copy0.feed_to = start_delay > 0 ? 0 : copy0.ingress_count;
    copy1.feed_to = copy1.ingress_count;
    reset_copies(1'b1, 1'b1, offer, EXACT);
    if (start_delay > 0) begin
      wait_cycles(start_delay);
      copy0.feed_to = copy0.ingress_count;
    end
    wait_finished();
  endtask

  initial begin
    string test;
    string case_list;
    string cases_dir;
    string figure;
    string rate_list;
    string names[$];
    string rate_names[$];
    longint figure_max;
    int seed;
    int ingress_gaps;
    int egress_stall;
    int west_stall;
    int east_stall;
    int delay;
    int starve;

    test = "pass";
    case_list = "pair_basic";
    figure = "";
    figure_max = 0;
    rate_list = "";
    cases_dir = "tests/cases";
    seed = 1;
    reset_cycles = 2;
    start_delay = 0;
    ingress_gaps = 0;
    egress_stall = 0;
    west_stall = -1;
    east_stall = -1;
    delay = 4;
    starve = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("figure=%s", figure));
    void'($value$plusargs("figure_max=%d", figure_max));
    void'($value$plusargs("row_rate=%s", rate_list));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("start_delay0=%d", start_delay));
    void'($value$plusargs("ingress_gaps=%d", ingress_gaps));
    void'($value$plusargs("egress_stall=%d", egress_stall));
    void'($value$plusargs("egress_stall0=%d", west_stall));
    void'($value$plusargs("egress_stall1=%d", east_stall));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("starve=%d", starve));
    void'($urandom(seed));

    copy0.label = "copy 0";
    copy1.label = "copy 1";
    copy0.east_link = 1'b0;
    copy1.west_link = 1'b0;
    copy0.ingress_gaps = ingress_gaps;
    copy1.ingress_gaps = ingress_gaps;
    copy0.egress_stall = west_stall >= 0 ? west_stall : egress_stall;
    copy1.egress_stall = east_stall >= 0 ? east_stall : egress_stall;
    copy0.neighbour_delay = delay;
    copy1.neighbour_delay = delay;
    copy1.starve = starve;
    copy0.rate_suffix = "_c0";
    copy1.rate_suffix = "_c1";
    $display("cpe_pair bench: test %s, cases %s, seed %0d, period %0.3f ns", test, case_list, seed, clock.period_ns);

    // Each case of the list runs the whole test, starting with a reset of both copies. The
    // figure is judged on the last case alone.
    split_list(case_list, names);
    split_list(rate_list, rate_names);

    // Stop on a +row_rate name that the case list lacks, because that case would go unjudged.
    foreach (rate_names[r]) begin
      bit listed;
      listed = 1'b0;
      foreach (names[n])
        if (names[n] == rate_names[r])
          listed = 1'b1;
      if (!listed)
        report_error($sformatf("+row_rate names %s, which is not in the case list", rate_names[r]));
    end
    if (errors > 0)
      finish_bench();

    foreach (names[n]) begin
      copy0.load_case({cases_dir, "/", names[n]}, "_c0");
      copy1.load_case({cases_dir, "/", names[n]}, "_c1");
      if (errors > 0)
        finish_bench();

      // judge the row rate of the listed cases only
      copy0.row_rate = 1'b0;
      foreach (rate_names[r])
        if (rate_names[r] == names[n])
          copy0.row_rate = 1'b1;
      copy1.row_rate = copy0.row_rate;
      if (copy0.row_rate)
        $display("case %s: output row rate judged on both copies", names[n]);

      clock.quiet_expected = 1'b0;
      run_test(test);
      if (figure != "" && n == names.size() - 1) begin
        copy0.judge_figure({figure, "_c0"}, figure_max);
        copy1.judge_figure({figure, "_c1"}, figure_max);
      end
      $display("case %s done at cycle %0d", names[n], cycle);
    end

    finish_bench();
  end

  // Run one scenario on the loaded case
  task automatic run_test(input string test);
    case (test)

      // whole case on both copies
      "pass":
        run_exact(OFFER_CASE);

      // copy 1 starts pass N + 1 while copy 0 still drains pass N
      "depth": begin
        run_exact(OFFER_CASE);
        $display("copy 1 configured pass 1 at cycle %0d, copy 0 finished pass 0 at cycle %0d",
                 copy1.pass_configured_at[1], copy0.pass_done_at[0]);
        if (copy1.pass_configured_at[1] < 0 || copy1.pass_configured_at[1] >= copy0.pass_done_at[0])
          report_error("copy 1 did not start pass 1 before copy 0 finished pass 0");
      end

      // each copy reset alone and both together in mid-pass
      "reset": begin
        for (int target = 0; target < 3; target++) begin
          run_exact_start();
          wait_egress(target == 0 ? 1'b0 : 1'b1, 30);
          if (target == 0) begin
            copy0.feed_to = 0;
            reset_copies(1'b1, 1'b0, OFFER_PIXEL, SILENT);
            wait_quiet(2000);
            $display("copy 1 stopped after %0d of %0d egress beats", copy1.egress_next, copy1.egress_count);
          end else if (target == 1) begin
            copy1.feed_to = 0;
            reset_copies(1'b0, 1'b1, OFFER_PIXEL, SILENT);
            wait_quiet(2000);
            $display("copy 0 stopped after %0d of %0d egress beats", copy0.egress_next, copy0.egress_count);
          end else begin
            reset_copies(1'b1, 1'b1, OFFER_PIXEL, EXACT);
            wait_finished();
          end
        end
        run_exact(OFFER_CASE);
      end

      // copy 1 grants credits, is reset alone and configured again
      "dr6a": begin
        copy0.feed_to = 0;
        copy1.feed_to = copy1.pass_first_pixel[0];
        reset_copies(1'b1, 1'b1, OFFER_CASE, SILENT);
        while (copy1.in_next < copy1.feed_to)
          @(posedge core_clk);
        wait_cycles(64);

        // configure copy 1 again, so that copy 0 holds up to 6 credits against copy 1's 4
        reset_copies(1'b0, 1'b1, OFFER_CASE, HALO_FAULT);
        while (copy1.in_next < copy1.feed_to)
          @(posedge core_clk);
        wait_cycles(64);

        // Run copy 0 while copy 1 has no rows and frees no slot, so that its rows beyond
        // copy 1's credits arrive with none outstanding.
        $display("copy 0 starts its pass with the credits of both configurations of copy 1");
        copy0.egress_mode = EXACT;
        copy0.feed_to = copy0.ingress_count;
        wait_quiet(3000);
        $display("copy 1 sent %0d HALO_ERROR beats, flags %08b, before its rows", copy1.halo_faults, copy1.fault_flags);
        if (copy1.halo_faults == 0 || !copy1.fault_flags[4])
          report_error($sformatf("copy 1 sent no HALO_ERROR beat with the overrun flag of layer 0 (flags %08b)",
                                 copy1.fault_flags));

        // copy 0 must still finish exactly once copy 1 frees rows
        copy1.feed_to = copy1.ingress_count;
        while (!copy0.finished())
          @(posedge core_clk);
        wait_quiet(3000);
        $display("copy 1 sent %0d egress beats, %0d HALO_ERROR and %0d PASS_DONE beats, flags %08b",
                 copy1.egress_seen, copy1.halo_faults, copy1.pass_done_seen, copy1.fault_flags);
        run_exact(OFFER_CASE);
      end

      // copy 0 in reset while copy 1 grants credits
      "dr6b": begin
        copy0.feed_to = copy0.ingress_count;
        copy1.feed_to = copy1.ingress_count;
        copy0.reset_hold = 1'b1;
        reset_copies(1'b1, 1'b1, OFFER_CASE, SILENT);
        while (copy1.current_pass < 0)
          @(posedge core_clk);
        wait_cycles(64);
        copy0.reset_hold = 1'b0;
        while (copy0.reset_left > 0)
          @(posedge core_clk);
        $display("copy 0 released at cycle %0d, after the credits of copy 1", cycle);
        wait_quiet(3000);
        if (copy0.in_accepted < copy0.pass_first_pixel[0]
            || copy0.in_accepted > copy0.pass_first_pixel[0] + CREDIT_AHEAD)
          report_error($sformatf("copy 0 accepted %0d beats with no credit, %0d configuration beats and at most %0d more expected",
                                 copy0.in_accepted, copy0.pass_first_pixel[0], CREDIT_AHEAD));
        run_exact(OFFER_CASE);
      end

      default:
        report_error({"unknown test ", test});

    endcase
  endtask

  // Reset both copies and start the whole case on both
  task automatic run_exact_start();
    copy0.feed_to = copy0.ingress_count;
    copy1.feed_to = copy1.ingress_count;
    reset_copies(1'b1, 1'b1, OFFER_CASE, EXACT);
  endtask

endmodule
