`timescale 1ns/1ps

// Cut run of the release 1.2 bench: cases with packets of their own, picked by +case=NAME.
module edec_tb_cut;
  import edec_tb_cut_cases::*;

  localparam int TailCycles = 200;
  localparam int InputLimit = 3000;

  typedef enum int {
    END_NORMAL,
    END_ABORTED,
    END_EITHER
  } ending_t;

  // case data
  string       case_name;
  logic [63:0] words [$];
  int          part_start [$];

  // expected groups of each stream, and status words of the model
  logic [39:0] want [4][$];
  int          group_first [4][$];
  int          group_stop [4][$];
  int          group_segment [4][$];
  ending_t     group_ending [4][$];
  string       group_name [4][$];
  bit [31:0]   want_status [$];

  // what each stream sent
  longint      cycle;
  bit          watching;
  int          group_index [4];
  int          position [4];
  int          group_values [4];
  longint      started_cycle [4][$];
  longint      ended_cycle [4][$];
  bit          ended_aborted [4][$];
  int          credits [4];
  longint      resume_cycle [4];
  bit [31:0]   statuses [$];
  int          cases_run;

  // what the input took
  int          words_taken;
  int          words_left;
  int          room_lane;
  int          room_words;
  int          room_entries;
  longint      header_cycle [$];
  logic [63:0] header_word [$];
  longint      offered_cycle [$];
  logic [3:0]  open_lanes;
  logic [3:0]  barrier_lanes;
  longint      barrier_cycle;
  string       barrier_text;

  // report
  string       failure;
  event        failed;
  event        summarize;

  // bs_room levels due in the cycle after the next group headers of one lane
  int          probe_lane;
  bit          probe_levels [$];
  int          probe_check_lane;
  bit          probe_check_level;
  string       probe_text;

  initial begin
    failure = "";
    cycle = 0;
    watching = 1'b0;
    cases_run = 0;
    words_taken = 0;
    words_left = 0;
    room_lane = -1;
    probe_lane = -1;
    probe_check_lane = -1;
    open_lanes = '0;
    barrier_lanes = '0;
    barrier_text = "";
  end

  // The base bench counts core cycles at rising edges. This module takes the
  // count at falling edges, where it judges the tokens, so that its monitors
  // on rising edges read a stable number.
  function automatic longint core_cycle();
    return cycle;
  endfunction

  function automatic void note(input string text);
    $display("%10.3f ns  core cycle %6d  %s", $realtime, core_cycle(), text);
  endfunction

  function automatic string group_text(input int n, input int group);
    return $sformatf("stream %0d %s", n, group_name[n][group]);
  endfunction

  function automatic string ending_text(input bit aborted);
    if (aborted) begin
      return "aborted";
    end
    return "normal";
  endfunction

  function automatic string lanes_text(input logic [3:0] lanes);
    string text;

    text = "";
    for (int n = 0; n < 4; n++) begin
      if (lanes[n]) begin
        text = text == "" ? $sformatf("%0d", n) : $sformatf("%s and %0d", text, n);
      end
    end
    return text;
  endfunction

  function automatic string words_text(input bit [31:0] list [$]);
    string text;

    if (list.size() == 0) begin
      return "none";
    end
    text = $sformatf("%h", list[0]);
    for (int i = 1; i < list.size(); i++) begin
      text = $sformatf("%s %h", text, list[i]);
    end
    return text;
  endfunction

  function automatic void summary();
    for (int n = 0; n < 4; n++) begin
      for (int group = 0; group < group_first[n].size(); group++) begin
        if (group < ended_cycle[n].size() && ended_cycle[n][group] < 0) begin
          $display("  %s: cut short by a core reset", group_text(n, group));
        end else if (group < ended_cycle[n].size()) begin
          $display("  %s: first value at cycle %0d, end marker at cycle %0d, %s", group_text(n, group),
                   started_cycle[n][group], ended_cycle[n][group], ending_text(ended_aborted[n][group]));
        end else if (group == group_index[n]) begin
          $display("  %s: open, %0d of %0d values sent", group_text(n, group), group_values[n], group_size(n, group));
        end else begin
          $display("  %s: not started", group_text(n, group));
        end
      end
    end
    $display("  status words: %s; input words taken: %0d", words_text(statuses), words_taken);
  endfunction

  // The report is made in one process: Verilator copies every function that
  // reads module state into each of its calls, and there are many checks.
  // The case tasks wait for it at their ends, so that no case passes after
  // a failure.
  function automatic void fail(input string reason);
    if (failure == "") begin
      failure = reason;
      -> failed;
    end
  endfunction

  always @(summarize) begin
    summary();
  end

  always @(failed) begin
    if (!edec_tb.finished) begin
      note($sformatf("case %s fails", case_name));
      summary();
      edec_tb.fail($sformatf("case %s: %s", case_name, failure));
    end
  end

  function automatic string token_text(input logic [7:0] ctx, input logic [31:0] value);
    string kind;

    if (ctx == 8'd254) begin
      kind = "normal";
      if (value[31]) begin
        kind = "error";
      end
      return $sformatf("end marker %h (%s, %0d values)", value, kind, value[30:0]);
    end
    return $sformatf("ctx %0d value %h", ctx, value);
  endfunction

  // stream monitor

  // Tokens are judged at the falling edge before the edge that moves them,
  // so this report comes ahead of the base bench's own comparison.
  function automatic void take(input int n, input logic [7:0] ctx, input logic [31:0] value);
    int group;
    int stop;
    logic [39:0] expected;
    bit normal;
    bit aborted;

    if (n == 0 && ctx == 8'd255) begin
      statuses.push_back(value);
      note($sformatf("status word %h", value));
      return;
    end
    group = group_index[n];
    if (group >= group_first[n].size()) begin
      fail($sformatf("stream %0d sent %s after its %0d groups had ended", n, token_text(ctx, value),
                     group_first[n].size()));
      return;
    end
    stop = group_stop[n][group];
    if (started_cycle[n].size() == group) begin
      started_cycle[n].push_back(core_cycle());
    end

    if (ctx != 8'd254) begin
      expected = want[n][position[n]];
      if (position[n] >= stop) begin
        fail($sformatf("%s sent %s after all its %0d values, expected its end marker", group_text(n, group),
                       token_text(ctx, value), group_values[n]));
      end else if ({ctx, value} !== expected) begin
        fail($sformatf("%s value %0d: got %s, expected %s", group_text(n, group), group_values[n],
                       token_text(ctx, value), token_text(expected[39:32], expected[31:0])));
      end
      position[n]++;
      group_values[n]++;
      return;
    end

    expected = want[n][stop];
    normal = position[n] == stop && {ctx, value} === expected;
    aborted = value[31] && value[30:0] == 31'(group_values[n]);
    if (normal && group_ending[n][group] == END_ABORTED) begin
      fail($sformatf("%s ended normally with %s, but it was open at the fabric reset and must end aborted",
                     group_text(n, group), token_text(ctx, value)));
    end else if (!normal && aborted && group_ending[n][group] == END_NORMAL) begin
      fail($sformatf("%s ended with %s, expected %s", group_text(n, group), token_text(ctx, value),
                     token_text(expected[39:32], expected[31:0])));
    end else if (!normal && !aborted && group_ending[n][group] == END_NORMAL) begin
      fail($sformatf("%s ended with %s after %0d values, expected %s", group_text(n, group),
                     token_text(ctx, value), group_values[n], token_text(expected[39:32], expected[31:0])));
    end else if (!normal && !aborted) begin
      fail($sformatf("%s ended with %s after %0d values, expected an error marker of that count", group_text(n, group),
                     token_text(ctx, value), group_values[n]));
    end
    ended_cycle[n].push_back(core_cycle());
    ended_aborted[n].push_back(aborted && !normal);
    note($sformatf("%s: %s", group_text(n, group), token_text(ctx, value)));
    group_index[n]++;
    position[n] = stop + 1;
    group_values[n] = 0;
  endfunction

  always @(negedge edec_tb.core_clk) begin
    cycle = edec_tb.core_cycle;
    if (watching && edec_tb.core_rst_n === 1'b1) begin
      for (int n = 0; n < 4; n++) begin
        if (edec_tb.tok_valid[n] === 1'b1) begin
          take(n, edec_tb.tok_ctx[n], edec_tb.tok_value[n]);
        end
      end
    end
  end

  always @(posedge edec_tb.core_clk) begin
    if (watching) begin
      for (int n = 0; n < 4; n++) begin
        if (edec_tb.tok_credit[n] === 1'b1) begin
          credits[n]++;
          if (resume_cycle[n] < 0) begin
            resume_cycle[n] = core_cycle();
          end
        end
      end
    end
  end

  // input monitor

  function automatic string header_text(input logic [63:0] header);
    string text;

    case (header[3:0])
      4'd1: return $sformatf("configuration, lanes %b, mask %h", header[23:20], header[47:40]);
      4'd2: return $sformatf("table packet, %0d words", header[19:8]);
      4'd3: begin
        text = $sformatf("lane %0d packet, %0d words", header[5:4], header[19:8]);
        if (header[6]) begin
          text = {text, $sformatf(", first of %0d values", header[63:32])};
        end
        if (header[7]) begin
          text = {text, ", last"};
        end
        return text;
      end
      default: return $sformatf("packet of type %0d", header[3:0]);
    endcase
  endfunction

  // the first barrier of the case that found groups open at the input, for wait failures
  function automatic string barrier_note();
    return barrier_text;
  endfunction

  function automatic void note_barrier(input logic [63:0] header, input logic [3:0] lanes);
    barrier_lanes = lanes;
    barrier_cycle = core_cycle();
    if ($countones(lanes) == 1) begin
      barrier_text = $sformatf("; the first barrier to find a group open, the %s, reached the input at cycle %0d with lane %s's group open",
                               header_text(header), barrier_cycle, lanes_text(lanes));
    end else begin
      barrier_text = $sformatf("; the first barrier to find groups open, the %s, reached the input at cycle %0d with the groups of lanes %s open",
                               header_text(header), barrier_cycle, lanes_text(lanes));
    end
  endfunction

  // A group packet that reserves 4 entries or more cannot have them freed by
  // the next edge, so bs_room of its lane must be low there.
  always @(posedge edec_tb.fab_clk) begin
    logic [63:0] header;
    int lane;
    int length;

    if (room_lane >= 0 && edec_tb.fab_rst_n === 1'b1 && edec_tb.bs_room[room_lane] !== 1'b0) begin
      fail($sformatf("bs_room %b in the cycle after a group packet of %0d words (%0d entries) to lane %0d",
                     edec_tb.bs_room, room_words, room_entries, room_lane));
    end
    room_lane = -1;
    if (probe_check_lane >= 0 && edec_tb.fab_rst_n === 1'b1 && edec_tb.bs_room[probe_check_lane] !== probe_check_level) begin
      fail($sformatf("bs_room %b in the cycle after the %s on an idle lane, expected bit %0d at %b", edec_tb.bs_room,
                     probe_text, probe_check_lane, probe_check_level));
    end
    probe_check_lane = -1;

    if (watching && edec_tb.fab_rst_n === 1'b1 && edec_tb.bs_valid === 1'b1 && edec_tb.bs_ready === 1'b1) begin
      words_taken++;
      if (words_left == 0) begin
        header = edec_tb.bs_data;
        lane = int'(header[5:4]);
        length = int'(header[19:8]);
        words_left = length;
        header_cycle.push_back(core_cycle());
        header_word.push_back(header);
        if (header[3:0] == 4'd3 && length >= 1 && length <= 4) begin
          if (length + int'(header[6]) >= 4) begin
            room_lane = lane;
            room_words = length;
            room_entries = length + int'(header[6]);
          end
          if (lane == probe_lane && probe_levels.size() > 0) begin
            probe_check_lane = lane;
            probe_check_level = probe_levels.pop_front();
            probe_text = header_text(header);
          end
          if (header[6]) begin
            open_lanes[lane] = !header[7];
          end else if (header[7]) begin
            open_lanes[lane] = 1'b0;
          end
        end else if (header[3:0] == 4'd1 || header[3:0] == 4'd2) begin
          if (open_lanes != '0 && barrier_lanes == '0) begin
            note_barrier(header, open_lanes);
          end
          open_lanes = '0;
        end
        note($sformatf("input takes %s", header_text(header)));
      end else begin
        words_left--;
      end
    end
  end

  always @(negedge edec_tb.fab_rst_n) begin
    words_left = 0;
    open_lanes = '0;
  end

  // case set-up

  task automatic load(input string name);
    int count;

    case_name = name;
    words.delete();
    part_start.delete();
    want_status.delete();
    for (int n = 0; n < 4; n++) begin
      want[n].delete();
      group_first[n].delete();
      group_stop[n].delete();
      group_segment[n].delete();
      group_ending[n].delete();
      group_name[n].delete();
      started_cycle[n].delete();
      ended_cycle[n].delete();
      ended_aborted[n].delete();
      group_index[n] = 0;
      position[n] = 0;
      group_values[n] = 0;
      credits[n] = 0;
      resume_cycle[n] = 0;
    end
    statuses.delete();
    header_cycle.delete();
    header_word.delete();
    offered_cycle.delete();
    words_taken = 0;
    words_left = 0;
    open_lanes = '0;
    barrier_lanes = '0;
    barrier_text = "";
    probe_lane = -1;
    probe_levels.delete();

    case (name)
      "middle": begin
        foreach (MiddleWords[i]) words.push_back(MiddleWords[i]);
        foreach (MiddlePartStart[i]) part_start.push_back(MiddlePartStart[i]);
        foreach (MiddleTokens[i]) expect_token(MiddleTokens[i]);
      end
      "count": begin
        foreach (CountWords[i]) words.push_back(CountWords[i]);
        foreach (CountPartStart[i]) part_start.push_back(CountPartStart[i]);
        foreach (CountTokens[i]) expect_token(CountTokens[i]);
      end
      "lanes": begin
        foreach (LanesWords[i]) words.push_back(LanesWords[i]);
        foreach (LanesPartStart[i]) part_start.push_back(LanesPartStart[i]);
        foreach (LanesTokens[i]) expect_token(LanesTokens[i]);
      end
      "earlier": begin
        foreach (EarlierWords[i]) words.push_back(EarlierWords[i]);
        foreach (EarlierPartStart[i]) part_start.push_back(EarlierPartStart[i]);
        foreach (EarlierTokens[i]) expect_token(EarlierTokens[i]);
      end
      "rest": begin
        foreach (RestWords[i]) words.push_back(RestWords[i]);
        foreach (RestPartStart[i]) part_start.push_back(RestPartStart[i]);
        foreach (RestTokens[i]) expect_token(RestTokens[i]);
      end
      "mask": begin
        foreach (MaskWords[i]) words.push_back(MaskWords[i]);
        foreach (MaskPartStart[i]) part_start.push_back(MaskPartStart[i]);
        foreach (MaskTokens[i]) expect_token(MaskTokens[i]);
      end
      "room": begin
        foreach (RoomWords[i]) words.push_back(RoomWords[i]);
        foreach (RoomPartStart[i]) part_start.push_back(RoomPartStart[i]);
        foreach (RoomTokens[i]) expect_token(RoomTokens[i]);
      end
      "fabric": begin
        foreach (FabricWords[i]) words.push_back(FabricWords[i]);
        foreach (FabricPartStart[i]) part_start.push_back(FabricPartStart[i]);
        foreach (FabricTokens[i]) expect_token(FabricTokens[i]);
      end
      "core": begin
        foreach (CoreWords[i]) words.push_back(CoreWords[i]);
        foreach (CorePartStart[i]) part_start.push_back(CorePartStart[i]);
        foreach (CoreTokens[i]) expect_token(CoreTokens[i]);
      end
      "disable": begin
        foreach (DisableWords[i]) words.push_back(DisableWords[i]);
        foreach (DisablePartStart[i]) part_start.push_back(DisablePartStart[i]);
        foreach (DisableTokens[i]) expect_token(DisableTokens[i]);
      end
      "full": begin
        foreach (FullWords[i]) words.push_back(FullWords[i]);
        foreach (FullPartStart[i]) part_start.push_back(FullPartStart[i]);
        foreach (FullTokens[i]) expect_token(FullTokens[i]);
      end
      "fault": begin
        foreach (FaultWords[i]) words.push_back(FaultWords[i]);
        foreach (FaultPartStart[i]) part_start.push_back(FaultPartStart[i]);
        foreach (FaultTokens[i]) expect_token(FaultTokens[i]);
      end
      default: fail($sformatf("no data for case %s", name));
    endcase
    count = 0;
    for (int n = 0; n < 4; n++) begin
      count += group_first[n].size();
    end
    note($sformatf("case %s: %0d words in %0d parts, %0d groups, %0d status words from the model", name, words.size(),
                   part_start.size() - 1, count, want_status.size()));
  endtask

  function automatic void expect_token(input logic [43:0] token);
    int n;

    n = int'(token[41:40]);
    if (token[39:32] == 8'd255) begin
      want_status.push_back(token[31:0]);
      return;
    end
    if (want[n].size() == 0 || want[n][want[n].size() - 1][39:32] == 8'd254) begin
      group_first[n].push_back(want[n].size());
      group_segment[n].push_back(int'(token[43:42]));
      group_ending[n].push_back(END_NORMAL);
      group_name[n].push_back($sformatf("group %0d (part %0d)", group_first[n].size() - 1, token[43:42]));
    end
    if (token[39:32] == 8'd254) begin
      group_stop[n].push_back(want[n].size());
    end
    want[n].push_back(token[39:0]);
  endfunction

  function automatic void set_group(input int n, input int group, input string name, input ending_t ending);
    group_name[n][group] = $sformatf("%s of %0d values", name, group_size(n, group));
    group_ending[n][group] = ending;
  endfunction

  // The base bench compares in its closing mode alongside: exact tokens, and
  // an end marker that is either the expected one or an error marker with the
  // count sent. Its status words are kept for this module to judge.
  function automatic void share_expected();
    edec_tb.phase = edec_tb.PHASE_CLOSING;
    edec_tb.status_deferred = 1'b1;
    edec_tb.status_late.delete();
    for (int n = 0; n < 4; n++) begin
      edec_tb.expected[n] = want[n];
      edec_tb.group_end[n] = group_stop[n];
      edec_tb.open_limit[n] = group_first[n].size();
      edec_tb.delivered[n] = group_first[n].size();
      edec_tb.position[n] = position[n];
      edec_tb.markers[n] = group_index[n];
      edec_tb.group_values[n] = 0;
      edec_tb.aborted_groups[n] = 0;
    end
    edec_tb.progress_time = $realtime;
  endfunction

  // Each case after the first starts from a core reset, which also ends the
  // receivers' credit holds.
  task automatic begin_case(input string name);
    if (cases_run > 0) begin
      @(negedge edec_tb.core_clk);
      edec_tb.phase = edec_tb.PHASE_QUIET;
      edec_tb.core_rst_n = 1'b0;
      repeat (10) begin
        @(negedge edec_tb.core_clk);
      end
      edec_tb.core_rst_n = 1'b1;
      edec_tb.note_release();
      repeat (40) begin
        @(negedge edec_tb.core_clk);
      end
    end
    load(name);
    share_expected();
    edec_tb.u_dma.clear_counts();
    edec_tb.u_dma.reset_seen = 1'b0;
    watching = 1'b1;
  endtask

  task automatic wait_report();
    if (failure != "") begin
      wait (edec_tb.finished);
    end
  endtask

  task automatic end_case();
    repeat (TailCycles) begin
      @(posedge edec_tb.core_clk);
    end
    wait_report();
    watching = 1'b0;
    edec_tb.credit_hold = 1'b0;
    cases_run++;
    note($sformatf("case %s passes", case_name));
  endtask

  // Status words may trail the end markers, so they are judged after the
  // tail, once every group has ended.
  task automatic settle();
    repeat (TailCycles) begin
      @(posedge edec_tb.core_clk);
    end
    for (int n = 0; n < 4; n++) begin
      if (group_index[n] < group_first[n].size()) begin
        fail($sformatf("%s has not ended%s", group_text(n, group_index[n]), barrier_note()));
      end
    end
  endtask

  function automatic void check_room_idle();
    if (edec_tb.bs_room !== 4'hf) begin
      fail($sformatf("bs_room is %b with every lane idle", edec_tb.bs_room));
    end
  endfunction

  // the status words are the expected multiset, and every lane has its room back
  task automatic close_case(input bit [31:0] expected [$]);
    check_statuses(expected);
    check_room_idle();
    wait_report();
    -> summarize;
    cases_run++;
    watching = 1'b0;
    edec_tb.credit_hold = 1'b0;
    note($sformatf("case %s passes", case_name));
  endtask

  // packets

  // one word held on the input until it is taken
  task automatic offer(input logic [63:0] word, input string packet, input int k, output bit aborted);
    int waited;

    edec_tb.u_dma.bs_data = word;
    edec_tb.u_dma.bs_valid = 1'b1;
    edec_tb.u_dma.took = 1'b0;
    waited = 0;
    do begin
      edec_tb.u_dma.step(aborted);
      if (aborted) begin
        return;
      end
      waited++;
      if (waited > InputLimit) begin
        fail($sformatf("the input took no word for %0d fabric cycles, offered word %0d of the %s%s", waited, k,
                       packet, barrier_note()));
        return;
      end
    end while (!edec_tb.u_dma.took);
  endtask

  // one part of the case, each group packet sent once bs_room shows room
  task automatic send_part(input int part, output bit aborted);
    int index;
    int length;
    int waited;
    logic [63:0] header;
    string packet;
    bit group;

    aborted = 1'b0;
    index = part_start[part];
    while (index < part_start[part + 1]) begin
      header = words[index];
      packet = header_text(header);
      length = int'(header[19:8]);
      group = header[3:0] == 4'd3 && length >= 1 && length <= 4;
      if (group) begin
        waited = 0;
        while (!edec_tb.u_dma.room_for(int'(header[5:4]))) begin
          edec_tb.u_dma.bs_valid = 1'b0;
          edec_tb.u_dma.step(aborted);
          if (aborted) begin
            return;
          end
          waited++;
          if (waited > InputLimit) begin
            fail($sformatf("bs_room %b stayed low for %0d fabric cycles before the %s%s", edec_tb.bs_room, waited,
                           packet, barrier_note()));
            return;
          end
        end
      end
      offered_cycle.push_back(core_cycle());
      for (int k = 0; k <= length; k++) begin
        offer(words[index + k], packet, k, aborted);
        if (aborted) begin
          return;
        end
        if (k == 0) begin
          edec_tb.u_dma.header_edge = edec_tb.u_dma.edge_count;
          if (group && header[6]) begin
            edec_tb.u_dma.groups_started[header[5:4]]++;
          end
          if (header[3:0] == 4'd1) begin
            edec_tb.u_dma.error_mask = header[47:40];
          end
        end
      end
      if (group && header[7]) begin
        edec_tb.u_dma.groups_delivered[header[5:4]]++;
      end
      index += length + 1;
    end
    edec_tb.u_dma.bs_valid = 1'b0;
  endtask

  task automatic send(input int part);
    bit aborted;

    send_part(part, aborted);
    if (aborted) begin
      fail($sformatf("the DMA was reset while sending part %0d", part));
    end
  endtask

  // waits

  task automatic wait_streams(input int n, input int groups_ended, input int limit, input string what);
    longint start;

    start = core_cycle();
    while (group_index[n] < groups_ended) begin
      @(posedge edec_tb.core_clk);
      if (core_cycle() - start > limit) begin
        fail($sformatf("%s: stream %0d ended %0d of %0d groups in %0d cycles", what, n, group_index[n],
                       groups_ended, limit));
        return;
      end
    end
  endtask

  task automatic wait_group(input int n, input int group, input int limit, input string what);
    longint start;

    start = core_cycle();
    while (group_index[n] <= group) begin
      @(posedge edec_tb.core_clk);
      if (core_cycle() - start > limit) begin
        fail($sformatf("%s: %s has not ended %0d cycles on, with %0d values sent%s", what, group_text(n, group),
                       limit, group == group_index[n] ? group_values[n] : 0, barrier_note()));
        return;
      end
    end
  endtask

  task automatic wait_all(input int limit, input string what);
    for (int n = 0; n < 4; n++) begin
      if (group_first[n].size() > 0) begin
        wait_group(n, group_first[n].size() - 1, limit, what);
      end
    end
  endtask

  // every receiver holds its credits from here, each until its stream has
  // waited 256 cycles at 8 tokens
  task automatic hold_credits();
    longint start;

    edec_tb.credit_hold = 1'b1;
    start = core_cycle();
    while (edec_tb.hold_active !== 4'hf) begin
      @(posedge edec_tb.core_clk);
      if (core_cycle() - start > 100) begin
        fail($sformatf("the receivers did not start holding credits (%b)", edec_tb.hold_active));
        return;
      end
    end
  endtask

  task automatic wait_held(input int n, input int limit, input string what);
    longint start;

    start = core_cycle();
    while (edec_tb.hold_tokens[n] < 8) begin
      @(posedge edec_tb.core_clk);
      if (core_cycle() - start > limit) begin
        fail($sformatf("%s: stream %0d sent %0d tokens in %0d cycles, not the 8 that its credits allow",
                       what, n, edec_tb.hold_tokens[n], limit));
        return;
      end
    end
  endtask

  // A group packet of 2 words with first takes 3 entries of an idle lane,
  // which leaves bs_room high; the next packet of 1 word takes a 4th.
  task automatic probe_room(input int lane, input int part);
    probe_lane = lane;
    probe_levels = '{1'b1, 1'b0};
    send(part);
    if (probe_levels.size() != 0) begin
      fail($sformatf("the input took %0d of the room probe's 2 packets", 2 - probe_levels.size()));
    end
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) begin
      @(posedge edec_tb.core_clk);
    end
  endtask

  // status words

  function automatic int count_status(input bit [31:0] word);
    int count;

    count = 0;
    foreach (statuses[i]) begin
      if (statuses[i] == word) begin
        count++;
      end
    end
    return count;
  endfunction

  // A refused packet behind a table packet reports only after the build, so
  // a missing status word is waited for.
  task automatic require_status(input bit [31:0] word, input int count, input string why);
    longint start;

    start = core_cycle();
    while (count_status(word) < count && core_cycle() - start < 1000) begin
      @(posedge edec_tb.core_clk);
    end
    if (count_status(word) != count) begin
      fail($sformatf("%0d status words %h, expected %0d: %s", count_status(word), word, count, why));
    end
  endtask

  function automatic void check_statuses(input bit [31:0] expected [$]);
    int left [bit [31:0]];
    bit same;

    same = statuses.size() == expected.size();
    foreach (expected[i]) begin
      left[expected[i]] = left.exists(expected[i]) ? left[expected[i]] + 1 : 1;
    end
    foreach (statuses[i]) begin
      if (!left.exists(statuses[i]) || left[statuses[i]] == 0) begin
        same = 1'b0;
      end else begin
        left[statuses[i]]--;
      end
    end
    if (!same) begin
      fail($sformatf("status words %s, expected %s", words_text(statuses), words_text(expected)));
    end
  endfunction

  // After a core reset no token of the groups before it is due: the monitor
  // and the base bench move on to the groups of the next segment.
  function automatic void skip_segment(input int segment);
    for (int n = 0; n < 4; n++) begin
      while (group_index[n] < group_first[n].size() && group_segment[n][group_index[n]] <= segment) begin
        if (started_cycle[n].size() == group_index[n]) begin
          started_cycle[n].push_back(-1);
        end
        ended_cycle[n].push_back(-1);
        ended_aborted[n].push_back(1'b1);
        group_index[n]++;
      end
      position[n] = group_index[n] < group_first[n].size() ? group_first[n][group_index[n]] : want[n].size();
      group_values[n] = 0;
    end
  endfunction

  function automatic int group_size(input int n, input int group);
    return group_stop[n][group] - group_first[n][group];
  endfunction

  // middle: lane 2 cut in mid-group, lane 3 stopped by a distance error
  // before its barrier, lane 0 whole
  task automatic run_middle();
    set_group(0, 0, "whole group", END_NORMAL);
    set_group(2, 0, "cut group", END_NORMAL);
    set_group(3, 0, "group with a distance error", END_NORMAL);
    send(0);
    wait_group(2, 0, 3000, "the barrier cuts lane 2's group");
    wait_group(3, 0, 3000, "the barrier cuts lane 3's group");
    wait_all(3000, "middle");
    settle();
    require_status(32'h208, 1, "lane 2's cut group needed bits beyond its data (code 8, lane 2)");
    require_status(32'h302, 1, "lane 3's group stopped on a distance error, which keeps code 2");
    require_status(32'h308, 0, "lane 3's group had stopped on a distance error before it needed more bits");
    close_case(want_status);
  endtask

  // count: lane 1's group sends its 20 values and end marker before the
  // barrier, lane 0's reaches its 70 values with words left
  task automatic run_count();
    set_group(0, 0, "group cut after its value_count", END_NORMAL);
    set_group(1, 0, "group ended before the barrier", END_NORMAL);
    set_group(1, 1, "new group behind the barrier", END_NORMAL);
    send(0);
    wait_group(1, 0, 2000, "lane 1's group sends its values before the barrier");
    wait_idle(50);
    send(1);
    wait_group(0, 0, 3000, "the barrier cuts lane 0's group");
    wait_group(1, 1, 3000, "lane 1 takes a new group after the barrier");
    settle();
    if (statuses.size() != 0) begin
      fail($sformatf("status words %s, but both cut groups had sent value_count values", words_text(statuses)));
    end
    close_case(want_status);
  endtask

  // lanes: one table packet cuts lanes 1 and 3
  task automatic run_lanes();
    for (int n = 1; n < 4; n += 2) begin
      set_group(n, 0, "cut group", END_NORMAL);
      set_group(n, 1, "group behind the table", END_NORMAL);
    end
    send(0);
    wait_group(1, 0, 3000, "the table packet cuts lane 1's group");
    wait_group(3, 0, 3000, "the table packet cuts lane 3's group");
    wait_all(3000, "lanes");
    settle();
    require_status(32'h108, 1, "the table packet cut lane 1's group");
    require_status(32'h308, 1, "the table packet cut lane 3's group");
    close_case(want_status);
  endtask

  // earlier: lane 3's whole group still decodes when its open group is cut
  task automatic run_earlier();
    set_group(3, 0, "whole group ahead of the open one", END_NORMAL);
    set_group(3, 1, "cut group", END_NORMAL);
    set_group(0, 0, "whole group", END_NORMAL);
    send(0);
    send(1);
    wait_group(3, 1, 3000, "the barrier cuts lane 3's open group");
    if (ended_cycle[3][0] <= barrier_cycle) begin
      fail($sformatf("%s ended at cycle %0d, before the barrier reached the input at cycle %0d, so the case tests nothing",
                     group_text(3, 0), ended_cycle[3][0], barrier_cycle));
    end
    wait_all(3000, "earlier");
    settle();
    require_status(32'h308, 1, "only lane 3's open group was cut");
    close_case(want_status);
  endtask

  // rest: the rest of lane 1's cut group is refused, and a new group decodes
  task automatic run_rest();
    set_group(1, 0, "cut group", END_NORMAL);
    set_group(1, 1, "new group after the refused packets", END_NORMAL);
    send(0);
    wait_group(1, 0, 3000, "the barrier cuts lane 1's group");
    wait_group(1, 1, 3000, "lane 1 takes a new group after the refused packets");
    settle();
    require_status(32'h106, 2, "both packets of the cut group that came after the barrier must be refused");
    require_status(32'h108, 1, "lane 1's cut group needed bits beyond its data");
    close_case(want_status);
  endtask

  // mask: bit 7 of the mask in force before each barrier decides
  task automatic run_mask();
    set_group(0, 0, "group cut while bit 7 was set", END_NORMAL);
    set_group(1, 0, "group cut while bit 7 was clear", END_NORMAL);
    set_group(2, 0, "group cut by a table packet while bit 7 was set", END_NORMAL);
    send(0);
    wait_all(3000, "mask");
    settle();
    require_status(32'h008, 0, "lane 0's group was cut while bit 7 of error_mask was set; its barrier cleared the bit");
    require_status(32'h108, 1, "lane 1's group was cut while bit 7 was clear; its barrier set the bit");
    require_status(32'h208, 0, "lane 2's group was cut while bit 7 was set");
    require_status(32'h206, 1, "bit 7 hides code 8 only, so the refused packet of lane 2 reports");
    close_case(want_status);
  endtask

  // room: five cut groups in a row on lane 1, sent as bs_room allows, then
  // a group that takes 3 entries and then a 4th on the idle lane
  task automatic run_room();
    int cuts;

    cuts = group_first[1].size() - 1;
    for (int group = 0; group < cuts; group++) begin
      set_group(1, group, $sformatf("cut group %0d", group + 1), END_NORMAL);
    end
    set_group(1, cuts, "group after the cuts", END_NORMAL);
    set_group(0, 0, "whole group", END_NORMAL);
    for (int part = 0; part <= cuts; part++) begin
      send(part);
    end
    for (int group = 0; group < cuts; group++) begin
      wait_group(1, group, 6000, $sformatf("configuration packet %0d cuts lane 1's group", group + 1));
    end
    wait_idle(60);
    if (edec_tb.bs_room[1] !== 1'b1) begin
      fail($sformatf("bs_room is %b after lane 1's %0d cut groups ended", edec_tb.bs_room, cuts));
    end
    probe_room(1, cuts + 1);
    wait_all(3000, "room");
    settle();
    close_case(want_status);
  endtask

  // fabric: lane 0's cut group has words and its cut entry in the FIFO at a
  // fabric reset, lane 1's cut group ended before it
  task automatic run_fabric();
    bit [31:0] expected [$];

    set_group(0, 0, "cut group with words in the FIFO at the fabric reset", END_ABORTED);
    set_group(1, 0, "short cut group", END_NORMAL);
    set_group(0, 1, "new group", END_NORMAL);
    set_group(1, 1, "new group", END_NORMAL);
    hold_credits();
    send(0);
    wait_held(0, 2000, "lane 0 stalls ahead of the barrier");
    send(1);
    wait_group(1, 0, 2000, "before the fabric reset, the barrier cuts lane 1's group");
    wait_idle(30);
    if (group_index[0] != 0 || edec_tb.hold_active[0] !== 1'b1 || credits[0] != 0) begin
      fail($sformatf("stream 0 is not held before the fabric reset: %0d groups ended, holding %b, %0d credits, so the case tests nothing",
                     group_index[0], edec_tb.hold_active[0], credits[0]));
    end

    note("fabric reset asserted");
    @(negedge edec_tb.fab_clk);
    edec_tb.fab_rst_n = 1'b0;
    repeat (4) begin
      @(negedge edec_tb.fab_clk);
    end
    edec_tb.fab_rst_n = 1'b1;
    edec_tb.note_release();
    edec_tb.u_dma.reset_seen = 1'b0;
    note("fabric reset released");

    send(2);
    wait_group(0, 1, 4000, "after the fabric reset, lane 0 takes a new group");
    wait_group(1, 1, 4000, "after the fabric reset, lane 1 takes a new group");
    require_status(32'h007, 1, "lane 0's group still had words in its FIFO at the fabric reset, so it ends aborted");
    require_status(32'h008, 0, "the fabric reset emptied lane 0's FIFO with the cut entry in it");
    require_status(32'h108, 1, "lane 1's cut group ended with code 8 before the fabric reset");
    probe_room(0, 3);
    wait_all(3000, "fabric");
    settle();
    expected = '{32'h007, 32'h108};
    close_case(expected);
  endtask

  // core: a core reset while lane 2's cut entry waits in its FIFO
  task automatic run_core();
    bit [31:0] expected [$];

    set_group(2, 0, "cut group held at the core reset", END_NORMAL);
    set_group(3, 0, "short cut group", END_NORMAL);
    set_group(2, 1, "new group", END_NORMAL);
    set_group(3, 1, "new group", END_NORMAL);
    hold_credits();
    send(0);
    wait_held(2, 2000, "lane 2 stalls ahead of the barrier");
    wait_group(3, 0, 2000, "before the core reset, the barrier cuts lane 3's group");
    wait_idle(60);
    if (group_index[2] != 0 || edec_tb.hold_active[2] !== 1'b1) begin
      fail($sformatf("stream 2 is not held before the core reset: %0d groups ended, holding %b, so the case tests nothing",
                     group_index[2], edec_tb.hold_active[2]));
    end
    require_status(32'h308, 1, "lane 3's cut group ended with code 8 before the core reset");

    note("core reset asserted");
    edec_tb.credit_hold = 1'b0;
    @(negedge edec_tb.core_clk);
    edec_tb.phase = edec_tb.PHASE_QUIET;
    edec_tb.core_rst_n = 1'b0;
    repeat (10) begin
      @(negedge edec_tb.core_clk);
    end
    edec_tb.core_rst_n = 1'b1;
    edec_tb.note_release();
    skip_segment(0);
    share_expected();
    note("core reset released");
    wait_idle(40);

    send(1);
    wait_all(3000, "core");
    settle();
    require_status(32'h206, 1, "the core reset closed lane 2's group, so a packet without first is refused");
    require_status(32'h208, 0, "the core reset ended lane 2's cut group");
    expected = '{32'h308, 32'h206};
    close_case(expected);
  endtask

  // disable: a configuration packet disables the cut lane 3, and a table
  // packet cuts lane 1
  task automatic run_disable();
    set_group(3, 0, "group cut by the configuration that disables lane 3", END_NORMAL);
    set_group(0, 0, "whole group", END_NORMAL);
    set_group(1, 0, "group cut by a table packet", END_NORMAL);
    set_group(1, 1, "group behind the table", END_NORMAL);
    set_group(3, 1, "group behind the table", END_NORMAL);
    send(0);
    wait_all(4000, "disable");
    settle();
    require_status(32'h308, 1, "lane 3's group was cut before its lane was disabled");
    require_status(32'h306, 2, "the rest of the cut group and a new group on the disabled lane 3 are refused");
    require_status(32'h108, 1, "the table packet cut lane 1's group");
    close_case(want_status);
  endtask

  // full: lane 1's FIFO is full while its credits are held, so the cut waits,
  // and lane 0's cut waits with it
  task automatic run_full();
    set_group(1, 0, "whole group ahead of the open one", END_NORMAL);
    set_group(1, 1, "cut group behind a full FIFO", END_NORMAL);
    set_group(0, 0, "short cut group", END_NORMAL);
    hold_credits();
    for (int n = 0; n < 4; n++) begin
      resume_cycle[n] = -1;
    end
    send(0);
    wait_held(1, 2000, "lane 1 stalls ahead of the barrier");
    wait_idle(20);
    if (group_index[1] != 0 || edec_tb.hold_active[1] !== 1'b1 || credits[1] != 0 || edec_tb.bs_room[1] !== 1'b0) begin
      fail($sformatf("lane 1 is not held with its room taken when the barrier comes: %0d groups ended, holding %b, %0d credits, bs_room %b, so the case tests nothing",
                     group_index[1], edec_tb.hold_active[1], credits[1], edec_tb.bs_room));
    end
    wait_group(0, 0, 3000, "the barrier cuts lane 0's group once lane 1 has room");
    if (resume_cycle[1] < 0 || ended_cycle[0][0] <= resume_cycle[1]) begin
      fail($sformatf("%s ended at cycle %0d, before stream 1 got a credit back (cycle %0d) to make room in lane 1's full FIFO, so the cut did not wait for every cut lane",
                     group_text(0, 0), ended_cycle[0][0], resume_cycle[1]));
    end
    wait_all(6000, "full");
    settle();
    require_status(32'h008, 1, "lane 0's cut group needed bits beyond its data");
    require_status(32'h108, 1, "lane 1's cut group needed bits beyond its data");
    close_case(want_status);
  endtask

  // fault: a fabric reset while credits hold back end markers

  // Every receiver holds its credits, so each stream stops at 8 tokens.
  // Lanes 0 and 1 stall in groups of 104 values, lane 2 has sent all 8
  // values of its group and lane 3 8 of 16. After the fabric reset a new
  // table and lane 0's new group go in before the credits come back, with a
  // configuration packet behind that group, which must wait for its end
  // marker, then the other new groups, a second table, which must wait for
  // all new groups to end, and one more group on each lane.
  task automatic run_fault();
    bit aborted;
    bit sent;
    longint start;
    longint reset_cycle;
    int taken_at_reset;
    int taken_at_resume;
    longint first_resume;
    int headers_at_reset;
    int headers_at_resume;
    int offered_at_reset;
    longint new_groups_end;
    int owed;
    bit [31:0] word;
    int reset_wait;
    int reset_pulse;

    // delay from the last stream's 8th token to the fabric reset, and the reset's length
    if (!$value$plusargs("reset_wait=%d", reset_wait)) begin
      reset_wait = 24;
    end
    if (!$value$plusargs("reset_pulse=%d", reset_pulse)) begin
      reset_pulse = 4;
    end

    for (int n = 0; n < 4; n++) begin
      set_group(n, 0, "old group", n < 2 ? END_ABORTED : END_EITHER);
      set_group(n, 1, "new group", END_NORMAL);
      set_group(n, 2, "group behind the barrier", END_NORMAL);
    end
    hold_credits();

    // part 0 goes in whole, then every stream stops at 8 tokens
    sent = 1'b0;
    fork
      begin
        send_part(0, aborted);
        sent = 1'b1;
      end
      begin
        start = core_cycle();
        while (!sent || position[0] < 8 || position[1] < 8 || position[2] < 8 || position[3] < 8) begin
          @(posedge edec_tb.core_clk);
          if (core_cycle() - start > 2000) begin
            fail($sformatf("part 0: packets sent %0d, streams at %0d %0d %0d %0d tokens after %0d cycles", sent,
                           position[0], position[1], position[2], position[3], core_cycle() - start));
          end
        end
      end
    join
    repeat (reset_wait) begin
      @(posedge edec_tb.core_clk);
    end

    // every end marker must still be held here, or the case tests nothing
    for (int n = 0; n < 4; n++) begin
      if (group_index[n] != 0 || position[n] != 8 || credits[n] != 0 || edec_tb.hold_active[n] !== 1'b1) begin
        fail($sformatf("stream %0d holds no end marker before the fabric reset: %0d tokens, %0d groups ended, %0d credits, holding %b",
                       n, position[n], group_index[n], credits[n], edec_tb.hold_active[n]));
      end
    end
    if (statuses.size() != 0) begin
      fail($sformatf("%0d status words before the fabric reset", statuses.size()));
    end
    note($sformatf("before the fabric reset: each stream has sent 8 values of its old group (%0d, %0d, %0d and %0d values) and no end marker, and got no credit back",
                   group_size(0, 0), group_size(1, 0), group_size(2, 0), group_size(3, 0)));

    // fabric reset
    @(negedge edec_tb.fab_clk);
    reset_cycle = core_cycle();
    taken_at_reset = words_taken;
    headers_at_reset = header_word.size();
    offered_at_reset = offered_cycle.size();
    for (int n = 0; n < 4; n++) begin
      resume_cycle[n] = -1;
    end
    note("fabric reset asserted");
    edec_tb.fab_rst_n = 1'b0;
    repeat (reset_pulse) begin
      @(negedge edec_tb.fab_clk);
    end
    edec_tb.fab_rst_n = 1'b1;
    edec_tb.note_release();
    edec_tb.u_dma.reset_seen = 1'b0;
    note("fabric reset released");

    // part 1 while the credits are still held
    sent = 1'b0;
    fork
      begin
        send_part(1, aborted);
        if (aborted) begin
          fail("the DMA was reset while sending part 1");
        end
        sent = 1'b1;
      end
      begin
        start = core_cycle();
        while (resume_cycle[0] < 0 && resume_cycle[1] < 0 && resume_cycle[2] < 0 && resume_cycle[3] < 0) begin
          @(posedge edec_tb.core_clk);
          if (core_cycle() - start > 1000) begin
            fail("no stream got a credit back within 1,000 cycles of the fabric reset");
          end
        end
        first_resume = core_cycle();
        for (int n = 0; n < 4; n++) begin
          if (resume_cycle[n] >= 0 && resume_cycle[n] < first_resume) begin
            first_resume = resume_cycle[n];
          end
        end
        taken_at_resume = words_taken - taken_at_reset;
        headers_at_resume = header_word.size();
        note("the first credits come back");
        for (int n = 0; n < 4; n++) begin
          wait_streams(n, 3, 8000, "part 1");
        end
      end
    join
    repeat (TailCycles) begin
      @(posedge edec_tb.core_clk);
    end

    // one status word of code 7 for each old group that ended aborted
    owed = 0;
    for (int n = 0; n < 4; n++) begin
      word = 32'h7 | 32'(n) << 8;
      if (count_status(word) != int'(ended_aborted[n][0])) begin
        fail($sformatf("%0d status words %h, but stream %0d's old group ended %s", count_status(word), word, n,
                       ending_text(ended_aborted[n][0])));
      end
      owed += int'(ended_aborted[n][0]);
    end
    if (statuses.size() != owed) begin
      fail($sformatf("%0d status words in all, expected %0d of code 7", statuses.size(), owed));
    end

    // the groups behind the second table start after every new group has ended
    new_groups_end = 0;
    for (int n = 0; n < 4; n++) begin
      if (ended_cycle[n][1] > new_groups_end) begin
        new_groups_end = ended_cycle[n][1];
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (started_cycle[n][2] <= new_groups_end) begin
        fail($sformatf("%s sent its first value at cycle %0d, before every new group had ended (cycle %0d), so the second table was taken early",
                       group_text(n, 2), started_cycle[n][2], new_groups_end));
      end
    end
    check_room_idle();

    // the packets of part 1 that the DMA had offered before the credits came back
    $display("fault case evidence:");
    $display("  fabric reset at cycle %0d with every end marker held; credits came back at cycles %0d %0d %0d %0d",
             reset_cycle, resume_cycle[0], resume_cycle[1], resume_cycle[2], resume_cycle[3]);
    $display("  the input took %0d words of part 1 before cycle %0d:", taken_at_resume, first_resume);
    for (int i = offered_at_reset; i < offered_cycle.size() && offered_cycle[i] < first_resume; i++) begin
      if (headers_at_reset + i - offered_at_reset < headers_at_resume) begin
        $display("    %s, offered at cycle %0d, taken at cycle %0d", header_text(header_word[headers_at_reset + i - offered_at_reset]),
                 offered_cycle[i], header_cycle[headers_at_reset + i - offered_at_reset]);
      end else begin
        $display("    %s, offered at cycle %0d, still waiting", header_text(words[offered_index(i)]), offered_cycle[i]);
      end
    end
    for (int n = 0; n < 4; n++) begin
      $display("  lane %0d: new group start taken at cycle %0d, its first value at cycle %0d, %0d cycles after the last old end marker",
               n, start_taken(headers_at_reset, n), started_cycle[n][1], started_cycle[n][1] - last_old_marker());
    end
    summary();

    // Lane 0's new group went in while its old end marker was held, so the
    // configuration packet behind it must count that group as open.
    for (int n = 1; n < 4; n++) begin
      if (started_cycle[n][1] <= ended_cycle[0][1]) begin
        fail($sformatf("%s sent its first value at cycle %0d, before lane 0's new group, which the input took while the old end markers were held, ended at cycle %0d, so the configuration packet behind that group was taken early",
                       group_text(n, 1), started_cycle[n][1], ended_cycle[0][1]));
      end
    end
    end_case();
  endtask

  // cycle at which the input took the first group start of a lane from header number since on
  function automatic longint start_taken(input int since, input int lane);
    for (int i = since; i < header_word.size(); i++) begin
      if (header_word[i][3:0] == 4'd3 && header_word[i][5:4] == 2'(lane) && header_word[i][6]) begin
        return header_cycle[i];
      end
    end
    return -1;
  endfunction

  // word index of the header offered as number offer
  function automatic int offered_index(input int offer);
    int index;

    index = 0;
    for (int i = 0; i < offer; i++) begin
      index += int'(words[index][19:8]) + 1;
    end
    return index;
  endfunction

  function automatic longint last_old_marker();
    longint last;

    last = 0;
    for (int n = 0; n < 4; n++) begin
      if (ended_cycle[n][0] > last) begin
        last = ended_cycle[n][0];
      end
    end
    return last;
  endfunction

  // The fault case runs last, since it fails on both RTL levels. Cases are
  // loaded from this one call of begin_case, because Verilator copies a
  // task's body, with its unrolled loops, into every call site.
  task automatic run();
    string name;
    string names [$];

    if (!$value$plusargs("case=%s", name)) begin
      name = "all";
    end
    names = '{"middle", "count", "lanes", "earlier", "rest", "mask", "room", "fabric", "core", "disable", "full", "fault"};
    if (name != "all") begin
      foreach (names[i]) begin
        if (names[i] == name) begin
          names = '{name};
          break;
        end
      end
      if (names.size() != 1) begin
        fail($sformatf("unknown case %s", name));
        return;
      end
    end
    foreach (names[i]) begin
      begin_case(names[i]);
      case (names[i])
        "middle": run_middle();
        "count": run_count();
        "lanes": run_lanes();
        "earlier": run_earlier();
        "rest": run_rest();
        "mask": run_mask();
        "room": run_room();
        "fabric": run_fabric();
        "core": run_core();
        "disable": run_disable();
        "full": run_full();
        default: run_fault();
      endcase
    end
    wait_report();
    note($sformatf("%0d cases pass", names.size()));
  endtask

endmodule
