`timescale 1ns/1ps

// Cut run of the release 1.2 bench: cases with packets of their own, picked by +case=NAME.
module edec_tb_cut;
  import edec_tb_cut_cases::*;

  localparam int TailCycles = 200;

  typedef enum int {
    END_NORMAL,
    END_ABORTED,
    END_EITHER
  } ending_t;

  // case data
  string       case_name;
  logic [63:0] words [$];
  int          part_start [$];

  // expected groups of each stream
  logic [39:0] want [4][$];
  int          group_first [4][$];
  int          group_stop [4][$];
  ending_t     group_ending [4][$];
  string       group_name [4][$];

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
  longint      header_cycle [$];
  logic [63:0] header_word [$];
  longint      offered_cycle [$];

  initial begin
    cycle = 0;
    watching = 1'b0;
    cases_run = 0;
    words_taken = 0;
    words_left = 0;
    room_lane = -1;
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

  function automatic void summary();
    for (int n = 0; n < 4; n++) begin
      for (int group = 0; group < group_first[n].size(); group++) begin
        if (group < ended_cycle[n].size()) begin
          $display("  %s: first value at cycle %0d, end marker at cycle %0d, %s", group_text(n, group),
                   started_cycle[n][group], ended_cycle[n][group], ending_text(ended_aborted[n][group]));
        end else if (group == group_index[n]) begin
          $display("  %s: open, %0d of %0d values sent", group_text(n, group), group_values[n], group_size(n, group));
        end else begin
          $display("  %s: not started", group_text(n, group));
        end
      end
    end
    $display("  status words: %0d, input words taken: %0d", statuses.size(), words_taken);
  endfunction

  function automatic void fail(input string reason);
    if (!edec_tb.finished) begin
      note($sformatf("case %s fails", case_name));
      summary();
      edec_tb.fail($sformatf("case %s: %s", case_name, reason));
    end
  endfunction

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
    end else if (aborted && group_ending[n][group] == END_NORMAL) begin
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
      4'd1: return $sformatf("configuration, lanes %b", header[23:20]);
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

  // A group packet of 4 words reserves 4 entries, which cannot be freed by
  // the next edge, so bs_room of its lane must be low there.
  always @(posedge edec_tb.fab_clk) begin
    if (room_lane >= 0 && edec_tb.fab_rst_n === 1'b1 && edec_tb.bs_room[room_lane] !== 1'b0) begin
      fail($sformatf("bs_room %b in the cycle after a group packet of %0d words to lane %0d", edec_tb.bs_room,
                     room_words, room_lane));
    end
    room_lane = -1;
    if (watching && edec_tb.fab_rst_n === 1'b1 && edec_tb.bs_valid === 1'b1 && edec_tb.bs_ready === 1'b1) begin
      words_taken++;
      if (words_left == 0) begin
        words_left = int'(edec_tb.bs_data[19:8]);
        header_cycle.push_back(core_cycle());
        header_word.push_back(edec_tb.bs_data);
        if (edec_tb.bs_data[3:0] == 4'd3 && edec_tb.bs_data[19:8] == 12'd4) begin
          room_lane = int'(edec_tb.bs_data[5:4]);
          room_words = words_left;
        end
        note($sformatf("input takes %s", header_text(edec_tb.bs_data)));
      end else begin
        words_left--;
      end
    end
  end

  always @(negedge edec_tb.fab_rst_n) begin
    words_left = 0;
  end

  // case set-up

  task automatic load(input string name);
    int count;

    case_name = name;
    words.delete();
    part_start.delete();
    for (int n = 0; n < 4; n++) begin
      want[n].delete();
      group_first[n].delete();
      group_stop[n].delete();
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

    case (name)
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
    note($sformatf("case %s: %0d words in %0d parts, %0d groups", name, words.size(), part_start.size() - 1, count));
  endtask

  function automatic void expect_token(input logic [43:0] token);
    int n;

    n = int'(token[41:40]);
    if (token[39:32] == 8'd255) begin
      return;
    end
    if (want[n].size() == 0 || want[n][want[n].size() - 1][39:32] == 8'd254) begin
      group_first[n].push_back(want[n].size());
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
      edec_tb.position[n] = 0;
      edec_tb.markers[n] = 0;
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

  task automatic end_case();
    repeat (TailCycles) begin
      @(posedge edec_tb.core_clk);
    end
    watching = 1'b0;
    edec_tb.credit_hold = 1'b0;
    cases_run++;
    note($sformatf("case %s passes", case_name));
  endtask

  // packets

  // one part of the case, each group packet sent once bs_room shows room
  task automatic send_part(input int part, output bit aborted);
    int index;
    int length;
    logic [63:0] header;
    bit group;

    aborted = 1'b0;
    index = part_start[part];
    while (index < part_start[part + 1]) begin
      header = words[index];
      length = int'(header[19:8]);
      group = header[3:0] == 4'd3 && length >= 1 && length <= 4;
      if (group) begin
        while (!edec_tb.u_dma.room_for(int'(header[5:4]))) begin
          edec_tb.u_dma.bs_valid = 1'b0;
          edec_tb.u_dma.step(aborted);
          if (aborted) begin
            return;
          end
        end
      end
      offered_cycle.push_back(core_cycle());
      for (int k = 0; k <= length; k++) begin
        edec_tb.u_dma.send_word(words[index + k], aborted);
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

  task automatic wait_streams(input int n, input int groups_ended, input int limit, input string what);
    longint start;

    start = core_cycle();
    while (group_index[n] < groups_ended) begin
      @(posedge edec_tb.core_clk);
      if (core_cycle() - start > limit) begin
        fail($sformatf("%s: stream %0d ended %0d of %0d groups in %0d cycles", what, n, group_index[n],
                       groups_ended, limit));
      end
    end
  endtask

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

  // cycle at which the input took the first group start of a lane from header number since on
  function automatic longint start_taken(input int since, input int lane);
    for (int i = since; i < header_word.size(); i++) begin
      if (header_word[i][3:0] == 4'd3 && header_word[i][5:4] == 2'(lane) && header_word[i][6]) begin
        return header_cycle[i];
      end
    end
    return -1;
  endfunction

  // fault: a fabric reset while credits hold back end markers

  // Every receiver holds its credits, so each stream stops at 8 tokens.
  // Lanes 0 and 1 stall in groups of 104 values, lane 2 has sent all 8
  // values of its group and lane 3 8 of 16. After the fabric reset a new
  // table and a new group on each lane go in before the credits come back,
  // then a second table, which must wait for all new groups to end, and one
  // more group on each lane.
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

    begin_case("fault");
    for (int n = 0; n < 4; n++) begin
      set_group(n, 0, "old group", n < 2 ? END_ABORTED : END_EITHER);
      set_group(n, 1, "new group", END_NORMAL);
      set_group(n, 2, "group behind the barrier", END_NORMAL);
    end

    // every receiver holds its credits from here
    edec_tb.credit_hold = 1'b1;
    start = core_cycle();
    while (edec_tb.hold_active !== 4'hf) begin
      @(posedge edec_tb.core_clk);
      if (core_cycle() - start > 100) begin
        fail($sformatf("the receivers did not start holding credits (%b)", edec_tb.hold_active));
      end
    end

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
    if (edec_tb.bs_room !== 4'hf) begin
      fail($sformatf("bs_room is %b with every lane idle", edec_tb.bs_room));
    end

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
    end_case();
  endtask

  function automatic int group_size(input int n, input int group);
    return group_stop[n][group] - group_first[n][group];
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

  task automatic run();
    string name;
    int count;

    if (!$value$plusargs("case=%s", name)) begin
      name = "all";
    end
    count = 0;
    if (name == "all" || name == "fault") begin
      run_fault();
      count++;
    end
    if (count == 0) begin
      fail($sformatf("unknown case %s", name));
    end
  endtask

endmodule
