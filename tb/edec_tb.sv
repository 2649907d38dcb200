`timescale 1ns/1ps

// Self-checking testbench of edec, one run a +test=NAME.
module edec_tb;

  localparam int MaxTokens = 1 << 20;
  localparam logic [63:0] Empty = 64'h5a3c_96e1_0f87_d24b;
  localparam real FabPeriod = 1.25;
  localparam int TailCycles = 200;

  typedef enum int {
    PHASE_QUIET,
    PHASE_PASS,
    PHASE_CLOSING
  } phase_t;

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
  logic             scan_en;
  logic [15:0]      scan_in;
  logic [15:0]      scan_out;

  // run options
  string       test;
  string       case_name;
  logic [31:0] seed;
  logic        credit_stalls;
  logic        credit_hold;
  logic        credit_extra;
  logic [3:0]  hold_active;
  logic [3:0]  hold_ended;
  int          hold_tokens [4];
  bit          gap_check;
  bit          finished;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  edec_tb_dma u_dma (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .bs_ready  (bs_ready),
    .bs_room   (bs_room),
    .bs_valid  (bs_valid),
    .bs_data   (bs_data)
  );

  for (genvar n = 0; n < 4; n++) begin : g_receiver
    edec_tb_receiver u_receiver (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .stream     (2'(n)),
      .seed       (seed),
      .stalls     (credit_stalls),
      .valid      (tok_valid[n]),
      .hold       (credit_hold),
      .extra      (credit_extra),
      .holding    (hold_active[n]),
      .held       (hold_ended[n]),
      .hold_tokens(hold_tokens[n]),
      .credit     (tok_credit[n])
    );
  end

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

  // fab_clk starts at an odd offset, so the two edges drift past each other
  initial begin
    fab_clk = 1'b0;
    wait (clocks_on);
    #0.377;
    forever begin
      #(FabPeriod / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // expected tokens and status words
  logic [63:0] out_words [MaxTokens];
  logic [39:0] expected [4][$];
  int          group_end [4][$];
  int          expected_status [bit [31:0]];
  int          expected_status_total;

  // comparison state
  phase_t      phase;
  bit          status_deferred;
  int          status_left [bit [31:0]];
  int          status_left_total;
  int          first_pass_left [bit [31:0]];
  int          quiet_allowed [bit [31:0]];
  bit [31:0]   status_late [$];
  int          position [4];
  int          group_values [4];
  int          markers [4];
  longint      last_value_cycle [4];
  int          open_limit [4];
  int          delivered [4];
  int          aborted_groups [4];
  longint      values_total;
  longint      first_value_cycle;
  longint      final_value_cycle;
  longint      pass_start_cycle;

  // monitors
  longint      core_cycle;
  bit          checks_on;
  bit          x_checks_on;
  real         progress_time;
  real         time_limit;
  real         watchdog_span;
  bit          ready_wait;
  real         ready_deadline;
  real         release_time;
  bit          core_low_at_core;
  bit          core_fell_for_core;
  bit          core_low_at_fab;
  bit          core_fell_for_fab;
  int          core_edges_at_fab;
  bit          fab_low_at_fab;
  bit          fab_fell_for_fab;

  initial begin
    core_period = 1.111;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    clocks_on = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test = "";
    case_name = "";
    seed = 32'd1;
    credit_stalls = 1'b0;
    credit_hold = 1'b0;
    credit_extra = 1'b0;
    gap_check = 1'b0;
    finished = 1'b0;
    expected_status_total = 0;
    phase = PHASE_QUIET;
    status_deferred = 1'b0;
    status_left_total = 0;
    values_total = 0;
    first_value_cycle = -1;
    final_value_cycle = -1;
    pass_start_cycle = 0;
    core_cycle = 0;
    checks_on = 1'b0;
    x_checks_on = 1'b0;
    progress_time = 0.0;
    time_limit = 1.0e9;
    watchdog_span = 1.0e9;
    ready_wait = 1'b0;
    ready_deadline = 0.0;
    release_time = 0.0;
    core_low_at_core = 1'b0;
    core_fell_for_core = 1'b0;
    core_low_at_fab = 1'b0;
    core_fell_for_fab = 1'b0;
    core_edges_at_fab = 3;
    fab_low_at_fab = 1'b0;
    fab_fell_for_fab = 1'b0;
    for (int n = 0; n < 4; n++) begin
      position[n] = 0;
      group_values[n] = 0;
      markers[n] = 0;
      last_value_cycle[n] = 0;
      open_limit[n] = 0;
      delivered[n] = 0;
      aborted_groups[n] = 0;
    end
  end

  // verdicts

  function automatic void report_state();
    for (int n = 0; n < 4; n++) begin
      $display("  stream %0d: %0d of %0d tokens, %0d end markers", n, position[n], expected[n].size(), markers[n]);
    end
    $display("  status words still expected: %0d, DMA at packet %0d word %0d of %0d packets",
             status_left_total, u_dma.current_packet, u_dma.current_words, u_dma.packet_count());
  endfunction

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("at %0.3f ns, core cycle %0d:", $realtime, core_cycle);
      report_state();
      $display("BENCH FAIL %s: %s", test, reason);
      $finish;
    end
  endfunction

  function automatic void pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  // case files

  task automatic load_expected(input string path);
    int count;
    logic [63:0] word;
    bit [31:0] status;
    int stream;

    for (int i = 0; i < MaxTokens; i++) begin
      out_words[i] = Empty;
    end
    $readmemh(path, out_words);
    if (out_words[0] === Empty || out_words[0] >= 64'(MaxTokens - 1)) begin
      fail($sformatf("%s is missing or has no valid token count", path));
      return;
    end
    count = int'(out_words[0]);
    if ((count > 0 && out_words[count] === Empty) || out_words[count + 1] !== Empty) begin
      fail($sformatf("%s does not hold the %0d tokens its count gives", path, count));
      return;
    end

    for (int i = 1; i <= count; i++) begin
      word = out_words[i];
      stream = int'(word[41:40]);
      if (stream == 0 && word[39:32] == 8'd255) begin
        status = word[31:0];
        if (expected_status.exists(status)) begin
          expected_status[status] += 1;
        end else begin
          expected_status[status] = 1;
        end
        expected_status_total++;
      end else begin
        if (word[39:32] == 8'd254) begin
          group_end[stream].push_back(expected[stream].size());
        end
        expected[stream].push_back(word[39:0]);
      end
    end
  endtask

  // token comparison

  function automatic string token_text(input logic [7:0] ctx, input logic [31:0] value);
    return $sformatf("ctx %0d value %h", ctx, value);
  endfunction

  function automatic void take_status(input bit [31:0] word);
    if (status_deferred) begin
      status_late.push_back(word);
    end else if (phase == PHASE_QUIET) begin
      if (quiet_allowed.exists(word) && quiet_allowed[word] > 0) begin
        quiet_allowed[word] -= 1;
      end else begin
        fail($sformatf("unexpected status word %h while no output was due", word));
      end
    end else if (status_left.exists(word) && status_left[word] > 0) begin
      status_left[word] -= 1;
      status_left_total--;
    end else begin
      fail($sformatf("unexpected status word %h", word));
    end
  endfunction

  function automatic void count_value(input int n);
    if (gap_check && group_values[n] >= 8 && core_cycle - last_value_cycle[n] > 5) begin
      fail($sformatf("stream %0d: %0d cycles between values %0d and %0d of a group",
                     n, core_cycle - last_value_cycle[n], group_values[n], group_values[n] + 1));
    end
    last_value_cycle[n] = core_cycle;
    group_values[n]++;
    values_total++;
    if (first_value_cycle < 0) begin
      first_value_cycle = core_cycle;
    end
    final_value_cycle = core_cycle;
  endfunction

  function automatic void take_pass_token(input int n, input logic [7:0] ctx, input logic [31:0] value);
    logic [39:0] want;

    if (position[n] >= expected[n].size()) begin
      fail($sformatf("stream %0d sent %s after its %0d expected tokens", n, token_text(ctx, value), expected[n].size()));
      return;
    end
    want = expected[n][position[n]];
    if ({ctx, value} !== want) begin
      fail($sformatf("stream %0d token %0d: got %s, expected %s", n, position[n],
                     token_text(ctx, value), token_text(want[39:32], want[31:0])));
      return;
    end
    position[n]++;

    if (ctx == 8'd254) begin
      markers[n]++;
      group_values[n] = 0;
      if (markers[n] > u_dma.groups_started[n]) begin
        fail($sformatf("stream %0d sent end marker %0d but only %0d groups were opened", n, markers[n], u_dma.groups_started[n]));
      end
    end else begin
      count_value(n);
    end
  endfunction

  // after a fabric reset: each open group runs on as expected until it ends normally or aborted
  function automatic void take_closing_token(input int n, input logic [7:0] ctx, input logic [31:0] value);
    int group;
    int stop;
    logic [39:0] want;

    group = markers[n];
    if (group >= open_limit[n]) begin
      fail($sformatf("stream %0d sent %s after its open groups had ended", n, token_text(ctx, value)));
      return;
    end
    if (group >= group_end[n].size()) begin
      fail($sformatf("stream %0d has more groups open than the case expects", n));
      return;
    end
    stop = group_end[n][group];
    want = expected[n][position[n]];

    if (ctx != 8'd254) begin
      if (position[n] >= stop || {ctx, value} !== want) begin
        fail($sformatf("stream %0d token %0d after the fabric reset: got %s, expected %s", n, position[n],
                       token_text(ctx, value), token_text(want[39:32], want[31:0])));
        return;
      end
      position[n]++;
      count_value(n);
      return;
    end

    if (position[n] == stop && {ctx, value} === want) begin
      if (group >= delivered[n]) begin
        fail($sformatf("stream %0d group %0d ended normally although the fabric reset cut its data", n, group));
        return;
      end
    end else if (value[31] && value[30:0] == 31'(group_values[n])) begin
      aborted_groups[n]++;
    end else begin
      fail($sformatf("stream %0d group %0d: got end marker %h after %0d values, expected an aborted one",
                     n, group, value, group_values[n]));
      return;
    end
    markers[n]++;
    group_values[n] = 0;
    position[n] = stop + 1;
  endfunction

  function automatic void take_token(input int n, input logic [7:0] ctx, input logic [31:0] value);
    if (n == 0 && ctx == 8'd255) begin
      take_status(value);
      return;
    end
    case (phase)
      PHASE_PASS: take_pass_token(n, ctx, value);
      PHASE_CLOSING: take_closing_token(n, ctx, value);
      default: fail($sformatf("stream %0d sent %s while no token was due", n, token_text(ctx, value)));
    endcase
  endfunction

  // reset windows

  // The first edge after an assertion is let off, because a register with a
  // synchronous reset still shows its old value there.
  function automatic string reset_window(input bit low_before, input bit fell, input logic level, input string name);
    if (low_before && level !== 1'b1) begin
      return $sformatf("while the %s reset is held", name);
    end
    if (low_before) begin
      return $sformatf("in the first cycle after the %s reset", name);
    end
    if (fell && level === 1'b1) begin
      return $sformatf("in the first cycle after a short %s reset pulse", name);
    end
    return "";
  endfunction

  // core clock monitor

  always @(negedge core_rst_n) begin
    core_fell_for_core = 1'b1;
    core_fell_for_fab = 1'b1;
    core_edges_at_fab = 0;
  end

  always @(posedge core_clk) begin
    string reset_text;

    core_cycle++;

    // the stream ports are idle while their logic is in reset
    if (checks_on && tok_valid !== 4'b0) begin
      reset_text = reset_window(core_low_at_core, core_fell_for_core, core_rst_n, "core");
      if (reset_text != "") begin
        fail($sformatf("tok_valid %b %s", tok_valid, reset_text));
      end
    end
    core_low_at_core = core_rst_n !== 1'b1;
    core_fell_for_core = 1'b0;

    if (x_checks_on && $isunknown({tok_valid, tok_value, tok_ctx})) begin
      fail($sformatf("unknown bits on the token outputs: valid %b, value %h, ctx %h", tok_valid, tok_value, tok_ctx));
    end

    // tokens; the receiver ignores the stream while it is in reset
    if (core_rst_n === 1'b1) begin
      for (int n = 0; n < 4; n++) begin
        if (tok_valid[n] === 1'b1) begin
          progress_time = $realtime;
          take_token(n, tok_ctx[n], tok_value[n]);
        end
      end
    end

    // watchdog
    if (clocks_on && !finished) begin
      if ($realtime - progress_time > watchdog_span) begin
        fail($sformatf("watchdog: no word taken and no token sent for %0d cycles", int'(watchdog_span / core_period)));
      end
      if ($realtime > time_limit) begin
        fail("watchdog: the run took too long");
      end
    end
  end

  // fabric clock monitor

  always @(negedge fab_rst_n) begin
    fab_fell_for_fab = 1'b1;
  end

  always @(posedge fab_clk) begin
    string reset_text;

    // the bitstream input is idle while either end of the crossing is in reset
    if (checks_on && (bs_ready !== 1'b0 || bs_room !== 4'b0)) begin
      reset_text = reset_window(fab_low_at_fab, fab_fell_for_fab, fab_rst_n, "fabric");
      // A core reset reaches the bitstream input through a fab_clk
      // synchronizer, so the first three fab_clk edges after core_rst_n falls
      // are let off, and a shorter pulse is judged at the fourth.
      if (reset_text == "" && core_edges_at_fab >= 3) begin
        reset_text = reset_window(core_low_at_fab, core_fell_for_fab, core_rst_n, "core");
      end
      if (reset_text != "") begin
        fail($sformatf("bs_ready %b bs_room %b at a fab_clk edge %s", bs_ready, bs_room, reset_text));
      end
    end
    fab_low_at_fab = fab_rst_n !== 1'b1;
    fab_fell_for_fab = 1'b0;
    core_low_at_fab = core_rst_n !== 1'b1;
    if (core_edges_at_fab >= 3) begin
      core_fell_for_fab = 1'b0;
    end else begin
      core_edges_at_fab++;
    end

    if (x_checks_on && $isunknown({bs_ready, bs_room})) begin
      fail($sformatf("unknown bits on bs_ready %b or bs_room %b", bs_ready, bs_room));
    end

    if (bs_valid && bs_ready === 1'b1) begin
      progress_time = $realtime;
    end

    // bs_ready rises within 16 cycles of the slower clock after both resets end
    if (ready_wait && core_rst_n === 1'b1 && fab_rst_n === 1'b1) begin
      if (bs_ready === 1'b1) begin
        ready_wait = 1'b0;
        $display("bs_ready rose %0.3f ns after the reset ended", $realtime - release_time);
      end else if ($realtime > ready_deadline) begin
        fail("bs_ready did not rise within 16 cycles after the reset ended");
      end
    end
  end

  function automatic void note_release();
    release_time = $realtime;
    ready_wait = 1'b1;
    ready_deadline = $realtime + 16.0 * (core_period > FabPeriod ? core_period : FabPeriod);
    progress_time = $realtime;
  endfunction

  // passes

  function automatic void begin_pass(input bit deferred);
    phase = PHASE_PASS;
    status_deferred = deferred;
    status_left = expected_status;
    status_left_total = expected_status_total;
    for (int n = 0; n < 4; n++) begin
      position[n] = 0;
      group_values[n] = 0;
      markers[n] = 0;
    end
    values_total = 0;
    first_value_cycle = -1;
    final_value_cycle = -1;
    pass_start_cycle = core_cycle;
    progress_time = $realtime;
    u_dma.clear_counts();
  endfunction

  function automatic bit pass_done();
    for (int n = 0; n < 4; n++) begin
      if (position[n] != expected[n].size()) begin
        return 1'b0;
      end
    end
    return status_deferred || status_left_total == 0;
  endfunction

  task automatic wait_pass_done();
    while (!pass_done()) begin
      @(posedge core_clk);
    end
  endtask

  // further tokens or status words fail the comparison
  task automatic wait_tail();
    repeat (TailCycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic send_and_compare(input bit last = 1'b1);
    bit aborted;
    bit stopped;

    fork
      u_dma.send_case(aborted, stopped);
      wait_pass_done();
    join
    if (aborted || stopped) begin
      fail("the DMA did not finish the case");
    end
    if (last) begin
      $display("FIGURE cycles %0d", core_cycle - pass_start_cycle);
    end
    wait_tail();
  endtask

  // a lane packet from the middle of the case on, cut after half its words
  function automatic int pick_cut(input int lane, input bit not_last);
    int count;
    int index;

    count = u_dma.packet_count();
    for (int i = 0; i < count; i++) begin
      index = (i + count / 2) % count;
      if (u_dma.is_lane(index)
          && (lane < 0 || u_dma.packet_lane[index] == lane)
          && (!not_last || !u_dma.packet_last[index])) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void arm_cut(input int packet);
    u_dma.trigger_packet = packet;
    u_dma.trigger_words = u_dma.packet_size[packet] / 2;
    u_dma.trigger_hit = 1'b0;
    u_dma.trigger_release = 1'b0;
  endfunction

  function automatic void disarm_cut();
    u_dma.trigger_packet = -1;
    u_dma.trigger_release = 1'b1;
  endfunction

  task automatic initial_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    clocks_on = 1'b1;

    // judge the outputs only once the reset has acted
    repeat (8) begin
      @(posedge core_clk);
    end
    checks_on = 1'b1;
    repeat (8) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    note_release();
    repeat (3) begin
      @(negedge fab_clk);
    end
    fab_rst_n = 1'b1;
    note_release();
    x_checks_on = 1'b1;
  endtask

  // runs

  task automatic run_plain();
    begin_pass(1'b0);
    send_and_compare();
  endtask

  task automatic run_workload();
    real rate;

    run_plain();
    if (values_total == 0) begin
      fail("no value tokens to measure");
    end
    rate = real'(values_total) / real'(final_value_cycle - first_value_cycle + 1);
    $display("FIGURE tokens_per_cycle %0.3f", rate);
    if (rate < 0.8) begin
      fail($sformatf("%0d value tokens in %0d cycles is below 0.8 a cycle",
                     values_total, final_value_cycle - first_value_cycle + 1));
    end
  endtask

  // each stream must have waited at 8 tokens, or its hold proved nothing
  function automatic void check_holds(input string when);
    for (int n = 0; n < 4; n++) begin
      if (hold_ended[n] !== 1'b1) begin
        fail($sformatf("stream %0d: the credit hold %s never ended", n, when));
      end
      if (hold_tokens[n] < 8) begin
        fail($sformatf("stream %0d sent only %0d tokens while every credit was held %s, so the hold tested nothing",
                       n, hold_tokens[n], when));
      end
    end
    $display("tokens sent while every credit was held %s: %0d %0d %0d %0d",
             when, hold_tokens[0], hold_tokens[1], hold_tokens[2], hold_tokens[3]);
  endfunction

  // The receivers hold every credit from the reset's release, then give one
  // credit beyond the depth to each drained stream and hold again for a
  // second pass. Both holds fail on a 9th token.
  task automatic run_stalls();
    longint wait_start;

    begin_pass(1'b0);
    send_and_compare(1'b0);
    check_holds("from the core reset");

    // a credit beyond the depth once drained
    // The stream must be idle then, since a token in the same cycle would make the credit a due one.
    credit_hold = 1'b0;
    repeat (2) begin
      @(negedge core_clk);
    end
    credit_extra = 1'b1;
    credit_hold = 1'b1;
    wait_start = core_cycle;
    while (hold_active !== 4'hf) begin
      @(negedge core_clk);
      if (core_cycle - wait_start > 1000) begin
        fail($sformatf("the receivers did not drain for the second credit hold, holding %b", hold_active));
      end
    end

    begin_pass(1'b0);
    send_and_compare();
    check_holds("after the extra credit");
  endtask

  task automatic run_core_reset();
    int cut;
    bit aborted;
    bit stopped;

    cut = pick_cut(-1, 1'b0);
    if (cut < 0) begin
      fail("the case has no group packet to cut");
      return;
    end

    // core reset in mid-packet; the DMA finishes that packet
    begin_pass(1'b0);
    arm_cut(cut);
    fork
      u_dma.send_case(aborted, stopped);
      begin
        wait (u_dma.trigger_hit);
        @(negedge core_clk);
        phase = PHASE_QUIET;
        quiet_allowed.delete();
        u_dma.stop_request = 1'b1;
        core_rst_n = 1'b0;
        u_dma.trigger_release = 1'b1;
        repeat (10) begin
          @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        note_release();
      end
    join
    disarm_cut();
    if (aborted || !stopped) begin
      fail("the DMA did not stop after the cut packet");
    end
    repeat (40) begin
      @(negedge core_clk);
    end

    // one-cycle pulse; the first header and a credit wait at the release
    begin_pass(1'b0);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    note_release();
    send_and_compare();
  endtask

  task automatic run_fabric_reset();
    int cut;
    int lane;
    bit aborted;
    bit stopped;
    int required [bit [31:0]];
    int late [bit [31:0]];
    bit table_abort_seen;
    int spare;
    bit [31:0] word;
    longint closing_start;

    cut = pick_cut(-1, 1'b0);
    if (cut < 0) begin
      fail("the case has no group packet to cut");
      return;
    end
    lane = u_dma.packet_lane[cut];

    // fabric reset in mid-packet; the DMA resets with it
    begin_pass(1'b0);
    arm_cut(cut);
    fork
      u_dma.send_case(aborted, stopped);
      begin
        wait (u_dma.trigger_hit);
        @(negedge fab_clk);
        for (int n = 0; n < 4; n++) begin
          open_limit[n] = u_dma.groups_started[n];
          delivered[n] = u_dma.groups_delivered[n];
          aborted_groups[n] = 0;
        end
        first_pass_left = status_left;
        status_late.delete();
        phase = PHASE_CLOSING;
        status_deferred = 1'b1;
        fab_rst_n = 1'b0;
        repeat (6) begin
          @(negedge fab_clk);
        end
        fab_rst_n = 1'b1;
        note_release();
      end
    join
    disarm_cut();
    if (!aborted) begin
      fail("the DMA was not reset with the fabric");
    end

    // every group open at the reset ends
    closing_start = core_cycle;
    for (int n = 0; n < 4; n++) begin
      while (markers[n] < open_limit[n]) begin
        @(posedge core_clk);
        if (core_cycle - closing_start > 20000) begin
          fail($sformatf("stream %0d: %0d groups open at the fabric reset never ended", n, open_limit[n] - markers[n]));
        end
      end
    end
    if (open_limit[lane] == delivered[lane] || aborted_groups[lane] == 0) begin
      fail($sformatf("lane %0d: the group cut by the fabric reset was not aborted", lane));
    end
    $display("groups aborted by the fabric reset: %0d %0d %0d %0d",
             aborted_groups[0], aborted_groups[1], aborted_groups[2], aborted_groups[3]);

    // status words owed: code 7 a group aborted, code 6 for the refused probe
    for (int n = 0; n < 4; n++) begin
      if (!u_dma.error_mask[6] && aborted_groups[n] > 0) begin
        required[32'h7 | (32'(n) << 8)] = aborted_groups[n];
      end
    end
    if (!u_dma.error_mask[5]) begin
      word = 32'h6 | (32'(lane) << 8);
      required[word] = 1;
    end

    // one-cycle pulse, a refused group packet offered at once, then the case again
    begin_pass(1'b1);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    note_release();
    fork
      begin
        u_dma.send_probe(lane, aborted);
        if (!aborted) begin
          u_dma.send_case(aborted, stopped);
        end
      end
      wait_pass_done();
    join
    if (aborted || stopped) begin
      fail("the DMA did not finish the case");
    end
    $display("FIGURE cycles %0d", core_cycle - pass_start_cycle);
    wait_tail();

    // status words: the case whole, those owed, and some of the first pass
    foreach (status_late[i]) begin
      if (late.exists(status_late[i])) begin
        late[status_late[i]] += 1;
      end else begin
        late[status_late[i]] = 1;
      end
    end
    foreach (expected_status[key]) begin
      if (!late.exists(key) || late[key] < expected_status[key]) begin
        fail($sformatf("status word %h of the case is missing after the fabric reset", key));
      end
      late[key] -= expected_status[key];
    end
    foreach (required[key]) begin
      if (!late.exists(key) || late[key] < required[key]) begin
        fail($sformatf("status word %h owed for the fabric reset is missing", key));
      end
      late[key] -= required[key];
    end
    table_abort_seen = 1'b0;
    foreach (late[key]) begin
      spare = late[key];
      if (first_pass_left.exists(key)) begin
        spare -= first_pass_left[key] < spare ? first_pass_left[key] : spare;
      end
      if (spare == 1 && key[7:0] == 8'd1 && key[19:16] == 4'd3 && !table_abort_seen) begin
        table_abort_seen = 1'b1;
        spare = 0;
      end
      if (spare > 0) begin
        fail($sformatf("unexpected status word %h around the fabric reset", key));
      end
    end
  endtask

  task automatic run_refused();
    int cut;
    int rest;
    int next;
    bit aborted;
    bit stopped;
    real start;
    longint wait_start;

    cut = pick_cut(2, 1'b1);
    if (cut < 0) begin
      fail("the case has no lane 2 group of two or more packets");
      return;
    end
    rest = 0;
    next = u_dma.next_in_lane[cut];
    while (next >= 0) begin
      rest++;
      next = u_dma.packet_last[next] ? -1 : u_dma.next_in_lane[next];
    end

    // core reset while lane 2's group is half sent
    begin_pass(1'b0);
    arm_cut(cut);
    fork
      u_dma.send_case(aborted, stopped);
      begin
        wait (u_dma.trigger_hit);
        @(negedge core_clk);
        phase = PHASE_QUIET;
        quiet_allowed.delete();
        quiet_allowed[32'h206] = rest;
        u_dma.stop_request = 1'b1;
        core_rst_n = 1'b0;
        u_dma.trigger_release = 1'b1;
        repeat (8) begin
          @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        note_release();
      end
    join
    disarm_cut();
    if (aborted || !stopped) begin
      fail("the DMA did not stop after the cut packet");
    end

    // the rest of the group is refused and must not block the input
    start = $realtime;
    u_dma.send_group_rest(cut, aborted);
    if (aborted) begin
      fail("the DMA was reset while sending the refused packets");
    end
    if ($realtime - start > (40.0 * rest + 40.0) * FabPeriod) begin
      fail($sformatf("the %0d refused packets took %0.1f ns at the input", rest, $realtime - start));
    end
    wait_start = core_cycle;
    while (quiet_allowed[32'h206] > 0) begin
      @(posedge core_clk);
      if (core_cycle - wait_start > 4000) begin
        fail($sformatf("%0d of %0d refused packets gave no status word of code 6", quiet_allowed[32'h206], rest));
      end
    end
    $display("refused packets after the core reset: %0d", rest);

    begin_pass(1'b0);
    send_and_compare();
  endtask

  // main

  initial begin
    string error;
    int total;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end

    case (test)
      "workload", "loop", "codes", "lz77", "errors", "modes": case_name = test;
      "stalls", "core_reset", "fabric_reset", "refused", "noroom": case_name = "medium";
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    gap_check = test == "loop";
    credit_stalls = test == "stalls";
    credit_hold = test == "stalls";
    u_dma.gaps = test == "stalls";
    u_dma.ignore_room = test == "noroom";
    u_dma.seed_random(seed);

    u_dma.load($sformatf("tests/cases/%s.in.hex", case_name), error);
    if (error != "") begin
      fail(error);
    end else begin
      load_expected($sformatf("tests/cases/%s.out.hex", case_name));
    end
    if (finished) begin
      wait (0);
    end
    total = u_dma.word_count;
    for (int n = 0; n < 4; n++) begin
      total += expected[n].size();
    end
    $display("test %s: case %s, %0d packets, %0d tokens, %0d status words, core_clk %0.3f ns",
             test, case_name, u_dma.packet_count(), total - u_dma.word_count, expected_status_total, core_period);
    watchdog_span = 20000.0 * core_period;
    time_limit = (200.0 * real'(total) + 100000.0) * core_period;

    initial_reset();
    case (test)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "refused": run_refused();
      "stalls": run_stalls();
      default: run_plain();
    endcase
    pass();
  end

endmodule
