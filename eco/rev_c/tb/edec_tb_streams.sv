`timescale 1ns/1ps

// Directed tests of stray credits, simple-code checks and the error mask, through edec's ports.
module edec_tb_streams;
  import edec_tb_streams_cases::*;

  localparam real FabPeriod = 1.25;
  localparam int Depth = 8;
  localparam int HoldCycles = 100;
  localparam int TailCycles = 200;
  localparam int QuietCycles = 2000;
  localparam int PhaseLimit = 20000;
  localparam int SweepEarly = 6;
  localparam int SweepLate = 1;
  localparam int SweepAttempts = 4;

  // clocks and resets
  real  core_period;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  bit   clocks_on;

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

  // clocks, at unrelated phases
  initial begin
    int period_ps;
    int high_ps;

    core_clk = 1'b0;
    wait (clocks_on);
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    #0.211;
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
    #0.613;
    forever begin
      #(FabPeriod / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // core cycles: cycle k ends at the rising edge that moves its token and
  // samples its credit
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // case state
  string       case_label;
  string       failure;
  logic [39:0] want [4][$];
  bit [31:0]   want_status [$];
  int          position [4];
  bit [31:0]   statuses [$];
  longint      last_token_cycle;
  bit          watching;

  function automatic void fail(input string reason);
    if (failure == "") begin
      failure = reason;
    end
  endfunction

  function automatic string token_text(input logic [7:0] ctx, input logic [31:0] value);
    if (ctx == 8'd254) begin
      return $sformatf("end marker %h", value);
    end
    return $sformatf("ctx %0d value %h", ctx, value);
  endfunction

  // read DMA: words in order, each offered until it is taken
  logic [63:0] dma_words [$];
  bit          dma_on;
  int          dma_next;
  int          dma_taken;
  longint      dma_taken_cycle [$];
  bit          dma_took;

  always @(posedge fab_clk) begin
    dma_took = bs_valid === 1'b1 && bs_ready === 1'b1;
    if (dma_took) begin
      dma_taken++;
      dma_taken_cycle.push_back(cycle);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_rst_n !== 1'b1 || !dma_on) begin
      bs_valid = 1'b0;
    end else if (bs_valid !== 1'b1 || dma_took) begin
      dma_took = 1'b0;
      if (dma_next < dma_words.size()) begin
        bs_data = dma_words[dma_next];
        bs_valid = 1'b1;
        dma_next++;
      end else begin
        bs_valid = 1'b0;
      end
    end
  end

  // Credit receivers of depth 8. A receiver frees an entry with each credit
  // while it holds a token; a credit at an edge where it holds none is stray,
  // and the token that moves at that edge is not yet held.
  int     held [4];
  int     peak [4];
  int     sent [4];
  bit     free [4];
  longint stray_cycle [4];
  int     stray_held [4];
  longint first_cycle [4];

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1 || !watching) begin
      tok_credit = '0;
      for (int n = 0; n < 4; n++) begin
        held[n] = 0;
      end
    end else begin
      if ($isunknown(tok_valid) || $isunknown(bs_ready)) begin
        fail($sformatf("tok_valid is %b and bs_ready %b in cycle %0d", tok_valid, bs_ready, cycle));
      end
      for (int n = 0; n < 4; n++) begin
        tok_credit[n] = (free[n] && held[n] > 0) || cycle == stray_cycle[n];
        if (tok_credit[n]) begin
          if (cycle == stray_cycle[n]) begin
            stray_held[n] = held[n];
          end
          if (held[n] > 0) begin
            held[n]--;
          end
        end
        if (tok_valid[n] === 1'b1) begin
          if (held[n] == Depth) begin
            fail($sformatf("stream %0d sent token %0d in cycle %0d while the receiver held %0d", n, sent[n] + 1, cycle,
                           Depth));
          end
          held[n]++;
          peak[n] = held[n] > peak[n] ? held[n] : peak[n];
          sent[n]++;
          if (first_cycle[n] < 0) begin
            first_cycle[n] = cycle;
          end
          last_token_cycle = cycle;
          take(n, tok_ctx[n], tok_value[n]);
        end
      end
    end
  end

  function automatic void take(input int n, input logic [7:0] ctx, input logic [31:0] value);
    logic [39:0] expected;

    if (n == 0 && ctx == 8'd255) begin
      statuses.push_back(value);
      return;
    end
    if (position[n] >= want[n].size()) begin
      fail($sformatf("stream %0d sent %s after its %0d expected tokens", n, token_text(ctx, value), want[n].size()));
      return;
    end
    expected = want[n][position[n]];
    if ({ctx, value} !== expected) begin
      fail($sformatf("stream %0d token %0d: got %s, expected %s", n, position[n], token_text(ctx, value),
                     token_text(expected[39:32], expected[31:0])));
    end
    position[n]++;
  endfunction

  // case data
  function automatic void load_case(input int index);
    logic [41:0] token;

    // tokens left over from the last trial are not judged against this one
    watching = 1'b0;
    dma_words.delete();
    for (int i = CaseWordStart[index]; i < CaseWordStart[index + 1]; i++) begin
      dma_words.push_back(CaseWords[i]);
    end
    want_status.delete();
    for (int n = 0; n < 4; n++) begin
      want[n].delete();
    end
    for (int i = CaseTokenStart[index]; i < CaseTokenStart[index + 1]; i++) begin
      token = CaseTokens[i];
      if (token[39:32] == 8'd255) begin
        want_status.push_back(token[31:0]);
      end else begin
        want[token[41:40]].push_back(token[39:0]);
      end
    end
  endfunction

  // index of the last packet's header among the case words
  function automatic int last_header();
    int index;
    int header;

    index = 0;
    header = 0;
    while (index < dma_words.size()) begin
      header = index;
      index += 1 + int'(dma_words[index][19:8]);
    end
    return header;
  endfunction

  // Both pins fall at unrelated moments and are held for several cycles of
  // each clock. The DMA and the receivers start empty with them.
  task automatic fresh_resets();
    dma_on = 1'b0;
    bs_valid = 1'b0;
    #0.137;
    core_rst_n = 1'b0;
    #0.291;
    fab_rst_n = 1'b0;
    watching = 1'b1;
    repeat (6) @(posedge core_clk);
    repeat (6) @(posedge fab_clk);
    dma_next = 0;
    dma_taken = 0;
    dma_taken_cycle.delete();
    dma_took = 1'b0;
    statuses.delete();
    for (int n = 0; n < 4; n++) begin
      position[n] = 0;
      peak[n] = 0;
      sent[n] = 0;
      free[n] = 1'b1;
      stray_cycle[n] = -1;
      stray_held[n] = -1;
      first_cycle[n] = -1;
    end
    dma_on = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    #0.409;
    core_rst_n = 1'b1;
    for (int i = 0; i < 16 && bs_ready !== 1'b1; i++) begin
      @(posedge fab_clk);
    end
    if (bs_ready !== 1'b1) begin
      fail("bs_ready still low 16 fab_clk cycles after the resets");
    end
  endtask

  // wait for a condition, a failure or the limit in core cycles
  `define WAIT_FOR(condition, limit, what) \
    begin \
      longint deadline; \
      deadline = cycle + (limit); \
      while (!(condition) && failure == "" && cycle < deadline) begin \
        @(negedge core_clk); \
      end \
      if (!(condition)) begin \
        fail($sformatf("timed out after %0d core cycles waiting for %s", limit, what)); \
      end \
    end

  function automatic bit tokens_done();
    for (int n = 0; n < 4; n++) begin
      if (position[n] < want[n].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string tokens_left();
    string text;

    text = "";
    for (int n = 0; n < 4; n++) begin
      if (position[n] < want[n].size()) begin
        text = {text, $sformatf(" stream %0d %0d of %0d", n, position[n], want[n].size())};
      end
    end
    return text;
  endfunction

  // a multiset of status words, each with its count
  function automatic string words_text(input bit [31:0] list [$]);
    int count [bit [31:0]];
    string text;

    if (list.size() == 0) begin
      return "none";
    end
    foreach (list[i]) begin
      count[list[i]]++;
    end
    text = "";
    foreach (count[word]) begin
      if (text != "") begin
        text = {text, ", "};
      end
      text = {text, $sformatf("%h", word)};
      if (count[word] > 1) begin
        text = {text, $sformatf(" x%0d", count[word])};
      end
    end
    return text;
  endfunction

  // status words against the expected multiset
  function automatic void check_statuses();
    int count [bit [31:0]];
    bit [31:0] missing [$];
    bit [31:0] extra [$];

    foreach (want_status[i]) begin
      count[want_status[i]]++;
    end
    foreach (statuses[i]) begin
      if (count.exists(statuses[i]) && count[statuses[i]] > 0) begin
        count[statuses[i]]--;
      end else begin
        extra.push_back(statuses[i]);
      end
    end
    foreach (count[word]) begin
      repeat (count[word]) missing.push_back(word);
    end
    if (missing.size() != 0 || extra.size() != 0) begin
      fail($sformatf("status words %s, expected %s: missing %s, not expected %s", words_text(statuses),
                     words_text(want_status), words_text(missing), words_text(extra)));
    end
  endfunction

  // the rest of a case once its words are sent: every token, a quiet tail
  // and the status words
  task automatic finish_case();
    `WAIT_FOR(dma_taken == dma_words.size(), PhaseLimit, "the input to take every word")
    `WAIT_FOR(tokens_done(), PhaseLimit, $sformatf("tokens:%s", tokens_left()))
    `WAIT_FOR(statuses.size() >= want_status.size() || cycle - last_token_cycle > QuietCycles, PhaseLimit,
              "the status words")
    repeat (TailCycles) begin
      @(negedge core_clk);
    end
    if (failure == "") begin
      check_statuses();
    end
  endtask

  task automatic run_plain(input int index);
    load_case(index);
    if (want_status.size() == 0 && tokens_done()) begin
      fail("the case holds nothing to check");
      return;
    end
    fresh_resets();
    last_token_cycle = cycle;
    finish_case();
  endtask

  // One trial on stream n: fresh resets, the case's packets, and the receiver
  // holding every token. With stray set, one credit is raised in cycle
  // reference + latency + offset, where the reference is the core cycle in
  // which the group's header was taken. Credits come back once the stream has
  // filled the receiver and then sent nothing for HoldCycles.
  task automatic credit_trial(input int index, input int n, input bit stray, input longint latency,
                              input int offset, output longint reference, output longint credit_cycle);
    int header;

    load_case(index);
    fresh_resets();
    free[n] = 1'b0;
    last_token_cycle = cycle;
    header = last_header();
    reference = -1;
    credit_cycle = -1;
    `WAIT_FOR(dma_taken > header, PhaseLimit, "the group's header")
    if (failure != "") begin
      return;
    end
    reference = dma_taken_cycle[header];
    if (stray) begin
      credit_cycle = reference + latency + offset;
      if (credit_cycle <= cycle) begin
        fail($sformatf("the credit of offset %0d was due in cycle %0d, before the header's cycle %0d was seen",
                       offset, credit_cycle, cycle));
        return;
      end
      stray_cycle[n] = credit_cycle;
    end
    `WAIT_FOR(held[n] == Depth && cycle - last_token_cycle >= HoldCycles || position[n] >= want[n].size(),
              PhaseLimit, $sformatf("stream %0d to fill the receiver and stop", n))
    if (failure == "" && peak[n] < Depth) begin
      fail($sformatf("stream %0d sent all its %0d tokens in the hold and never filled the receiver, so the trial tests nothing",
                     n, sent[n]));
    end
    if (failure != "") begin
      return;
    end
    free[n] = 1'b1;
    finish_case();
  endtask

  // The sweep aims the stray credit at each gap from SweepEarly cycles ahead
  // of the first token to SweepLate cycles after it. The first token's
  // latency from the header moves by a cycle with the clocks' phase, so each
  // trial aims with the latency of the one before, and a gap that a trial
  // misses is tried again.
  task automatic run_credit(input int index, input int n, input int shift);
    longint reference;
    longint credit_cycle;
    longint latency;
    int gap;
    bit covered;
    int aimed;
    string kind;
    string at_edge;
    bit    failed_gaps [int];
    string gaps_text;
    string missed_gaps;
    string first_text;

    // calibration: no stray credit
    credit_trial(index, n, 1'b0, 0, 0, reference, credit_cycle);
    if (failure != "") begin
      return;
    end
    latency = first_cycle[n] - reference;
    $display("  stream %0d: header taken in cycle %0d, first token in cycle %0d, %0d cycles later",
             n, reference, first_cycle[n], latency);

    aimed = 0;
    failed_gaps.delete();
    missed_gaps = "";
    first_text = "";
    for (int target = SweepEarly + shift; target >= -SweepLate + shift; target--) begin
      covered = 1'b0;
      for (int attempt = 0; attempt < SweepAttempts && !covered; attempt++) begin
        failure = "";
        credit_trial(index, n, 1'b1, latency, -target, reference, credit_cycle);
        if (first_cycle[n] < 0) begin
          fail($sformatf("aimed %0d cycles ahead: %s", target, failure == "" ? "no token came" : failure));
          return;
        end
        gap = int'(first_cycle[n] - credit_cycle);
        latency = first_cycle[n] - reference;
        covered = gap == target;
        kind = "stray";
        if (stray_held[n] != 0) begin
          kind = "returned";
        end
        at_edge = "";
        if (gap == 1) begin
          at_edge = ", launched at the credit's edge";
        end
        $display("  stream %0d aimed at %0d: credit in cycle %0d, %0d ahead of the first token%s, %0d held (%s), %0d tokens in the hold",
                 n, target, credit_cycle, gap, at_edge, stray_held[n], kind, peak[n]);
        if (failure == "" && stray_held[n] < 0) begin
          fail("the stray credit was never raised");
        end
        if (failure != "") begin
          failed_gaps[gap] = 1'b1;
          if (first_text == "") begin
            first_text = $sformatf("with the credit in cycle %0d and the first token in cycle %0d, %s", credit_cycle,
                                   first_cycle[n], failure);
          end
        end else if (stray_held[n] == 0 && gap == 1) begin
          aimed++;
        end
      end
      if (!covered) begin
        missed_gaps = {missed_gaps, $sformatf(" %0d", target)};
      end
    end

    failure = "";
    if (failed_gaps.size() != 0) begin
      gaps_text = "";
      foreach (failed_gaps[ahead]) begin
        gaps_text = {gaps_text, $sformatf(" %0d", ahead)};
      end
      fail($sformatf("the trials with the credit%s cycles ahead of the first token fail; %s", gaps_text, first_text));
    end else if (missed_gaps != "") begin
      fail($sformatf("no trial of %0d placed the credit%s cycles ahead of the first token", SweepAttempts, missed_gaps));
    end else if (aimed == 0) begin
      fail($sformatf("no trial raised a stray credit at the edge that launched stream %0d's first token", n));
    end
  endtask

  // case list: +cases=NAME,NAME or every case
  function automatic bit picked(input string list, input string name);
    int start;

    if (list == "") begin
      return 1'b1;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == name) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string list;
    int shift;
    int passed;
    int failed;
    string first_failure;

    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("cases=%s", list)) begin
      list = "";
    end
    // for a test of the bench itself: every credit aimed this many cycles earlier
    if (!$value$plusargs("sweep_shift=%d", shift)) begin
      shift = 0;
    end
    $display("stream port cases, core_clk %0.3f ns, fab_clk %0.3f ns, sweep shift %0d", core_period, FabPeriod, shift);

    failure = "";
    watching = 1'b0;
    tok_credit = '0;
    bs_valid = 1'b0;
    bs_data = '0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    dma_on = 1'b0;
    dma_next = 0;
    dma_taken = 0;
    dma_took = 1'b0;
    for (int n = 0; n < 4; n++) begin
      free[n] = 1'b1;
      stray_cycle[n] = -1;
      held[n] = 0;
    end
    clocks_on = 1'b1;

    passed = 0;
    failed = 0;
    first_failure = "";
    for (int index = 0; index < CaseCount; index++) begin
      case_label = case_name(index);
      if (!picked(list, case_label)) begin
        continue;
      end
      failure = "";
      $display("case %s: %0d words, %0d tokens", case_label, CaseWordStart[index + 1] - CaseWordStart[index],
               CaseTokenStart[index + 1] - CaseTokenStart[index]);
      if (CaseKind[index] == KindCredit) begin
        run_credit(index, CaseStream[index], shift);
      end else begin
        run_plain(index);
      end
      if (failure == "") begin
        $display("case %s passes", case_label);
        passed++;
      end else begin
        $display("case %s fails: %s", case_label, failure);
        if (first_failure == "") begin
          first_failure = $sformatf("case %s: %s", case_label, failure);
        end
        failed++;
      end
    end

    $display("%0d cases pass, %0d fail, at cycle %0d", passed, failed, cycle);
    if (passed + failed == 0) begin
      $display("BENCH FAIL no case ran");
    end else if (failed != 0) begin
      $display("BENCH FAIL %s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
