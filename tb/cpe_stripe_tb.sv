// Stripe engine testbench

`timescale 1ns / 1ps

// module under test
`ifndef CPE_STRIPE_TOP
`define CPE_STRIPE_TOP cpe_stripe
`endif

package cpe_tb_pkg;

  // egress check modes
  localparam int EXACT = 0;
  localparam int SILENT = 1;
  localparam int HALO_FAULT = 2;

  // beat offered in the first cycle after a reset
  localparam int OFFER_NONE = 0;
  localparam int OFFER_PIXEL = 1;
  localparam int OFFER_CASE = 2;

  // Beats that may be accepted ahead: none for a configuration beat that waits for
  // PASS_DONE or for a row that holds no credit, and the ingress buffer's 3 for a row
  // whose ring slot is not free yet.
  localparam int CONFIG_AHEAD = 0;
  localparam int CREDIT_AHEAD = 0;
  localparam int SLOT_AHEAD = 3;

  // Pixel beats that follow the last pixel beat of a pass also wait for its PASS_DONE. The
  // specification lists no ready rule for them, so only the ingress buffer's 3 is held.
  localparam int PIXEL_DRAIN_AHEAD = 3;

  // s_axis_tready stays low at the first three samples after rst_n rises, because the
  // synchronizer releases on the second rising edge and the port register acts one edge later.
  localparam int RELEASE_LOW = 3;
  localparam int RELEASE_HIGH = 4;

  // In scan mode rst_n bypasses the synchronizer, so s_axis_tready rises at the first edge
  // after rst_n and is high at the second sample. scan_mode falls again SCAN_HOLD cycles after
  // the release, once the synchronizer has released too, so that the reset is not asserted again.
  localparam int SCAN_RELEASE_LOW = 1;
  localparam int SCAN_RELEASE_HIGH = 2;
  localparam int SCAN_HOLD = 3;

  // cycles from the west port register to the halo store write
  localparam int HALO_HOP = 4;

  // output-channel lanes of the build, which only the rate bound reads
`ifdef CPE_LANES
  localparam int LANES = `CPE_LANES;
`else
  localparam int LANES = 8;
`endif

  // cycles for which the last data beat of a pass is held before its PASS_DONE
  localparam int LATE_HOLD = 8;

  // Cycles allowed from a freed ring slot to its credit on west_credit, for the
  // credit's port register and the register that counts the free
  localparam int CREDIT_LAG = 2;

  int errors = 0;
  longint cycle = 0;
  longint progress_cycle = 0;

  // count an error and print the first few in full
  function automatic void report_error(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR (cycle %0d): %s", cycle, text);
    else if (errors == 13)
      $display("ERROR (cycle %0d): further errors are counted, not printed", cycle);
  endfunction

  function automatic void note_progress();
    progress_cycle = cycle;
  endfunction

  function automatic void finish_bench();
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL");
    $fatal(1, "BENCH FAIL: %0d errors", errors);
  endfunction

  // split a comma-separated list
  function automatic void split_list(input string text, ref string items[$]);
    int start;
    start = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // rows that the ring of layer l holds, from the PASS header
  function automatic int ring_depth(input logic [127:0] header, input int l);
    int channels;
    if (header[32 + 16 * l + 14])
      return 6;
    if (l == 0)
      return 4;
    channels = int'(header[32 + 16 * (l - 1) +: 7]);
    return (channels <= 15) ? 5 : 4;
  endfunction

  // Rows of a layer that a receiver can have freed once a number of its rows have arrived. Row r
  // is freed after output row r + 2, which a pooled layer computes only together with the odd
  // row of its pair.
  function automatic int rows_freed(input int arrived, input bit pool);
    int ready;
    ready = pool ? arrived & ~1 : arrived;
    return ready > 2 ? ready - 2 : 0;
  endfunction

  function automatic string offer_text(input int offer);
    if (offer == OFFER_PIXEL)
      return "pixel";
    if (offer == OFFER_CASE)
      return "case";
    return "no";
  endfunction

endpackage

// Clock, sampling strobe and watchdog
module cpe_tb_clock (
  output logic core_clk,
  output logic strobe
);

  import cpe_tb_pkg::*;

  real period_ns = 6.45;
  real half_ns = 3.225;
  longint watchdog = 20000;
  int starve = 0;
  longint max_cycles = 3000000;
  bit quiet_expected = 1'b1;

  // The bench samples at a strobe a tenth of a period before each rising edge, where
  // RTL and zero-delay netlists show the same values.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("starve=%d", starve));
    watchdog += 4 * starve;
    core_clk = 1'b0;
    strobe = 1'b0;
    forever begin
      #(half_ns - period_ns / 10.0) strobe = 1'b1;
      #(period_ns / 10.0) core_clk = 1'b1;
      #(half_ns) core_clk = 1'b0;
      strobe = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!quiet_expected && cycle - progress_cycle > watchdog) begin
      report_error($sformatf("watchdog: no transfer for %0d cycles", watchdog));
      finish_bench();
    end
    if (cycle > max_cycles) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_bench();
    end
  end

endmodule

