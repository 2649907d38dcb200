`timescale 1ns/1ps

// Directed tests of a fabric reset as a lane ends a group and a core reset late in a fab_clk cycle.
module edec_tb_resets;
  import edec_tb_resets_cases::*;

  localparam real FabPeriod = 1.25;
  localparam real FabOffset = 0.377;
  // the bitstream ports' output budget
  localparam real OutputBudget = 0.56;
  localparam int WatchdogCycles = 3000;
  localparam int FailedWatchdogCycles = 400;
  localparam int TailCycles = 100;

  // end marker rules of the case data
  localparam int RuleExact = 0;
  localparam int RuleEither = 1;
  localparam int RuleAborted = 2;

  // fabric reset sweep, offsets from A's end marker as the first trial gives it
  localparam real FabricPulse = 1.0;
  localparam real FabricFrom = -14.0;
  localparam real FabricStep = 0.1;
  localparam int FabricTrials = 161;

  // core reset sweep, ps before the fab_clk edge
  localparam int FallStep = 20;
  localparam real CoreHold = 20.0;

  // clocks and resets
  real  core_period;
  bit   clocks_on;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  // dut ports
  logic             bs_valid;
  logic [63:0]      bs_data;
  logic             bs_ready;
  logic [3:0]       bs_room;
  logic [3:0]       tok_valid;
  logic [3:0][31:0] tok_value;
  logic [3:0][7:0]  tok_ctx;
  logic [3:0]       tok_credit;
  logic [15:0]      scan_out;

  edec dut (
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .bs_valid    (bs_valid),
    .bs_data     (bs_data),
    .bs_ready    (bs_ready),
    .bs_room     (bs_room),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tok0_valid  (tok_valid[0]),
    .tok0_value  (tok_value[0]),
    .tok0_ctx    (tok_ctx[0]),
    .tok0_credit (tok_credit[0]),
    .tok1_valid  (tok_valid[1]),
    .tok1_value  (tok_value[1]),
    .tok1_ctx    (tok_ctx[1]),
    .tok1_credit (tok_credit[1]),
    .tok2_valid  (tok_valid[2]),
    .tok2_value  (tok_value[2]),
    .tok2_ctx    (tok_ctx[2]),
    .tok2_credit (tok_credit[2]),
    .tok3_valid  (tok_valid[3]),
    .tok3_value  (tok_value[3]),
    .tok3_ctx    (tok_ctx[3]),
    .tok3_credit (tok_credit[3]),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    int period_ps;
    int high_ps;

    core_clk = 1'b0;
    wait (clocks_on);
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (clocks_on);
    #(FabOffset);
    forever begin
      #(FabPeriod / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // trial state
  string   case_name;
  int      trial;
  bit      active;
  bit      port_watch;
  longint  core_cycle;
  longint  progress_cycle;
  realtime fab_edge_time;

  // checks failed in this trial, each with its first message
  string   trial_checks [string];
  bit      trial_failed;

  // per case: trials failed by each check, and its first message
  int      case_check_trials [string];
  string   case_check_first [string];
  int      case_trials_failed;

  initial begin
    active = 1'b0;
    port_watch = 1'b0;
    core_cycle = 0;
    progress_cycle = 0;
    fab_edge_time = 0.0;
    trial = 0;
    trial_failed = 1'b0;
  end

  function automatic void fail(input string check, input string message);
    if (!trial_checks.exists(check)) begin
      trial_checks[check] = message;
      $display("%10.3f ns  trial %0d fails [%s]: %s", $realtime, trial, check, message);
    end
    trial_failed = 1'b1;
  endfunction

  // read DMA

  logic [63:0] dma_words [$];
  int          dma_index;
  bit          ready_view;

  // the core reset's edge: the fall comes before the edge after dma_index reaches fall_word
  bit          fall_armed;
  int          fall_word;
  event        fall_due;
  bit          fall_reached;
  bit          fall_watch;
  realtime     fall_time;
  bit          fall_edge_seen;
  bit          fall_edge_moved;
  int          fall_edges;

  initial begin
    dma_index = 0;
    ready_view = 1'b0;
    fall_armed = 1'b0;
    fall_watch = 1'b0;
    fall_edges = 0;
    fall_time = 1.0e12;
    bs_valid = 1'b0;
    bs_data = '0;
  end

  always begin
    @(posedge fab_clk);
    #(FabPeriod - OutputBudget);
    ready_view = bs_ready === 1'b1;
  end

  always @(posedge fab_clk) begin
    fab_edge_time = $realtime;
  end

  always @(posedge fab_clk or negedge fab_rst_n) begin
    bit moved;

    if (fab_rst_n !== 1'b1) begin
      bs_valid <= 1'b0;
      dma_words.delete();
      dma_index = 0;
    end else begin
      moved = bs_valid === 1'b1 && ready_view;

      if (port_watch && bs_ready !== ready_view) begin
        fail("ready view", $sformatf("bs_ready was %b 560 ps before the fab_clk edge at %0.3f ns and %b at it, so the DMA %s word %0d and the block %s",
                                     ready_view, $realtime, bs_ready, moved ? "counts" : "holds",
                                     dma_index, bs_ready === 1'b1 ? "may take it" : "does not take it"));
      end
      if (fall_watch && !fall_edge_seen && $realtime > fall_time) begin
        fall_edge_seen = 1'b1;
        fall_edge_moved = moved;
      end

      if (moved) begin
        dma_index++;
        progress_cycle = core_cycle;
        if (fall_armed && dma_index == fall_word) begin
          fall_armed = 1'b0;
          fall_reached = 1'b1;
          -> fall_due;
        end
      end
      if (dma_index < dma_words.size()) begin
        bs_valid <= 1'b1;
        bs_data  <= dma_words[dma_index];
      end else begin
        bs_valid <= 1'b0;
      end
    end
  end

  // bs_ready and bs_room change only at fab_clk edges, and are low from the
  // fourth edge after core_rst_n falls
  always @(bs_ready or bs_room) begin
    if (port_watch && fab_rst_n === 1'b1 && $realtime != fab_edge_time) begin
      fail("port timing", $sformatf("bs_ready %b bs_room %b changed at %0.3f ns, %0d ps before a fab_clk edge, with no fabric reset",
                                    bs_ready, bs_room, $realtime, int'((fab_edge_time + FabPeriod - $realtime) * 1000.0)));
    end
  end

  always @(posedge fab_clk) begin
    if (fall_watch && core_rst_n === 1'b0 && $realtime > fall_time) begin
      fall_edges++;
      if (fall_edges >= 4 && (bs_ready !== 1'b0 || bs_room !== 4'd0)) begin
        fail("reset window", $sformatf("bs_ready %b bs_room %b at fab_clk edge %0d after core_rst_n fell", bs_ready, bs_room,
                                       fall_edges));
      end
    end
  end

  // expected tokens
  logic [39:0] want [4][$];
  int          group_stop [4][$];
  int          group_rule [4][$];
  string       group_name [4][$];
  bit [33:0]   status_want [$];
  logic [31:0] status_extra [$];
  int          tokens_checked;
  bit          exact_only;

  // what each stream sent
  int          group_at [4];
  int          value_at [4];
  int          group_sent [4];
  int          aborted_markers [4];
  int          aborted_words [4];
  logic [31:0] ended_marker [4][$];
  realtime     first_value_time [4][$];
  realtime     marker_time [4][$];

  function automatic string token_text(input logic [7:0] ctx, input logic [31:0] value);
    if (ctx == 8'd254) begin
      return $sformatf("end marker %h", value);
    end
    return $sformatf("ctx %0d value %h", ctx, value);
  endfunction

  function automatic string group_text(input int n, input int group);
    return $sformatf("stream %0d %s", n, group_name[n][group]);
  endfunction

  function automatic void clear_expected();
    status_want.delete();
    status_extra.delete();
    tokens_checked = 0;
    for (int n = 0; n < 4; n++) begin
      want[n].delete();
      group_stop[n].delete();
      group_rule[n].delete();
      group_name[n].delete();
      ended_marker[n].delete();
      first_value_time[n].delete();
      marker_time[n].delete();
      group_at[n] = 0;
      value_at[n] = 0;
      group_sent[n] = 0;
      aborted_markers[n] = 0;
      aborted_words[n] = 0;
    end
  endfunction

  function automatic void expect_token(input logic [45:0] token);
    int n;
    int segment;

    n = int'(token[41:40]);
    segment = int'(token[43:42]);
    if (token[39:32] == 8'd255) begin
      status_want.push_back({2'(segment), token[31:0]});
      return;
    end
    want[n].push_back(token[39:0]);
    if (token[39:32] == 8'd254) begin
      group_stop[n].push_back(want[n].size() - 1);
      group_rule[n].push_back(int'(token[45:44]));
      group_name[n].push_back($sformatf("group %0d", group_stop[n].size() - 1));
    end
  endfunction

  function automatic bit expected_done();
    for (int n = 0; n < 4; n++) begin
      if (group_at[n] < group_stop[n].size() || aborted_words[n] != aborted_markers[n]) begin
        return 1'b0;
      end
    end
    return status_want.size() == 0;
  endfunction

  function automatic string where();
    string text;

    text = $sformatf("input at word %0d of %0d, bs_ready %b", dma_index, dma_words.size(), bs_ready);
    for (int n = 0; n < 4; n++) begin
      if (group_at[n] < group_stop[n].size()) begin
        text = {text, $sformatf("; %s at value %0d", group_text(n, group_at[n]), group_sent[n])};
      end
    end
    if (status_want.size() > 0) begin
      text = {text, $sformatf("; status word %h not seen", status_want[0][31:0])};
    end
    return text;
  endfunction

  function automatic void take_status(input logic [31:0] word);
    for (int i = 0; i < status_want.size(); i++) begin
      if (status_want[i][31:0] == word) begin
        status_want.delete(i);
        return;
      end
    end
    if (word[7:0] == 8'd7 && word[31:10] == '0) begin
      aborted_words[word[9:8]]++;
      return;
    end
    status_extra.push_back(word);
    fail("status words", $sformatf("status word %h at %0.3f ns was not expected", word, $realtime));
  endfunction

  function automatic void take(input int n, input logic [7:0] ctx, input logic [31:0] value);
    int group;
    int stop;
    logic [39:0] expected;
    bit normal;
    bit aborted;
    int rule;

    progress_cycle = core_cycle;
    tokens_checked++;
    if (n == 0 && ctx == 8'd255) begin
      take_status(value);
      return;
    end
    group = group_at[n];
    if (group >= group_stop[n].size()) begin
      fail("tokens", $sformatf("stream %0d sent %s after its %0d groups had ended", n, token_text(ctx, value),
                               group_stop[n].size()));
      return;
    end
    stop = group_stop[n][group];

    if (ctx != 8'd254) begin
      if (group_sent[n] == 0) begin
        first_value_time[n].push_back($realtime);
      end
      if (value_at[n] >= stop) begin
        fail("tokens", $sformatf("%s sent %s after all its %0d values", group_text(n, group), token_text(ctx, value),
                                 group_sent[n]));
      end else if ({ctx, value} !== want[n][value_at[n]]) begin
        expected = want[n][value_at[n]];
        fail("tokens", $sformatf("%s value %0d: got %s, expected %s", group_text(n, group), group_sent[n],
                                 token_text(ctx, value), token_text(expected[39:32], expected[31:0])));
      end
      value_at[n]++;
      group_sent[n]++;
      return;
    end

    if (group_sent[n] == 0) begin
      first_value_time[n].push_back(-1.0);
    end
    expected = want[n][stop];
    normal = value_at[n] == stop && value === expected[31:0];
    aborted = value[31] && value[30:0] == 31'(group_sent[n]) && !normal;
    rule = exact_only ? RuleExact : group_rule[n][group];
    if (rule == RuleAborted && normal) begin
      fail("aborted ending", $sformatf("%s ended normally with %h after all its %0d values, but it had not ended at the fabric reset, so it must end aborted with status word %h",
                                       group_text(n, group), value, group_sent[n], 32'h7 | n << 8));
    end else if (rule == RuleAborted && !aborted) begin
      fail("aborted ending", $sformatf("%s ended with %h after %0d values, expected %h", group_text(n, group), value,
                                       group_sent[n], 32'h8000_0000 | group_sent[n]));
    end else if (rule == RuleEither && !normal && !aborted) begin
      fail("aborted ending", $sformatf("%s ended with %h after %0d values, expected %h or %h", group_text(n, group), value,
                                       group_sent[n], expected[31:0], 32'h8000_0000 | group_sent[n]));
    end else if (rule == RuleExact && !normal) begin
      fail("tokens", $sformatf("%s ended with %h after %0d values, expected %h after %0d", group_text(n, group), value,
                               group_sent[n], expected[31:0], group_sent[n] + stop - value_at[n]));
    end
    if (aborted) begin
      aborted_markers[n]++;
    end
    ended_marker[n].push_back(value);
    marker_time[n].push_back($realtime);
    group_at[n]++;
    value_at[n] = stop + 1;
    group_sent[n] = 0;
  endfunction

  // credit receivers, each credit returned in the cycle after its token
  logic [3:0] credit_next;

  initial begin
    tok_credit = '0;
    credit_next = '0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    for (int n = 0; n < 4; n++) begin
      credit_next[n] = core_rst_n === 1'b1 && tok_valid[n] === 1'b1;
      if (active && credit_next[n]) begin
        take(n, tok_ctx[n], tok_value[n]);
      end
    end
  end

  always @(negedge core_clk) begin
    tok_credit = credit_next;
  end

  // trial steps

  task automatic start_trial();
    trial++;
    trial_checks.delete();
    trial_failed = 1'b0;
    active = 1'b0;
    port_watch = 1'b0;
    fall_watch = 1'b0;
    fall_armed = 1'b0;
    fall_time = 1.0e12;

    // both resets for several cycles of each clock, released apart
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #8.0;
    fab_rst_n = 1'b1;
    #0.71;
    core_rst_n = 1'b1;
    active = 1'b1;
    progress_cycle = core_cycle;
    wait_ready("fresh resets");
  endtask

  task automatic wait_ready(input string after);
    longint limit;

    limit = core_cycle + WatchdogCycles;
    while (bs_ready !== 1'b1 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (bs_ready !== 1'b1) begin
      fail("watchdog", $sformatf("bs_ready stayed low for %0d core cycles after the %s", WatchdogCycles, after));
    end
  endtask

  task automatic finish_trial();
    int limit;

    forever begin
      @(posedge core_clk);
      if (expected_done()) begin
        break;
      end
      limit = trial_failed ? FailedWatchdogCycles : WatchdogCycles;
      if (core_cycle - progress_cycle > limit) begin
        fail("watchdog", $sformatf("no word taken and no token sent for %0d core cycles: %s", limit, where()));
        break;
      end
    end
    repeat (TailCycles) @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      if (aborted_words[n] != aborted_markers[n]) begin
        fail("status words", $sformatf("%0d groups of stream %0d ended aborted and %0d status words %h came",
                                       aborted_markers[n], n, aborted_words[n], 32'h7 | n << 8));
      end
    end
    active = 1'b0;
    port_watch = 1'b0;
    fall_watch = 1'b0;
  endtask

  function automatic string verdict();
    string text;

    if (!trial_failed) begin
      text = $sformatf("%0d tokens as expected, passes", tokens_checked);
    end else if (status_extra.size() > 0) begin
      text = $sformatf("status words not expected: %s; fails", words_text(status_extra));
    end else begin
      text = "fails";
    end
    return text;
  endfunction

  function automatic string words_text(input logic [31:0] words [$]);
    string text;

    text = "";
    foreach (words[i]) begin
      text = i == 0 ? $sformatf("%h", words[i]) : $sformatf("%s %h", text, words[i]);
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic void count_trial();
    if (trial_failed) begin
      case_trials_failed++;
      foreach (trial_checks[check]) begin
        if (!case_check_trials.exists(check)) begin
          case_check_trials[check] = 0;
          case_check_first[check] = $sformatf("trial %0d: %s", trial, trial_checks[check]);
        end
        case_check_trials[check]++;
      end
    end
  endfunction

  function automatic void start_case(input string name);
    case_name = name;
    case_check_trials.delete();
    case_check_first.delete();
    case_trials_failed = 0;
    trial = 0;
  endfunction

  // the case verdict, with every check that failed and its first message
  function automatic bit end_case(input int trials, input string coverage);
    if (case_trials_failed == 0 && coverage == "") begin
      $display("case %s passes: %0d trials", case_name, trials);
      return 1'b1;
    end
    if (case_trials_failed == 0) begin
      $display("case %s fails: every trial passed, but %s", case_name, coverage);
      return 1'b0;
    end
    $display("case %s fails: %0d of %0d trials failed", case_name, case_trials_failed, trials);
    foreach (case_check_trials[check]) begin
      $display("case %s check %s failed in %0d trials, first in %s", case_name, check, case_check_trials[check],
               case_check_first[check]);
    end
    if (coverage != "") begin
      $display("case %s: also %s", case_name, coverage);
    end
    return 1'b0;
  endfunction

  // fabric_end: a fabric reset as lane 3 ends group A

  function automatic void load_fabric_end(input bit calibrate);
    clear_expected();
    exact_only = calibrate;
    foreach (FabricEndTokens[i]) begin
      expect_token(FabricEndTokens[i]);
    end
    group_name[3][0] = "group A";
    group_name[3][1] = "group B";
    group_name[3][2] = "group C";
    group_name[3][3] = "group after the reset";
  endfunction

  task automatic wait_first_value(input int n, output bit seen);
    longint limit;

    limit = core_cycle + WatchdogCycles;
    seen = 1'b0;
    while (core_cycle < limit && !seen) begin
      @(posedge core_clk);
      seen = first_value_time[n].size() > 0;
    end
    if (!seen) begin
      fail("watchdog", $sformatf("group A sent no value: %s", where()));
    end
  endtask

  task automatic run_fabric_end(input real shift, output bit passed);
    bit      seen;
    realtime span;
    realtime offset;
    realtime pulse_time;
    int      before_end;
    int      at_end;
    int      in_b;
    string   coverage;
    string   outcome;
    logic [31:0] marker_a;
    logic [31:0] marker_b;

    start_case("fabric_end");
    pulse_time = 0.0;

    // A's end marker relative to its first value, with no fabric reset
    start_trial();
    load_fabric_end(1'b1);
    foreach (FabricEndWords[i]) begin
      dma_words.push_back(FabricEndWords[i]);
    end
    finish_trial();
    count_trial();
    if (trial_failed) begin
      void'(end_case(1, "the trial with no fabric reset failed, so there is nothing to sweep"));
      passed = 1'b0;
      return;
    end
    span = marker_time[3][0] - first_value_time[3][0];
    $display("trial %0d: no fabric reset, A's end marker %0.3f ns after its first value; end markers %s; %s", trial, span,
             words_text(ended_marker[3]), verdict());

    before_end = 0;
    at_end = 0;
    in_b = 0;
    for (int step = 0; step < FabricTrials; step++) begin
      offset = span + FabricFrom + step * FabricStep + shift;
      start_trial();
      load_fabric_end(1'b0);
      for (int i = 0; i < FabricEndSplit; i++) begin
        dma_words.push_back(FabricEndWords[i]);
      end
      wait_first_value(3, seen);
      if (seen) begin
        #(offset);
        pulse_time = $realtime;
        fab_rst_n = 1'b0;
        #(FabricPulse);
        fab_rst_n = 1'b1;
        for (int i = FabricEndSplit; i < $size(FabricEndWords); i++) begin
          dma_words.push_back(FabricEndWords[i]);
        end
        wait_ready("fabric reset");
        finish_trial();
      end
      count_trial();

      // where the reset fell, from how A and B ended
      outcome = "A or B did not end";
      if (ended_marker[3].size() >= 2) begin
        marker_a = ended_marker[3][0];
        marker_b = ended_marker[3][1];
        if (marker_a[31]) begin
          before_end++;
          outcome = "A aborted";
        end else if (marker_b == 32'h8000_0000) begin
          at_end++;
          outcome = "A ended, B aborted before its first value";
        end else if (marker_b[31]) begin
          in_b++;
          outcome = "B aborted after its first value";
        end else begin
          outcome = "B not aborted";
        end
      end
      $display("trial %0d: fabric reset %0.3f ns after A's first value, %s; end markers %s; %s", trial,
               pulse_time - first_value_time[3][0], outcome, words_text(ended_marker[3]), verdict());
    end

    coverage = "";
    if (before_end == 0 || at_end == 0 || in_b == 0) begin
      coverage = $sformatf("the sweep does not cover A's end: A aborted in %0d trials, B before its first value in %0d, B after it in %0d",
                           before_end, at_end, in_b);
    end else begin
      $display("case fabric_end sweep: A aborted in %0d trials, B before its first value in %0d, B after it in %0d",
               before_end, at_end, in_b);
    end
    passed = end_case(FabricTrials + 1, coverage);
  endtask

  // core_fall cases: a core reset late in a fab_clk cycle, in mid-packet

  logic [63:0] fall_words [$];
  logic [45:0] fall_tokens [$];
  int          fall_split;

  function automatic void load_core_fall(input string name);
    fall_words.delete();
    fall_tokens.delete();
    if (name == "core_fall") begin
      foreach (CoreFallWords[i]) fall_words.push_back(CoreFallWords[i]);
      foreach (CoreFallTokens[i]) fall_tokens.push_back(CoreFallTokens[i]);
      fall_split = CoreFallSplit;
    end else begin
      foreach (CoreFallHeaderWords[i]) fall_words.push_back(CoreFallHeaderWords[i]);
      foreach (CoreFallHeaderTokens[i]) fall_tokens.push_back(CoreFallHeaderTokens[i]);
      fall_split = CoreFallHeaderSplit;
    end
  endfunction

  int fall_from;
  int fall_to;

  task automatic run_core_fall(input string name, output bit passed);
    int    trials;
    int    missed;
    string coverage;

    start_case(name);
    load_core_fall(name);
    trials = 0;
    missed = 0;
    for (int lead = fall_from; lead <= fall_to; lead += FallStep) begin
      trials++;
      start_trial();
      clear_expected();
      exact_only = 1'b1;
      foreach (fall_tokens[i]) begin
        expect_token(fall_tokens[i]);
      end
      for (int n = 0; n < 4; n++) begin
        if (group_name[n].size() > 0) begin
          group_name[n][0] = "group after the core reset";
        end
      end
      port_watch = 1'b1;
      fall_word = fall_split;
      fall_reached = 1'b0;
      fall_armed = 1'b1;
      foreach (fall_words[i]) begin
        dma_words.push_back(fall_words[i]);
      end

      fork
        @(fall_due);
        repeat (WatchdogCycles) @(posedge core_clk);
      join_any
      disable fork;
      if (!fall_reached) begin
        fail("watchdog", $sformatf("the DMA did not reach word %0d: %s", fall_split, where()));
        finish_trial();
        count_trial();
        continue;
      end
      #(FabPeriod - lead / 1000.0);
      fall_time = $realtime;
      fall_edges = 0;
      fall_edge_seen = 1'b0;
      fall_watch = 1'b1;
      core_rst_n = 1'b0;

      // what was due before the reset must have come
      for (int i = 0; i < status_want.size(); i++) begin
        if (status_want[i][33:32] == 2'd0) begin
          fail("status words", $sformatf("status word %h did not come before the core reset", status_want[i][31:0]));
          status_want.delete(i);
          i--;
        end
      end

      #(CoreHold);
      core_rst_n = 1'b1;
      if (!fall_edge_seen || !fall_edge_moved) begin
        missed++;
        fail("window", $sformatf("the DMA took no word at the first fab_clk edge after core_rst_n fell, so the trial tests nothing"));
      end
      wait_ready("core reset");
      finish_trial();
      count_trial();
      $display("trial %0d: core_rst_n fell %0d ps before the fab_clk edge due to take word %0d; %s", trial, lead, fall_split,
               verdict());
    end
    coverage = "";
    if (missed > 0) begin
      coverage = $sformatf("in %0d trials the core reset fell where the DMA took no word", missed);
    end
    passed = end_case(trials, coverage);
  endtask

  // main

  initial begin
    string only;
    string failed;
    real   shift;
    bit    passed;
    int    ran;

    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    only = "";
    void'($value$plusargs("case=%s", only));
    // moves the fabric reset sweep off A's end, for the bench's own test
    shift = 0.0;
    void'($value$plusargs("sweep_shift_ns=%f", shift));
    fall_from = 20;
    fall_to = 540;
    void'($value$plusargs("fall_from_ps=%d", fall_from));
    void'($value$plusargs("fall_to_ps=%d", fall_to));
    if (fall_from < 0 || fall_to >= int'(FabPeriod * 1000.0)) begin
      $display("BENCH FAIL +fall_from_ps and +fall_to_ps must lie within one fab_clk cycle");
      $finish;
    end

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    clocks_on = 1'b1;
    $display("edec_tb_resets: core_clk %0.3f ns, fab_clk %0.3f ns", core_period, FabPeriod);
    #5.0;

    failed = "";
    ran = 0;
    if (only == "" || only == "fabric_end") begin
      run_fabric_end(shift, passed);
      ran++;
      if (!passed) failed = {failed, " fabric_end"};
    end
    if (only == "" || only == "core_fall") begin
      run_core_fall("core_fall", passed);
      ran++;
      if (!passed) failed = {failed, " core_fall"};
    end
    if (only == "" || only == "core_fall_header") begin
      run_core_fall("core_fall_header", passed);
      ran++;
      if (!passed) failed = {failed, " core_fall_header"};
    end

    if (ran == 0) begin
      $display("BENCH FAIL no case named %s", only);
    end else if (failed != "") begin
      $display("BENCH FAIL cases%s", failed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