// One copy's stimulus and checks
module cpe_tb_copy (
  input  logic         clk,
  input  logic         strobe,
  // Start at 1 so that the assignment of 0 at time zero is a falling edge, which a two-state
  // simulation from a random start needs to apply the asynchronous reset.
  output logic         rst_n = 1'b1,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  output logic         s_axis_tuser,
  input  logic         s_axis_tready,
  input  logic [63:0]  m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tlast,
  input  logic         m_axis_tuser,
  output logic         m_axis_tready,
  output logic [15:0]  west_halo_data,
  output logic [7:0]   west_halo_tag,
  output logic         west_halo_valid,
  input  logic [3:0]   west_credit,
  input  logic [15:0]  east_halo_data,
  input  logic [7:0]   east_halo_tag,
  input  logic         east_halo_valid,
  output logic [3:0]   east_credit,
  output logic         scan_mode
);

  import cpe_tb_pkg::*;

  localparam int INGRESS_MAX = 16384;
  localparam int EGRESS_MAX = 16384;
  localparam int HALO_MAX = 8192;
  localparam int PASS_MAX = 64;

  // settings written by the top
  string label = "copy";
  int ingress_gaps = 0;
  int egress_stall = 0;
  int neighbour_delay = 4;
  int starve = 0;
  bit west_link = 1'b1;
  bit east_link = 1'b1;
  int egress_mode = EXACT;
  int feed_to = 0;
  int reset_request = 0;
  int reset_offer = OFFER_NONE;
  bit reset_hold = 1'b0;
  bit reset_scan = 1'b0;
  int bad_tag = -1;
  int credit_hold = 0;
  int hold_line = -1;
  int hold_spacing = 1;
  int late_word = -1;
  bit row_rate = 1'b0;
  string rate_suffix = "";
  bit started = 1'b0;

  // case contents
  string case_name;
  string case_label;
  logic [131:0] ingress [INGRESS_MAX];
  logic [67:0] egress [EGRESS_MAX];
  logic [24:0] west_words [4][HALO_MAX];
  logic [24:0] east_words [4][HALO_MAX];
  logic [24:0] halo_file [HALO_MAX];
  logic [31:0] count_file [10];
  int ingress_count = 0;
  int egress_count = 0;
  int late_done_index = -1;
  int late_layer = 0;
  int late_row = 0;
  int west_count [4];
  int east_count [4];

  // passes of the case, from the PASS headers and the expected status beats
  int pass_count = 0;
  int pass_header [PASS_MAX];
  int pass_first_pixel [PASS_MAX];
  int pass_pixel_end [PASS_MAX];
  int pass_packet_end [PASS_MAX];
  bit pass_accepted [PASS_MAX];
  bit pass_west [PASS_MAX];
  bit pass_east [PASS_MAX];
  int pass_layers [PASS_MAX];
  int pass_rows [PASS_MAX][4];
  int pass_channels [PASS_MAX][4];
  int pass_ring [PASS_MAX][4];
  bit pass_pool [PASS_MAX][4];
  int pass_out_rows [PASS_MAX];
  int pass_out_groups [PASS_MAX];
  int pass_bound [PASS_MAX];
  longint pass_configured_at [PASS_MAX];
  longint pass_done_at [PASS_MAX];
  int accepted_list [PASS_MAX];
  int accepted_total = 0;

  // each ingress beat: its pass and place among the pass's pixel beats, and the pass
  // that must have drained before it is taken
  int beat_pass [INGRESS_MAX];
  int beat_ordinal [INGRESS_MAX];
  int beat_drain [INGRESS_MAX];

  typedef struct {
    longint due;
    int pass;
  } credit_t;

  // driver state, written at the falling edge
  int reset_left;
  int scan_left;
  int in_next;
  bit offering_pixel;
  bit first_after_reset;
  int west_ptr [4];
  int west_left [4];
  int west_rows_sent [4];
  longint west_due [4][$];
  int west_sizes [4][$];
  int east_pulses [4];
  credit_t east_due [4][$];
  int east_delivered [PASS_MAX][4];
  bit bad_tag_sent;
  longint bad_tag_cycle;
  longint hold_until [4];
  bit late_sent;
  longint late_sent_cycle;

  // observer state, written at the strobe before the rising edge
  bit reset_seen;
  bit ready_pending;
  int release_age;
  int release_low;
  int release_high;
  bit release_shown;
  bit in_taken;
  int in_accepted;
  int current_pass;
  int next_pass;
  int status_index;
  int egress_next;
  int egress_seen;
  bit egress_waiting;
  logic [65:0] egress_held;
  int halo_faults;
  int pass_done_seen;
  int west_released [4];
  int west_credits [4];
  int east_pass;
  bit east_open;
  int east_granted [4];
  int east_rows [4];
  int east_rows_done [4];
  int east_freed [4];
  int east_in_row [4];
  int east_ptr [4];
  longint row_count;
  longint row_first;
  longint row_last;
  longint row_gap_max;
  longint rate_ends [$];
  bit done_offered [PASS_MAX];
  int done_offers;
  int configured_list [PASS_MAX];
  int configured_total;
  int west_granted [PASS_MAX][4];
  int start_pass;
  int start_credits [PASS_MAX][4];
  int start_row_base [PASS_MAX][4];
  longint start_close [PASS_MAX][4];
  bit start_judged [PASS_MAX];
  longint ring_cycle [$];
  int ring_pass [$];
  int ring_ordinal [$];
  bit halo_error_seen;
  int halo_error_rows;
  bit bad_tag_done;
  logic [7:0] fault_flags;
  longint done_first_cycle;
  bit late_armed;
  bit late_error_seen;
  bit late_checked;
  longint late_hold_until;
  longint late_send_at;

  // largest number of beats accepted ahead, over the whole run
  int ahead_of_drain = 0;
  int ahead_of_credits = 0;
  int ahead_of_slots = 0;

  // Hold reset from time zero, so that nothing before it is judged
  initial begin
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    west_halo_data = '0;
    west_halo_tag = '0;
    west_halo_valid = 1'b0;
    east_credit = '0;
    scan_mode = 1'b0;
    reset_left = 0;
    scan_left = 0;
    release_low = RELEASE_LOW;
    release_high = RELEASE_HIGH;
    reset_seen = 1'b0;
    release_shown = 1'b0;
    clear_driver();
    clear_observer();
    started = 1'b1;
  end

  // Case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // read one halo file into halo_file and check its length
  task automatic read_halo(input string path, input int count);
    foreach (halo_file[i])
      halo_file[i] = '1;
    if (!file_exists(path)) begin
      report_error({"missing case file ", path});
      return;
    end
    if (count > HALO_MAX) begin
      report_error($sformatf("%s holds %0d words, more than the bench takes", path, count));
      return;
    end
    if (count > 0)
      $readmemh(path, halo_file);
    if ((count > 0 && halo_file[count - 1][24]) || (count < HALO_MAX && !halo_file[count][24]))
      report_error($sformatf("%s does not hold exactly %0d lines", path, count));
  endtask

  // decode one PASS header
  function automatic void add_pass(input int index);
    logic [127:0] header;
    int height;
    int channels;
    int last;
    header = ingress[index][127:0];
    if (pass_count >= PASS_MAX) begin
      report_error("too many passes in the case");
      return;
    end
    pass_header[pass_count] = index;
    pass_first_pixel[pass_count] = ingress_count;
    pass_packet_end[pass_count] = index;
    while (pass_packet_end[pass_count] + 1 < ingress_count && !ingress[pass_packet_end[pass_count]][128])
      pass_packet_end[pass_count]++;
    for (int i = index + 1; i < ingress_count; i++)
      if (!ingress[i][129]) begin
        pass_first_pixel[pass_count] = i;
        break;
      end
    pass_accepted[pass_count] = 1'b0;
    pass_layers[pass_count] = int'(header[5:4]) + 1;
    pass_west[pass_count] = header[6];
    pass_east[pass_count] = header[7];
    pass_configured_at[pass_count] = -1;
    pass_done_at[pass_count] = -1;
    height = int'(header[25:16]);
    channels = int'(header[13:8]);
    for (int l = 0; l < 4; l++) begin
      pass_rows[pass_count][l] = height;
      pass_channels[pass_count][l] = channels;
      pass_ring[pass_count][l] = ring_depth(header, l);
      pass_pool[pass_count][l] = header[32 + 16 * l + 14];
      if (header[32 + 16 * l + 14])
        height = height / 2;
      channels = int'(header[32 + 16 * l +: 7]);
    end

    // cycles that an output row may take: every group-row that it needs, at max(9 x Cin, 16) each
    last = pass_layers[pass_count] - 1;
    pass_out_rows[pass_count] = pass_pool[pass_count][last] ? pass_rows[pass_count][last] / 2
                                                            : pass_rows[pass_count][last];
    pass_out_groups[pass_count] = (int'(header[32 + 16 * last +: 7]) + LANES - 1) / LANES;
    pass_bound[pass_count] = 0;
    if (pass_out_rows[pass_count] > 0)
      for (int l = 0; l <= last; l++) begin
        int groups;
        int group_row;
        groups = (int'(header[32 + 16 * l +: 7]) + LANES - 1) / LANES;
        group_row = 9 * pass_channels[pass_count][l] > 16 ? 9 * pass_channels[pass_count][l] : 16;
        pass_bound[pass_count] += pass_rows[pass_count][l] / pass_out_rows[pass_count] * groups * group_row;
      end
    pass_count++;
  endfunction

  task automatic load_case(input string directory, input string suffix);
    string path;
    int west_total [4];
    int east_total [4];
    bit in_packet;

    case_name = directory;
    case_label = directory;
    for (int i = directory.len() - 1; i >= 0; i--)
      if (directory[i] == "/") begin
        case_label = directory.substr(i + 1, directory.len() - 1);
        break;
      end

    // counts
    path = {directory, "/counts", suffix, ".hex"};
    foreach (count_file[i])
      count_file[i] = '1;
    if (!file_exists(path)) begin
      report_error({"missing case file ", path});
      return;
    end
    $readmemh(path, count_file);
    foreach (count_file[i])
      if (count_file[i] === '1 || $isunknown(count_file[i])) begin
        report_error({path, " does not hold ten counts"});
        return;
      end
    ingress_count = int'(count_file[0]);
    egress_count = int'(count_file[1]);
    for (int l = 0; l < 4; l++) begin
      west_count[l] = int'(count_file[2 + l]);
      east_count[l] = int'(count_file[6 + l]);
    end
    if (ingress_count > INGRESS_MAX || egress_count > EGRESS_MAX) begin
      report_error({path, " counts more beats than the bench takes"});
      ingress_count = 0;
      egress_count = 0;
      return;
    end

    // ingress beats
    path = {directory, "/ingress", suffix, ".hex"};
    foreach (ingress[i])
      ingress[i] = '1;
    if (!file_exists(path))
      report_error({"missing case file ", path});
    else if (ingress_count > 0)
      $readmemh(path, ingress);
    if ((ingress_count > 0 && ingress[ingress_count - 1][131:130] != 2'b00)
        || (ingress_count < INGRESS_MAX && ingress[ingress_count][131:130] != 2'b11))
      report_error($sformatf("%s does not hold exactly %0d lines", path, ingress_count));

    // expected egress beats
    path = {directory, "/egress", suffix, ".hex"};
    foreach (egress[i])
      egress[i] = '1;
    if (!file_exists(path))
      report_error({"missing case file ", path});
    else if (egress_count > 0)
      $readmemh(path, egress);
    if ((egress_count > 0 && egress[egress_count - 1][67:66] != 2'b00)
        || (egress_count < EGRESS_MAX && egress[egress_count][67:66] != 2'b11))
      report_error($sformatf("%s does not hold exactly %0d lines", path, egress_count));

    // halo words
    for (int l = 0; l < 4; l++) begin
      read_halo($sformatf("%s/west_l%0d%s.hex", directory, l, suffix), west_count[l]);
      for (int i = 0; i < west_count[l] && i < HALO_MAX; i++)
        west_words[l][i] = halo_file[i];
      read_halo($sformatf("%s/east_l%0d%s.hex", directory, l, suffix), east_count[l]);
      for (int i = 0; i < east_count[l] && i < HALO_MAX; i++)
        east_words[l][i] = halo_file[i];
    end

    // find the PASS packets
    pass_count = 0;
    in_packet = 1'b0;
    for (int i = 0; i < ingress_count; i++) begin
      if (ingress[i][129] && !in_packet && ingress[i][3:0] == 4'd3)
        add_pass(i);
      in_packet = ingress[i][129] && !ingress[i][128];
    end

    // pair each PASS packet with its PASS_DONE or REJECTED beat
    status_index = 0;
    for (int i = 0; i < egress_count; i++)
      if (egress[i][65] && (egress[i][7:0] == 8'd1 || egress[i][7:0] == 8'd2)) begin
        if (status_index < pass_count)
          pass_accepted[status_index] = egress[i][7:0] == 8'd1;
        status_index++;
      end
    if (status_index != pass_count)
      report_error($sformatf("%s: %0d PASS packets but %0d PASS_DONE or REJECTED beats", directory,
                             pass_count, status_index));

    // place every pixel beat of an accepted pass
    foreach (beat_pass[i]) begin
      beat_pass[i] = -1;
      beat_ordinal[i] = 0;
      beat_drain[i] = -1;
    end
    accepted_total = 0;
    for (int p = 0; p < pass_count; p++) begin
      int ordinal;
      pass_pixel_end[p] = pass_packet_end[p];
      if (!pass_accepted[p])
        continue;
      accepted_list[accepted_total] = p;
      accepted_total++;
      ordinal = 0;
      for (int i = pass_packet_end[p] + 1; i < ingress_count && ordinal < pass_rows[p][0] * pass_channels[p][0]; i++)
        if (!ingress[i][129]) begin
          beat_pass[i] = p;
          beat_ordinal[i] = ordinal;
          pass_pixel_end[p] = i;
          ordinal++;
        end
      if (ordinal != pass_rows[p][0] * pass_channels[p][0])
        report_error($sformatf("%s%s: pass %0d has %0d of its %0d pixel beats", directory, suffix, p, ordinal,
                               pass_rows[p][0] * pass_channels[p][0]));
    end

    // a beat after the last pixel beat of a pass is taken only once that pass has drained
    begin
      int k;
      int last;
      k = 0;
      last = -1;
      for (int i = 0; i < ingress_count; i++) begin
        while (k < accepted_total && pass_pixel_end[accepted_list[k]] < i) begin
          last = accepted_list[k];
          k++;
        end
        beat_drain[i] = last;
      end
    end

    // halo words must fill whole rows of the accepted passes
    for (int l = 0; l < 4; l++) begin
      west_total[l] = 0;
      east_total[l] = 0;
    end
    for (int p = 0; p < pass_count; p++)
      if (pass_accepted[p])
        for (int l = 0; l < pass_layers[p]; l++) begin
          if (pass_west[p])
            west_total[l] += pass_rows[p][l] * pass_channels[p][l];
          if (pass_east[p])
            east_total[l] += pass_rows[p][l] * pass_channels[p][l];
        end
    for (int l = 0; l < 4; l++)
      if (west_total[l] != west_count[l] || east_total[l] != east_count[l])
        report_error($sformatf("%s%s layer %0d: the passes need %0d west and %0d east words, the files hold %0d and %0d",
                               directory, suffix, l, west_total[l], east_total[l], west_count[l], east_count[l]));

    // last PASS_DONE of a pass with a west neighbour, for the late west word
    late_done_index = -1;
    begin
      int done;
      done = 0;
      for (int i = 0; i < egress_count; i++)
        if (egress[i][65] && (egress[i][7:0] == 8'd1 || egress[i][7:0] == 8'd2)) begin
          if (done < pass_count && pass_accepted[done] && pass_west[done] && i > 0 && !egress[i - 1][65]) begin
            late_done_index = i;
            late_layer = pass_layers[done] - 1;
            late_row = pass_rows[done][late_layer] % 64;
          end
          done++;
        end
    end

    $display("%s: case %s%s, %0d passes, %0d ingress and %0d egress beats", label, directory, suffix,
             pass_count, ingress_count, egress_count);
  endtask

  // State cleared by reset

  function automatic void clear_driver();
    in_next = 0;
    offering_pixel = 1'b0;
    first_after_reset = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    west_halo_valid = 1'b0;
    west_halo_data = '0;
    west_halo_tag = '0;
    east_credit = '0;
    for (int l = 0; l < 4; l++) begin
      west_ptr[l] = 0;
      west_left[l] = 0;
      west_rows_sent[l] = 0;
      west_due[l].delete();
      west_sizes[l].delete();
      east_pulses[l] = 0;
      east_due[l].delete();
      hold_until[l] = -1;
    end
    for (int p = 0; p < PASS_MAX; p++)
      for (int l = 0; l < 4; l++)
        east_delivered[p][l] = 0;
    bad_tag_sent = 1'b0;
    bad_tag_cycle = 0;
    late_sent = 1'b0;
    late_sent_cycle = -1;
  endfunction

  // most layers of a pass that sends east
  function automatic int east_layers();
    int layers;
    layers = 0;
    for (int p = 0; p < pass_count; p++)
      if (pass_accepted[p] && pass_east[p] && pass_layers[p] > layers)
        layers = pass_layers[p];
    return layers;
  endfunction

  // first pass at or after index that sends east
  function automatic int east_pass_from(input int index);
    for (int p = index; p < pass_count; p++)
      if (pass_accepted[p] && pass_east[p])
        return p;
    return -1;
  endfunction

  function automatic void open_east_pass(input int pass);
    east_pass = pass;
    east_open = 1'b0;
    for (int l = 0; l < 4; l++) begin
      east_granted[l] = 0;
      east_rows_done[l] = 0;
      east_freed[l] = 0;
      east_in_row[l] = 0;
    end
  endfunction

  function automatic void clear_observer();
    in_taken = 1'b0;
    in_accepted = 0;
    current_pass = -1;
    next_pass = 0;
    status_index = 0;
    egress_next = 0;
    egress_seen = 0;
    egress_waiting = 1'b0;
    halo_faults = 0;
    pass_done_seen = 0;
    for (int l = 0; l < 4; l++) begin
      west_released[l] = 0;
      west_credits[l] = 0;
      east_rows[l] = 0;
      east_ptr[l] = 0;
    end
    open_east_pass(east_link ? east_pass_from(0) : -1);
    row_count = 0;
    row_first = 0;
    row_last = 0;
    row_gap_max = 0;
    rate_ends.delete();
    start_pass = -1;
    for (int p = 0; p < PASS_MAX; p++) begin
      pass_configured_at[p] = -1;
      pass_done_at[p] = -1;
      done_offered[p] = 1'b0;
      start_judged[p] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        west_granted[p][l] = 0;
        start_credits[p][l] = 0;
        start_row_base[p][l] = 0;
        start_close[p][l] = -1;
      end
    end
    done_offers = 0;
    configured_total = 0;
    ring_cycle.delete();
    ring_pass.delete();
    ring_ordinal.delete();
    halo_error_seen = 1'b0;
    halo_error_rows = 0;
    bad_tag_done = 1'b0;
    fault_flags = '0;
    done_first_cycle = -1;
    late_armed = 1'b0;
    late_error_seen = 1'b0;
    late_checked = 1'b0;
    late_hold_until = -1;
    late_send_at = -1;
  endfunction

  function automatic longint neighbour_wait();
    longint wait_cycles;
    wait_cycles = 1 + longint'($urandom_range(neighbour_delay, 0));
    if (starve > 0 && $urandom_range(3, 0) == 0)
      wait_cycles += longint'(starve);
    return wait_cycles;
  endfunction

  // Driver

  always @(negedge clk) if (started) begin

    // run the reset sequence
    if (reset_request > 0) begin
      rst_n = 1'b0;
      scan_mode = reset_scan;
      scan_left = 0;
      reset_left = reset_request;
      reset_request = 0;
      clear_driver();
    end else if (reset_left > 0 && !reset_hold) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        scan_left = scan_mode ? SCAN_HOLD : 0;
        first_after_reset = reset_offer == OFFER_CASE;
        if (reset_offer == OFFER_PIXEL) begin
          s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
          s_axis_tlast = 1'b0;
          s_axis_tuser = 1'b0;
          s_axis_tvalid = 1'b1;
          offering_pixel = 1'b1;
        end
      end
    end

    // leave scan mode once the synchronizer has released as well
    if (scan_left > 0) begin
      scan_left--;
      if (scan_left == 0)
        scan_mode = 1'b0;
    end

    m_axis_tready = egress_stall == 0 || $urandom_range(99, 0) >= egress_stall;
    if (late_hold_until >= 0 && cycle < late_hold_until)
      m_axis_tready = 1'b0;

    if (rst_n) begin

      // feed the ingress stream
      if (s_axis_tvalid && in_taken) begin
        if (offering_pixel)
          offering_pixel = 1'b0;
        else
          in_next++;
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && in_next < feed_to
          && (first_after_reset || ingress_gaps == 0 || $urandom_range(99, 0) >= ingress_gaps)) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = ingress[in_next][129:0];
        s_axis_tvalid = 1'b1;
      end
      first_after_reset = 1'b0;

      // send west halo rows under credits, layers interleaved
      west_halo_valid = 1'b0;
      if (late_send_at >= 0 && cycle == late_send_at) begin
        west_halo_tag = {2'(late_layer), 6'(late_row)};
        west_halo_data = 16'($urandom);
        west_halo_valid = 1'b1;
        late_sent = 1'b1;
        late_sent_cycle = cycle;
        $display("%s: west halo word of layer %0d row %0d sent with no credit at cycle %0d, offset %0d", label,
                 late_layer, late_row, cycle, late_word);
      end else if (neighbour_delay == 0 || $urandom_range(99, 0) >= 15) begin
        int start;
        start = $urandom_range(3, 0);
        for (int k = 0; k < 4; k++) begin
          int l;
          l = (start + k) % 4;
          if (west_left[l] == 0 && west_due[l].size() > 0 && west_due[l][0] <= cycle && west_sizes[l].size() > 0) begin
            void'(west_due[l].pop_front());
            west_left[l] = west_sizes[l].pop_front();
            west_rows_sent[l]++;
          end
          if (west_left[l] > 0) begin
            if (west_ptr[l] < west_count[l])
              {west_halo_tag, west_halo_data} = west_words[l][west_ptr[l]][23:0];

            // flip one row bit of one tag on request
            if (l == 0 && west_ptr[l] == bad_tag && !bad_tag_sent) begin
              west_halo_tag[0] = !west_halo_tag[0];
              bad_tag_sent = 1'b1;
              bad_tag_cycle = cycle;
              $display("%s: west halo word %0d of layer 0 sent with tag %02h at cycle %0d", label, west_ptr[l],
                       west_halo_tag, cycle);
            end
            west_halo_valid = 1'b1;
            west_ptr[l]++;
            west_left[l]--;
            break;
          end
        end
      end

      // Hold the credits of one line until the copy has used every credit it was given and
      // has stalled, then give them in a row, one every hold_spacing cycles, so that credits
      // arrive while the copy takes one.
      if (hold_line >= 0 && hold_until[hold_line] < 0 && east_due[hold_line].size() > 0
          && east_pulses[hold_line] == east_rows[hold_line] && cycle - progress_cycle >= longint'(credit_hold))
        hold_until[hold_line] = cycle;

      // return east credits that are due, one a line a cycle
      for (int l = 0; l < 4; l++) begin
        east_credit[l] = 1'b0;
        if (l == hold_line) begin
          if (hold_until[l] < 0 || (cycle - hold_until[l]) % hold_spacing != 0)
            continue;
          if (east_due[l].size() == 0) begin
            hold_until[l] = -1;
            continue;
          end
          east_delivered[east_due[l][0].pass][l]++;
          east_due[l].delete(0);
          east_credit[l] = 1'b1;
          east_pulses[l]++;
          continue;
        end

        for (int k = 0; k < east_due[l].size(); k++)
          if (east_due[l][k].due <= cycle) begin
            east_delivered[east_due[l][k].pass][l]++;
            east_due[l].delete(k);
            east_credit[l] = 1'b1;
            east_pulses[l]++;
            break;
          end
      end
    end else begin
      s_axis_tvalid = 1'b0;
      west_halo_valid = 1'b0;
      east_credit = '0;
    end
  end

  // Observer

  function automatic string beat_text(input logic [65:0] beat);
    return $sformatf("user %0d last %0d data %016h", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic string status_text(input logic [63:0] data);
    case (data[7:0])
      8'd1: return $sformatf("PASS_DONE tag flags %04b overrun flags %04b", data[11:8], data[15:12]);
      8'd2: return $sformatf("REJECTED mask %05b", data[12:8]);
      8'd3: return $sformatf("BAD_OPCODE opcode %0d", data[11:8]);
      8'd4: return $sformatf("HALO_ERROR tag flags %04b overrun flags %04b", data[11:8], data[15:12]);
      default: return $sformatf("unknown status code %0d", data[7:0]);
    endcase
  endfunction

  // a PASS header was taken
  function automatic void pass_configured(input int pass);
    current_pass = pass;
    pass_configured_at[pass] = cycle;
    configured_list[configured_total] = pass;
    configured_total++;
    if (!pass_accepted[pass]) begin
      $display("%s: pass %0d configured at cycle %0d, to be rejected", label, pass, cycle);
      return;
    end
    $display("%s: pass %0d configured at cycle %0d: %0d layers, Cin0 %0d, H %0d, west %0d, east %0d", label, pass,
             cycle, pass_layers[pass], pass_channels[pass][0], pass_rows[pass][0], pass_west[pass], pass_east[pass]);
    if (!west_link || !pass_west[pass])
      return;

    // judge the start of the pass before, which has drained
    if (start_pass >= 0)
      judge_start(start_pass);
    start_pass = pass;
    for (int l = 0; l < 4; l++)
      start_row_base[pass][l] = west_released[l];

    for (int l = 0; l < pass_layers[pass]; l++)
      for (int r = 0; r < pass_rows[pass][l]; r++) begin
        west_released[l]++;
        west_sizes[l].push_back(pass_channels[pass][l]);
      end
  endfunction

  // West credits that a pass grants at its start, against min(R, H) on each layer and none beyond the last
  function automatic void judge_start(input int pass);
    int expected [4];
    bit wrong;
    if (start_judged[pass])
      return;
    start_judged[pass] = 1'b1;
    wrong = 1'b0;
    for (int l = 0; l < 4; l++) begin
      expected[l] = 0;
      if (l < pass_layers[pass])
        expected[l] = pass_rows[pass][l] < pass_ring[pass][l] ? pass_rows[pass][l] : pass_ring[pass][l];
      wrong |= start_credits[pass][l] != expected[l];
    end
    $display("%s: pass %0d granted %0d %0d %0d %0d west credits at its start", label, pass, start_credits[pass][0],
             start_credits[pass][1], start_credits[pass][2], start_credits[pass][3]);
    if (wrong)
      report_error($sformatf("%s: pass %0d granted %0d %0d %0d %0d west credits at its start, min(R, H) gives %0d %0d %0d %0d",
                             label, pass, start_credits[pass][0], start_credits[pass][1], start_credits[pass][2],
                             start_credits[pass][3], expected[0], expected[1], expected[2], expected[3]));
  endfunction

  // Close the start of each layer of the pass once the copy could have freed a row of it. No row is freed before
  // the emulated neighbour has sent three rows, and the last word of the third takes HALO_HOP cycles to the store.
  function automatic void close_start();
    int pass;
    bit open;
    pass = start_pass;
    if (pass < 0 || start_judged[pass])
      return;
    open = 1'b0;
    for (int l = 0; l < pass_layers[pass]; l++) begin
      if (start_close[pass][l] < 0
          && west_rows_sent[l] - (west_left[l] > 0 ? 1 : 0) - start_row_base[pass][l] >= 3)
        start_close[pass][l] = cycle + longint'(HALO_HOP);
      if (start_close[pass][l] < 0 || cycle <= start_close[pass][l])
        open = 1'b1;
    end
    if (!open)
      judge_start(pass);
  endfunction

  function automatic void check_egress_beat(input logic [65:0] beat);
    egress_seen++;
    note_progress();
    case (egress_mode)
      EXACT: begin
        logic [65:0] expected;
        expected = egress_next < egress_count ? egress[egress_next][65:0] : '1;

        // HALO_ERROR for the corrupted tag, at a group-row boundary ahead of the pass's last data beat
        if (bad_tag_sent && !halo_error_seen && beat[65] && beat[7:0] == 8'd4 && beat !== expected) begin
          halo_error_seen = 1'b1;
          $display("%s: status beat at cycle %0d: %s, %0d group-rows after the corrupted tag", label, cycle,
                   status_text(beat[63:0]), halo_error_rows);
          if (beat !== {2'b11, 48'd0, 4'b0000, 4'b0001, 8'd4})
            report_error($sformatf("%s: HALO_ERROR for a tag mismatch on layer 0: expected %s, seen %s", label,
                                   beat_text({2'b11, 48'd0, 4'b0000, 4'b0001, 8'd4}), beat_text(beat)));
          if (egress_next >= egress_count || expected[65])
            report_error($sformatf("%s: HALO_ERROR after the last data beat of the pass", label));
          if (halo_error_rows > 2)
            report_error($sformatf("%s: HALO_ERROR %0d group-rows after the corrupted tag, 2 at most", label,
                                   halo_error_rows));
          return;
        end
        if (bad_tag_sent && !halo_error_seen && !beat[65] && beat[64] && cycle > bad_tag_cycle + 5)
          halo_error_rows++;

        // overrun from the late west word: a HALO_ERROR ahead of PASS_DONE, and the flag in PASS_DONE
        if (late_armed && egress_next == late_done_index) begin
          logic [65:0] flagged;
          flagged = {2'b11, 48'd0, 8'd0, 8'd4};
          flagged[12 + late_layer] = 1'b1;
          if (late_sent && !late_error_seen && beat[65] && beat[7:0] == 8'd4) begin
            late_error_seen = 1'b1;
            $display("%s: status beat at cycle %0d: %s, after the late west word of cycle %0d", label, cycle,
                     status_text(beat[63:0]), late_sent_cycle);
            if (beat !== flagged)
              report_error($sformatf("%s: HALO_ERROR for an overrun on layer %0d: expected %s, seen %s", label,
                                     late_layer, beat_text(flagged), beat_text(beat)));
            return;
          end
          late_checked = 1'b1;
          if (late_error_seen)
            expected[12 + late_layer] = 1'b1;
          else if (late_sent && late_sent_cycle + HALO_HOP < done_first_cycle)
            report_error($sformatf("%s: west word with no credit sent at cycle %0d, PASS_DONE offered at cycle %0d without a HALO_ERROR",
                                   label, late_sent_cycle, done_first_cycle));
          $display("%s: late west word offset %0d: sent at cycle %0d, PASS_DONE offered at cycle %0d, overrun %s",
                   label, late_word, late_sent ? late_sent_cycle : -1, done_first_cycle,
                   late_error_seen ? "reported" : "not reported");
        end
        if (bad_tag_sent && !bad_tag_done && expected[65] && expected[7:0] == 8'd1) begin
          bad_tag_done = 1'b1;
          expected[8] = 1'b1;
          if (!halo_error_seen)
            report_error($sformatf("%s: PASS_DONE without a HALO_ERROR beat after the corrupted tag", label));
        end

        if (egress_next >= egress_count)
          report_error($sformatf("%s: egress beat %0d beyond the %0d expected: %s", label, egress_next,
                                 egress_count, beat_text(beat)));
        else if (beat !== expected)
          report_error($sformatf("%s: egress beat %0d: expected %s, seen %s", label, egress_next,
                                 beat_text(expected), beat_text(beat)));
        if (beat[65]) begin
          $display("%s: status beat %0d at cycle %0d: %s", label, egress_next, cycle, status_text(beat[63:0]));
          if (beat[7:0] == 8'd1 || beat[7:0] == 8'd2) begin
            if (status_index < PASS_MAX)
              pass_done_at[status_index] = cycle;
            if (row_rate && beat[7:0] == 8'd1 && status_index < pass_count)
              judge_rate(status_index);
            rate_ends.delete();
            status_index++;
          end
        end else if (beat[64]) begin
          rate_ends.push_back(cycle);
          if (row_count == 0)
            row_first = cycle;
          else if (cycle - row_last > row_gap_max)
            row_gap_max = cycle - row_last;
          row_last = cycle;
          row_count++;
        end
        egress_next++;
      end
      SILENT:
        report_error($sformatf("%s: egress beat where none may come: %s", label, beat_text(beat)));
      HALO_FAULT: begin
        if (beat[65]) begin
          $display("%s: status beat at cycle %0d: %s", label, cycle, status_text(beat[63:0]));
          if (!beat[64] || beat[63:16] != '0)
            report_error($sformatf("%s: malformed status beat %s", label, beat_text(beat)));
          if (beat[7:0] == 8'd4 || beat[7:0] == 8'd1)
            fault_flags |= beat[15:8];
          if (beat[7:0] == 8'd4 && beat[15:8] != '0)
            halo_faults++;
          else if (beat[7:0] == 8'd1)
            pass_done_seen++;
          else
            report_error($sformatf("%s: unexpected status beat %s", label, beat_text(beat)));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void take_east_word(input logic [23:0] word);
    int l;
    l = int'(word[23:22]);
    note_progress();
    if (east_pass < 0 || l >= pass_layers[east_pass]) begin
      report_error($sformatf("%s: east halo word %06h with no row expected on layer %0d", label, word, l));
      return;
    end
    if (east_in_row[l] == 0) begin
      if (east_rows[l] >= east_pulses[l])
        report_error($sformatf("%s: east halo row %0d of layer %0d sent without a credit (%0d credits given)",
                               label, east_rows_done[l], l, east_pulses[l]));
      east_rows[l]++;
    end
    if (east_ptr[l] >= east_count[l])
      report_error($sformatf("%s: east halo word %06h on layer %0d beyond the %0d expected", label, word, l,
                             east_count[l]));
    else if (word !== east_words[l][east_ptr[l]][23:0])
      report_error($sformatf("%s: east halo word %0d of layer %0d (row %0d, channel %0d): expected %06h, seen %06h",
                             label, east_ptr[l], l, east_rows_done[l], east_in_row[l],
                             east_words[l][east_ptr[l]][23:0], word));
    east_ptr[l]++;
    east_in_row[l]++;
    if (east_in_row[l] < pass_channels[east_pass][l])
      return;

    // row complete: grant a credit for each row that the neighbour frees now
    east_in_row[l] = 0;
    east_rows_done[l]++;
    while (east_freed[l] < rows_freed(east_rows_done[l], pass_pool[east_pass][l])) begin
      east_freed[l]++;
      if (east_granted[l] < pass_rows[east_pass][l]) begin
        east_due[l].push_back('{cycle + neighbour_wait(), east_pass});
        east_granted[l]++;
      end
    end
    for (int k = 0; k < pass_layers[east_pass]; k++)
      if (east_rows_done[k] < pass_rows[east_pass][k])
        return;
    open_east_pass(east_pass_from(east_pass + 1));
  endfunction

  // Each credit belongs to the oldest configured pass with rows of that layer left to grant.
  function automatic void take_west_credit(input int l);
    int pass;
    pass = -1;
    note_progress();
    for (int k = 0; k < configured_total; k++) begin
      int p;
      p = configured_list[k];
      if (pass_accepted[p] && pass_west[p] && l < pass_layers[p] && west_granted[p][l] < pass_rows[p][l]) begin
        pass = p;
        break;
      end
    end
    if (pass < 0) begin
      if (start_pass >= 0 && l >= pass_layers[start_pass])
        start_credits[start_pass][l]++;
      report_error($sformatf("%s: west credit on layer %0d with no row of a pass with a west neighbour left to grant",
                             label, l));
      return;
    end
    if (start_close[pass][l] < 0 || cycle <= start_close[pass][l])
      start_credits[pass][l]++;
    west_granted[pass][l]++;
    west_credits[l]++;
    if (west_credits[l] - west_rows_sent[l] > pass_ring[pass][l])
      report_error($sformatf("%s: %0d west credits outstanding on layer %0d, more than its ring of %0d rows",
                             label, west_credits[l] - west_rows_sent[l], l, pass_ring[pass][l]));
    else
      west_due[l].push_back(cycle + neighbour_wait());
  endfunction

  always @(posedge strobe) begin
    logic [65:0] beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (!rst_n) begin
      // outputs during reset
      if (reset_seen && ({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, west_credit, east_halo_valid} !== '0
                         || m_axis_tdata !== '0 || east_halo_data !== '0 || east_halo_tag !== '0))
        report_error($sformatf("%s: output not 0 in reset: tready %b, egress valid %b data %h, credit %b, halo valid %b",
                               label, s_axis_tready, m_axis_tvalid, m_axis_tdata, west_credit, east_halo_valid));
      reset_seen = 1'b1;
      ready_pending = 1'b1;
      release_age = 0;
      release_low = scan_mode ? SCAN_RELEASE_LOW : RELEASE_LOW;
      release_high = scan_mode ? SCAN_RELEASE_HIGH : RELEASE_HIGH;
      clear_observer();
    end else if (reset_seen) begin

      // no unknown outputs after reset
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata}))
        report_error($sformatf("%s: unknown stream output: tready %b, tvalid %b, tlast %b, tuser %b, tdata %h",
                               label, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata));
      if ($isunknown({west_credit, east_halo_valid, east_halo_tag, east_halo_data}))
        report_error($sformatf("%s: unknown halo output: credit %b, valid %b, tag %h, data %h", label, west_credit,
                               east_halo_valid, east_halo_tag, east_halo_data));

      // outputs held until the synchronizer releases, then ready at the measured sample
      if (ready_pending) begin
        release_age++;
        if (release_age <= release_low
            && ({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, west_credit, east_halo_valid} !== '0
                || m_axis_tdata !== '0 || east_halo_data !== '0 || east_halo_tag !== '0)) begin
          report_error($sformatf("%s: output not 0 at sample %0d after rst_n rose, before the reset is released: tready %b, egress valid %b, credit %b, halo valid %b",
                                 label, release_age, s_axis_tready, m_axis_tvalid, west_credit, east_halo_valid));
          ready_pending = 1'b0;
        end else if (s_axis_tready === 1'b1) begin
          ready_pending = 1'b0;
          if (!release_shown)
            $display("%s: s_axis_tready first high at sample %0d after rst_n rose (cycle %0d)", label, release_age,
                     cycle);
          release_shown = 1'b1;
        end else if (release_age >= release_high) begin
          report_error($sformatf("%s: s_axis_tready still low at sample %0d after rst_n rose", label, release_age));
          ready_pending = 1'b0;
        end
      end

      // note when each PASS_DONE is first offered
      if (m_axis_tvalid === 1'b1 && !egress_waiting && m_axis_tuser === 1'b1 && m_axis_tdata[7:0] == 8'd1) begin
        done_first_cycle = cycle;
        if (done_offers < accepted_total)
          done_offered[accepted_list[done_offers]] = 1'b1;
        done_offers++;
      end

      // ingress handshake
      in_taken = s_axis_tvalid && s_axis_tready === 1'b1;
      if (in_taken) begin
        note_progress();
        if (!offering_pixel) begin
          int drain;
          int pass;
          in_accepted++;

          // Beats after the last pixel beat of a pass wait until its PASS_DONE is offered.
          drain = beat_drain[in_next];
          if (drain >= 0 && !done_offered[drain]) begin
            int ahead;
            ahead = in_next - pass_pixel_end[drain];
            if (ahead > ahead_of_drain)
              ahead_of_drain = ahead;
            if (ahead > (ingress[in_next][129] ? CONFIG_AHEAD : PIXEL_DRAIN_AHEAD))
              report_error($sformatf("%s: %s beat %0d accepted %0d beats after the last pixel beat of pass %0d, before its PASS_DONE",
                                     label, ingress[in_next][129] ? "configuration" : "pixel", in_next, ahead, drain));
          end

          // Pixel beats need a layer-0 credit for their row.
          pass = beat_pass[in_next];
          if (pass >= 0 && east_link && pass_east[pass]
              && beat_ordinal[in_next] + 1 - east_delivered[pass][0] * pass_channels[pass][0] > ahead_of_credits)
            ahead_of_credits = beat_ordinal[in_next] + 1 - east_delivered[pass][0] * pass_channels[pass][0];
          if (pass >= 0 && east_link && pass_east[pass]
              && beat_ordinal[in_next] + 1 > east_delivered[pass][0] * pass_channels[pass][0] + CREDIT_AHEAD)
            report_error($sformatf("%s: pixel beat %0d of pass %0d (row %0d) accepted with %0d layer-0 credits given",
                                   label, beat_ordinal[in_next], pass, beat_ordinal[in_next] / pass_channels[pass][0],
                                   east_delivered[pass][0]));

          // Ring slots are judged from the west credits of layer 0, which the copy grants as it frees them.
          if (pass >= 0 && west_link && pass_west[pass]) begin
            ring_cycle.push_back(cycle);
            ring_pass.push_back(pass);
            ring_ordinal.push_back(beat_ordinal[in_next]);
          end

          if (next_pass < pass_count && in_next == pass_header[next_pass]) begin
            pass_configured(next_pass);
            next_pass++;
          end
        end
      end

      // egress beats, held steady while waiting
      if (egress_waiting && (m_axis_tvalid !== 1'b1 || beat !== egress_held))
        report_error($sformatf("%s: egress beat withdrawn or changed while waiting: was %s, now valid %b %s", label,
                               beat_text(egress_held), m_axis_tvalid, beat_text(beat)));
      egress_waiting = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      egress_held = beat;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        check_egress_beat(beat);

      // hold the pass's last data beat and send a west word with no credit around its release
      if (late_word >= 0 && !late_armed && egress_mode == EXACT && late_done_index > 0
          && egress_next == late_done_index - 1) begin
        late_armed = 1'b1;
        late_hold_until = cycle + 1 + LATE_HOLD;
        late_send_at = cycle + 1 + late_word;
      end

      // halo link
      if (east_halo_valid === 1'b1 && east_link)
        take_east_word({east_halo_tag, east_halo_data});
      if (west_link) begin
        for (int l = 0; l < 4; l++)
          if (west_credit[l] === 1'b1)
            take_west_credit(l);
        close_start();
      end

      // pixel beats against freed ring slots
      while (ring_cycle.size() > 0 && ring_cycle[0] + longint'(CREDIT_LAG) <= cycle) begin
        int pass;
        int allowed;
        pass = ring_pass.pop_front();
        allowed = west_granted[pass][0] * pass_channels[pass][0] + SLOT_AHEAD;
        if (ring_ordinal[0] + 1 - (allowed - SLOT_AHEAD) > ahead_of_slots)
          ahead_of_slots = ring_ordinal[0] + 1 - (allowed - SLOT_AHEAD);
        if (ring_ordinal[0] + 1 > allowed)
          report_error($sformatf("%s: pixel beat %0d of pass %0d accepted at cycle %0d with %0d layer-0 ring slots freed by cycle %0d",
                                 label, ring_ordinal[0], pass, ring_cycle[0], west_granted[pass][0], cycle));
        void'(ring_cycle.pop_front());
        void'(ring_ordinal.pop_front());
      end

      // initial east credits once the pass is reached
      if (east_link && east_pass >= 0 && !east_open && in_next >= pass_header[east_pass]
          && feed_to > pass_header[east_pass]) begin
        for (int l = 0; l < pass_layers[east_pass]; l++) begin
          east_granted[l] = pass_rows[east_pass][l] < pass_ring[east_pass][l] ? pass_rows[east_pass][l] : pass_ring[east_pass][l];
          for (int k = 0; k < east_granted[l]; k++)
            east_due[l].push_back('{cycle + neighbour_wait(), east_pass});
        end
        east_open = 1'b1;
      end
    end
  end

  // All work of the fed beats done
  function automatic bit finished();
    if (!rst_n || reset_left > 0 || reset_request > 0)
      return 1'b0;
    if (in_next < feed_to || s_axis_tvalid)
      return 1'b0;
    if (egress_mode == EXACT && feed_to == ingress_count && egress_next < egress_count)
      return 1'b0;
    if (east_link && feed_to == ingress_count && east_pass >= 0)
      return 1'b0;
    for (int l = 0; l < 4; l++)
      if (west_link && (west_rows_sent[l] < west_released[l] || west_left[l] > 0))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int sum_of(input int values [4]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  // Print the mean distance between group-rows and hold it and the largest to a bound
  function automatic void judge_figure(input string figure, input longint figure_max);
    longint mean;
    if (row_count < 2) begin
      report_error($sformatf("%s: too few group-rows for a figure", label));
      return;
    end
    mean = (row_last - row_first + row_count - 2) / (row_count - 1);
    $display("%s: %0d group-rows, mean %0d cycles apart, largest gap %0d", label, row_count, mean, row_gap_max);
    $display("FIGURE %s %0d", figure, mean);
    if (figure_max > 0 && (mean > figure_max || row_gap_max > figure_max))
      report_error($sformatf("%s: %s: group-rows %0d cycles apart on average, %0d at most; the bound is %0d",
                             label, figure, mean, row_gap_max, figure_max));
  endfunction

  // Hold the output rows of a pass to the bound of its header, over the middle half of the image
  function automatic void judge_rate(input int pass);
    longint rows;
    longint groups;
    longint first;
    longint last;
    longint span;
    longint tenths;
    string name;
    rows = longint'(pass_out_rows[pass]);
    groups = longint'(pass_out_groups[pass]);
    name = $sformatf("%s%s_p%0d", case_label, rate_suffix, pass);
    if (rows < 4 || longint'(rate_ends.size()) != rows * groups) begin
      report_error($sformatf("%s: %s: %0d group-rows seen for %0d output rows of %0d groups, no rate figure", label,
                             name, rate_ends.size(), rows, groups));
      return;
    end
    first = rows / 4;
    last = first + rows / 2;
    span = rate_ends[(last + 1) * groups - 1] - rate_ends[(first + 1) * groups - 1];
    tenths = (10 * span + last - first - 1) / (last - first);
    $display("%s: pass %0d, output rows %0d to %0d of %0d: %0d cycles, %0d.%0d a row, bound %0d", label, pass, first,
             last, rows, span, tenths / 10, tenths % 10, pass_bound[pass]);
    $display("FIGURE %s %0d.%0d", name, tenths / 10, tenths % 10);
    $display("FIGURE %s_bound %0d", name, pass_bound[pass]);
    if (span > longint'(pass_bound[pass]) * (last - first))
      report_error($sformatf("%s: %s: output rows %0d.%0d cycles apart on average, the bound is %0d", label, name,
                             tenths / 10, tenths % 10, pass_bound[pass]));
  endfunction

  // Checks at the end of a case
  function automatic void final_checks();
    $display("%s: at most %0d beats accepted ahead of a PASS_DONE, %0d ahead of layer-0 credits, %0d ahead of ring slots",
             label, ahead_of_drain, ahead_of_credits, ahead_of_slots);
    if (west_link)
      $display("%s: %0d west halo words sent under %0d west credits", label, sum_of(west_ptr), sum_of(west_credits));
    if (east_link)
      $display("%s: %0d east halo words checked, %0d east credits given", label, sum_of(east_ptr), sum_of(east_pulses));
    if (late_word >= 0 && late_done_index >= 0 && !late_checked)
      report_error($sformatf("%s: the late west word was not judged", label));
    if (bad_tag >= 0 && !(bad_tag_sent && halo_error_seen && bad_tag_done))
      report_error($sformatf("%s: corrupted tag sent %0d, HALO_ERROR seen %0d, flagged PASS_DONE seen %0d", label,
                             bad_tag_sent, halo_error_seen, bad_tag_done));
    if (start_pass >= 0)
      judge_start(start_pass);
    for (int l = 0; l < 4; l++) begin
      if (west_link && west_credits[l] != west_released[l])
        report_error($sformatf("%s: %0d west credits on layer %0d for %0d rows", label, west_credits[l], l,
                               west_released[l]));
      if (east_link && east_ptr[l] != east_count[l])
        report_error($sformatf("%s: %0d east halo words on layer %0d, %0d expected", label, east_ptr[l], l,
                               east_count[l]));
    end
  endfunction

endmodule

// Top level of the stripe bench
module cpe_stripe_tb;

  import cpe_tb_pkg::*;

  logic         core_clk;
  logic         strobe;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready;
  logic [15:0]  west_halo_data;
  logic [7:0]   west_halo_tag;
  logic         west_halo_valid;
  logic [3:0]   west_credit;
  logic [15:0]  east_halo_data;
  logic [7:0]   east_halo_tag;
  logic         east_halo_valid;
  logic [3:0]   east_credit;
  logic [7:0]   scan_out;
  logic         scan_mode;

  `CPE_STRIPE_TOP dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .west_halo_data  (west_halo_data),
    .west_halo_tag   (west_halo_tag),
    .west_halo_valid (west_halo_valid),
    .west_credit     (west_credit),
    .east_halo_data  (east_halo_data),
    .east_halo_tag   (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit     (east_credit),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode)
  );

  cpe_tb_copy copy (
    .clk             (core_clk),
    .strobe          (strobe),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .west_halo_data  (west_halo_data),
    .west_halo_tag   (west_halo_tag),
    .west_halo_valid (west_halo_valid),
    .west_credit     (west_credit),
    .east_halo_data  (east_halo_data),
    .east_halo_tag   (east_halo_tag),
    .east_halo_valid (east_halo_valid),
    .east_credit     (east_credit),
    .scan_mode       (scan_mode)
  );

  cpe_tb_clock clock (
    .core_clk (core_clk),
    .strobe   (strobe)
  );

  // Reset one copy, and wait until it is released
  task automatic reset_copy(input int cycles, input int offer);
    copy.reset_offer = offer;
    copy.reset_request = cycles;
    do
      @(posedge core_clk);
    while (copy.reset_request > 0 || copy.reset_left > 0);
    $display("reset of %0d cycles released at cycle %0d", cycles, cycle);
  endtask

  // Run the loaded case from reset, with resets in mid-traffic, and check its figure
  task automatic run_case(input string name, input string points[$], input int reset_cycles, input string figure,
                          input longint figure_max);
    int offer;

    // start from reset, with the first beat offered at once
    copy.egress_mode = EXACT;
    copy.feed_to = copy.ingress_count;
    clock.quiet_expected = 1'b1;
    reset_copy(reset_cycles, OFFER_CASE);
    note_progress();
    clock.quiet_expected = 1'b0;

    // resets in mid-traffic, then the whole case again
    foreach (points[k]) begin
      int percent;
      percent = points[k].substr(1, points[k].len() - 1).atoi();
      forever begin
        @(posedge core_clk);
        if (copy.finished())
          break;
        if (points[k][0] == "i" && copy.in_accepted * 100 >= percent * copy.ingress_count)
          break;
        if (points[k][0] == "e" && copy.egress_next * 100 >= percent * copy.egress_count)
          break;
      end
      if (copy.finished())
        report_error($sformatf("reset point %s not reached before the case ended", points[k]));
      offer = k % 2 == 0 ? OFFER_PIXEL : OFFER_CASE;
      copy.reset_scan = points[k][points[k].len() - 1] == "s";
      $display("reset at %s (cycle %0d, %0d beats in, %0d out)%s, then a %s beat in the first cycle", points[k],
               cycle, copy.in_accepted, copy.egress_next, copy.reset_scan ? " in scan mode" : "", offer_text(offer));
      reset_copy(reset_cycles, offer);
      copy.reset_scan = 1'b0;
    end

    while (!copy.finished())
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    copy.final_checks();
    $display("case %s done at cycle %0d: %0d of %0d egress beats", name, cycle, copy.egress_next,
             copy.egress_count);

    if (figure != "")
      copy.judge_figure(figure, figure_max);
  endtask

  initial begin
    string case_list;
    string cases_dir;
    string reset_list;
    string figure;
    string names[$];
    string points[$];
    int seed;
    int reset_cycles;
    longint figure_max;
    int ingress_gaps;
    int egress_stall;
    int delay;
    int starve;
    int bad_tag;
    int credit_hold;
    string late_range;
    int late_first;
    int late_last;

    case_list = "workload";
    cases_dir = "tests/cases";
    reset_list = "";
    figure = "";
    seed = 1;
    reset_cycles = 2;
    figure_max = 0;
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("reset_at=%s", reset_list));
    void'($value$plusargs("figure=%s", figure));
    void'($value$plusargs("figure_max=%d", figure_max));
    void'($urandom(seed));

    ingress_gaps = 0;
    egress_stall = 0;
    delay = 4;
    starve = 0;
    void'($value$plusargs("ingress_gaps=%d", ingress_gaps));
    void'($value$plusargs("egress_stall=%d", egress_stall));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("starve=%d", starve));
    bad_tag = -1;
    void'($value$plusargs("bad_tag=%d", bad_tag));
    credit_hold = 0;
    void'($value$plusargs("credit_hold=%d", credit_hold));
    copy.row_rate = $test$plusargs("row_rate");
    late_range = "";
    late_first = -1;
    late_last = -1;
    if ($value$plusargs("late_word=%s", late_range)) begin
      late_first = late_range.atoi();
      late_last = late_first;
      for (int i = 0; i < late_range.len(); i++)
        if (late_range[i] == ":")
          late_last = late_range.substr(i + 1, late_range.len() - 1).atoi();
    end
    copy.label = "stripe";
    copy.bad_tag = bad_tag;
    copy.credit_hold = credit_hold;
    copy.ingress_gaps = ingress_gaps;
    copy.egress_stall = egress_stall;
    copy.neighbour_delay = delay;
    copy.starve = starve;
    split_list(case_list, names);
    split_list(reset_list, points);
    $display("cpe_stripe bench: cases %s, seed %0d, period %0.3f ns, ingress gaps %0d%%, egress stalls %0d%%, starve %0d",
             case_list, seed, clock.period_ns, copy.ingress_gaps, copy.egress_stall, copy.starve);

    // Each late word offset runs the cases again, and so does each held credit line.
    for (int late = late_first; late <= late_last; late++)
      foreach (names[n]) begin
        copy.late_word = late;
        copy.feed_to = 0;
        copy.load_case({cases_dir, "/", names[n]}, "");
        if (errors > 0)
          finish_bench();
        for (int line = credit_hold > 0 ? 0 : -1; line < (credit_hold > 0 ? copy.east_layers() : 0); line++)
          for (int spacing = 1; spacing <= (line >= 0 ? 2 : 1); spacing++) begin
            copy.hold_line = line;
            copy.hold_spacing = spacing;
            if (line >= 0)
              $display("case %s with the credits of line %0d held until the copy stalls, then given every %0d cycles",
                       names[n], line, spacing);
            run_case(names[n], points, reset_cycles, figure, figure_max);
          end
      end

    finish_bench();
  end

endmodule
