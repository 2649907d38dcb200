`timescale 1ns/1ps

// Error mask cases of the cut run (release 1.4), driven through the cut run's own tasks.
module edec_tb_mask;
  import edec_tb_mask_cases::*;

  localparam int Kinds = 4;
  localparam int Phases = 6;
  localparam int TrySettle = 60;
  localparam int QueueFill = 16;
  localparam int CreditLimit = 4000;

  // words due from the queue case's two holds and from the builder case
  localparam logic [31:0] QueueShown = 32'h206;
  localparam logic [31:0] QueueHidden = 32'h90005;
  localparam int BuilderTruncated = 1;

  // status words with the cycle at which they left stream 0
  bit          watching;
  bit [31:0]   words [$];
  longint      word_cycle [$];

  initial begin
    watching = 1'b0;
  end

  always @(negedge edec_tb.core_clk) begin
    if (watching && edec_tb.core_rst_n === 1'b1 && edec_tb.tok_valid[0] === 1'b1 && edec_tb.tok_ctx[0] == 8'd255) begin
      words.push_back(edec_tb.tok_value[0]);
      word_cycle.push_back(edec_tb.core_cycle);
    end
  end

  function automatic longint cycle();
    return edec_tb.u_cut.core_cycle();
  endfunction

  function automatic void note(input string text);
    edec_tb.u_cut.note(text);
  endfunction

  function automatic void fail(input string reason);
    edec_tb.u_cut.fail(reason);
  endfunction

  function automatic void set_group(input int n, input int group, input string name, input bit aborted);
    if (aborted) begin
      edec_tb.u_cut.set_group(n, group, name, edec_tb.u_cut.END_ABORTED);
    end else begin
      edec_tb.u_cut.set_group(n, group, name, edec_tb.u_cut.END_NORMAL);
    end
  endfunction

  function automatic string list_text(input bit [Phases-1:0] phases);
    string text;

    text = "";
    for (int p = 0; p < Phases; p++) begin
      if (phases[p]) begin
        text = text == "" ? $sformatf("%0d", p) : $sformatf("%s %0d", text, p);
      end
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic string kind_text(input int kind);
    case (kind)
      0: return "bad packet, code 5 shown, then hidden";
      1: return "bad packet, code 5 hidden, then shown";
      2: return "refused packet, code 6 shown, then hidden";
      default: return "refused packet, code 6 hidden, then shown";
    endcase
  endfunction

  // status words of code 1, reason 3 (a table build ended by a fabric reset), whatever the cluster
  function automatic int count_truncated();
    int count;

    count = 0;
    foreach (edec_tb.u_cut.statuses[i]) begin
      if (edec_tb.u_cut.statuses[i][7:0] == 8'd1 && edec_tb.u_cut.statuses[i][19:16] == 4'd3) begin
        count++;
      end
    end
    return count;
  endfunction

  // cycle at which the input took a header, from header number since on, or -1
  function automatic longint header_taken(input logic [63:0] header, input int since);
    for (int i = edec_tb.u_cut.header_word.size() - 1; i >= since; i--) begin
      if (edec_tb.u_cut.header_word[i] === header) begin
        return edec_tb.u_cut.header_cycle[i];
      end
    end
    return -1;
  endfunction

  task automatic fabric_reset();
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
  endtask

  // words of a part offered one by one, headers or not, as a DMA cut short would
  task automatic send_words(input int part);
    bit aborted;

    for (int i = edec_tb.u_cut.part_start[part]; i < edec_tb.u_cut.part_start[part + 1]; i++) begin
      edec_tb.u_cut.offer(edec_tb.u_cut.words[i], "table packet cut short", i - edec_tb.u_cut.part_start[part], aborted);
      if (aborted) begin
        fail($sformatf("the DMA was reset while sending part %0d", part));
        return;
      end
    end
    edec_tb.u_dma.bs_valid = 1'b0;
  endtask

  // Stream 0's receiver holds its credits and QueueFill status words are
  // raised: eight leave on stream 0, the rest fill its FIFO and the status
  // queue. The case is void unless the stream holds them all.
  task automatic fill_queue(input int part, input string what);
    int first_word;
    int first_credit;

    edec_tb.u_cut.resume_cycle[0] = -1;
    first_word = edec_tb.u_cut.statuses.size();
    first_credit = edec_tb.u_cut.credits[0];
    edec_tb.u_cut.send(part);
    edec_tb.u_cut.wait_held(0, 2000, what);
    edec_tb.u_cut.wait_idle(80);
    if (edec_tb.hold_active[0] !== 1'b1 || edec_tb.hold_tokens[0] != 8 || edec_tb.u_cut.credits[0] != first_credit
        || edec_tb.u_cut.statuses.size() - first_word != 8) begin
      fail($sformatf("%s: stream 0 is not held at 8 status words (holding %b, %0d tokens, %0d credits, %0d words), so the status queue is not full and the case tests nothing",
                     what, edec_tb.hold_active[0], edec_tb.hold_tokens[0], edec_tb.u_cut.credits[0] - first_credit,
                     edec_tb.u_cut.statuses.size() - first_word));
    end
    note($sformatf("%s: stream 0 holds 8 status words and %0d more wait in the block", what, QueueFill - 8));
  endtask

  // the configuration behind a waiting status word reached the input while stream 0 was held
  task automatic check_held_config(input logic [63:0] config_header, input int since, input string what);
    longint taken;
    longint start;

    start = cycle();
    while (edec_tb.u_cut.resume_cycle[0] < 0) begin
      @(posedge edec_tb.core_clk);
      if (cycle() - start > CreditLimit) begin
        fail($sformatf("%s: stream 0 got no credit back within %0d cycles", what, CreditLimit));
        return;
      end
    end
    taken = header_taken(config_header, since);
    if (taken < 0 || taken + 20 > edec_tb.u_cut.resume_cycle[0]) begin
      fail($sformatf("%s: the input took the %s at cycle %0d, and stream 0 got its first credit back at cycle %0d, so the configuration never waited behind a status word and the case tests nothing",
                     what, edec_tb.u_cut.header_text(config_header), taken, edec_tb.u_cut.resume_cycle[0]));
    end
    note($sformatf("%s: the input took the %s at cycle %0d, %0d cycles before stream 0 got a credit back",
                   what, edec_tb.u_cut.header_text(config_header), taken, edec_tb.u_cut.resume_cycle[0] - taken));
  endtask

  // poll: every kind of try at every phase of the status queue's poll

  // The status queue polls the packet unit's word once every six cycles.
  // Each try's configuration ahead of the packet waits for lane 1's end
  // marker, so the packet is taken a fixed number of cycles after that
  // marker leaves, and the phase of a try is the marker's cycle modulo 6.
  // The phase is counted as the cycles that the word waits for its poll,
  // from the try whose word left soonest after its marker, which waited
  // none. A try of a kind whose word is due checks that count against the
  // word's own delay.
  task automatic run_poll();
    int tries;
    int kind;
    int phase;
    int wrong;
    longint marker [$];
    longint delay [$];
    int word_index [$];
    int word_count [$];
    longint shortest;
    int anchor;
    bit [Phases-1:0] hit [Kinds];
    bit [Phases-1:0] misjudged [Kinds];
    bit [Phases-1:0] reached [Kinds];
    int aimed [Kinds][Phases];
    int gap;
    int gaps [$];
    int target;
    int latency;
    longint start;
    string text;
    string failures;

    tries = $size(PollDue);
    for (int q = 0; q < Kinds; q++) begin
      reached[q] = '0;
      for (int r = 0; r < Phases; r++) begin
        aimed[q][r] = 0;
      end
    end
    for (int k = 0; k < tries; k++) begin
      set_group(1, k, $sformatf("try %0d's group (%s)", k, kind_text(k % Kinds)), 1'b0);
    end
    words.delete();
    word_cycle.delete();
    watching = 1'b1;
    edec_tb.u_cut.send(0);
    shortest = -1;
    anchor = 0;

    // The gap before each try aims its marker at a residue that the kind
    // has not hit yet, from the latency of the try before. The latency
    // moves by a cycle or two with the fabric clock's phase, so a missed
    // residue is aimed at again, six cycles further on every other time.
    latency = 0;
    for (int k = 0; k < tries; k++) begin
      kind = k % Kinds;
      target = k / Kinds % Phases;
      for (int r = Phases - 1; r >= 0; r--) begin
        if (!reached[kind][r]) begin
          target = r;
        end
      end
      start = cycle();
      gap = int'((target - (start + latency) % Phases + 2 * Phases) % Phases) + Phases * (aimed[kind][target] % 2);
      aimed[kind][target]++;
      edec_tb.u_cut.wait_idle(gap);
      gaps.push_back(gap);
      word_index.push_back(words.size());
      edec_tb.u_cut.send(k + 1);
      edec_tb.u_cut.wait_group(1, k, 3000, $sformatf("try %0d", k));
      marker.push_back(edec_tb.u_cut.ended_cycle[1][k]);
      latency = int'((marker[k] - start - gap) % Phases);
      reached[kind][marker[k] % Phases] = 1'b1;
      edec_tb.u_cut.wait_idle(TrySettle);
      word_count.push_back(words.size() - word_index[k]);
      delay.push_back(word_count[k] > 0 ? word_cycle[word_index[k]] - marker[k] : -1);
      if (word_count[k] > 0 && (shortest < 0 || delay[k] < shortest)) begin
        shortest = delay[k];
        anchor = int'(marker[k] % Phases);
      end
    end

    // Phases, and the tries whose word was judged by the wrong mask. A
    // later marker by one cycle is one cycle less of waiting.
    for (int q = 0; q < Kinds; q++) begin
      hit[q] = '0;
      misjudged[q] = '0;
    end
    wrong = 0;
    for (int k = 0; k < tries; k++) begin
      kind = k % Kinds;
      phase = (anchor - int'(marker[k] % Phases) + Phases) % Phases;
      hit[kind][phase] = 1'b1;
      if (word_count[k] == 0) begin
        text = "no status word";
      end else begin
        text = $sformatf("status word %h %0d cycles after the marker", words[word_index[k]], delay[k]);
      end
      $display("  try %2d: %s, gap %2d, marker at cycle %0d, phase %0d: %s, due %s", k, kind_text(kind),
               gaps[k], marker[k], phase, text, PollDue[k] != 0 ? $sformatf("%h", PollDue[k]) : "none");
      if (word_count[k] != (PollDue[k] != 0 ? 1 : 0) || (word_count[k] == 1 && words[word_index[k]] != PollDue[k])) begin
        misjudged[kind][phase] = 1'b1;
        wrong++;
      end else if (word_count[k] == 1 && delay[k] - shortest != phase) begin
        fail($sformatf("try %0d: phase %0d from its marker's cycle, but its status word left %0d cycles later than the soonest, so the phase count is wrong",
                       k, phase, delay[k] - shortest));
      end
    end
    failures = "";
    for (int q = 0; q < Kinds; q++) begin
      $display("poll case, %s: phases hit %s, word judged by the mask behind its packet at phases %s",
               kind_text(q), list_text(hit[q]), list_text(misjudged[q]));
      if (misjudged[q] != '0) begin
        failures = {failures, failures == "" ? "" : "; ", $sformatf("%s at phases %s", kind_text(q), list_text(misjudged[q]))};
      end
    end
    if (wrong > 0) begin
      fail($sformatf("in %0d of %0d tries the status word was judged by the mask of the configuration behind its packet (%s)",
                     wrong, tries, failures));
    end
    for (int q = 0; q < Kinds; q++) begin
      if (hit[q] != '1) begin
        fail($sformatf("the tries of kind %s hit phases %s only, not all six of the poll", kind_text(q), list_text(hit[q])));
      end
    end
    watching = 1'b0;
    edec_tb.u_cut.settle();
    edec_tb.u_cut.close_case(edec_tb.u_cut.want_status);
  endtask

  // queue: the word waits in the packet unit while stream 0 is held

  task automatic run_queue();
    int since;
    int shown;
    int hidden;
    longint start;
    logic [63:0] config_header;
    string failures;

    edec_tb.u_cut.send(0);
    edec_tb.u_cut.wait_idle(50);

    // refused packet while code 6 is shown, then a configuration that hides it
    edec_tb.u_cut.hold_credits();
    fill_queue(1, "first hold");
    since = edec_tb.u_cut.header_word.size();
    config_header = edec_tb.u_cut.words[edec_tb.u_cut.part_start[3] - 1];
    edec_tb.u_cut.send(2);
    check_held_config(config_header, since, "first hold");
    edec_tb.u_cut.wait_idle(300);
    shown = edec_tb.u_cut.count_status(QueueShown);

    // bad packet while code 5 is hidden, then a configuration that shows it
    edec_tb.u_cut.send(3);
    edec_tb.credit_hold = 1'b0;
    edec_tb.u_cut.wait_idle(2);
    edec_tb.credit_hold = 1'b1;
    start = cycle();
    while (edec_tb.hold_active[0] !== 1'b1 && cycle() - start < 500) begin
      @(posedge edec_tb.core_clk);
    end
    if (edec_tb.hold_active[0] !== 1'b1) begin
      fail("stream 0's receiver did not hold its credits a second time");
    end
    fill_queue(4, "second hold");
    since = edec_tb.u_cut.header_word.size();
    config_header = edec_tb.u_cut.words[edec_tb.u_cut.part_start[6] - 1];
    edec_tb.u_cut.send(5);
    check_held_config(config_header, since, "second hold");
    edec_tb.u_cut.wait_idle(300);
    edec_tb.u_cut.settle();
    hidden = edec_tb.u_cut.count_status(QueueHidden);

    // both holds are judged, so that a failure names each
    failures = "";
    if (shown != 1) begin
      failures = $sformatf("first hold: %0d status words %h, expected 1, since lane 2's refused packet was taken while code 6 was shown",
                           shown, QueueShown);
    end
    if (hidden != 0) begin
      failures = {failures, failures == "" ? "" : "; ",
                  $sformatf("second hold: %0d status words %h, expected none, since the bad packet of type 9 was taken while code 5 was hidden",
                            hidden, QueueHidden)};
    end
    if (failures != "") begin
      fail({failures, "; each word waited in the packet unit behind a full status queue"});
    end
    edec_tb.u_cut.close_case(edec_tb.u_cut.want_status);
  endtask

  // builder: the table builder's code-1 word from a fabric reset, with the queue full

  task automatic run_builder();
    int since;
    logic [63:0] config_header;
    bit [31:0] expected [$];

    set_group(0, 0, "group behind the new table", 1'b0);
    edec_tb.u_cut.send(0);
    edec_tb.u_cut.wait_idle(50);
    edec_tb.u_cut.hold_credits();
    fill_queue(1, "builder");

    // the table packet stops after 2 of its words, and the build waits for the rest
    send_words(2);
    edec_tb.u_cut.wait_idle(20);
    fabric_reset();
    if (count_truncated() != 0 || edec_tb.u_cut.resume_cycle[0] >= 0) begin
      fail($sformatf("stream 0 sent a word of code 1 or got a credit back before the configuration, so the case tests nothing (credit at cycle %0d)",
                     edec_tb.u_cut.resume_cycle[0]));
    end

    since = edec_tb.u_cut.header_word.size();
    config_header = edec_tb.u_cut.words[edec_tb.u_cut.part_start[3]];
    fork
      edec_tb.u_cut.send(3);
      check_held_config(config_header, since, "builder");
    join
    edec_tb.u_cut.wait_all(6000, "builder");
    edec_tb.u_cut.settle();
    if (count_truncated() != BuilderTruncated) begin
      fail($sformatf("%0d status words of code 1, reason 3, expected %0d: the fabric reset ended the table build while error_mask bit 0 was clear, and the configuration that sets it came after",
                     count_truncated(), BuilderTruncated));
    end
    expected = edec_tb.u_cut.want_status;
    foreach (edec_tb.u_cut.statuses[i]) begin
      if (edec_tb.u_cut.statuses[i][7:0] == 8'd1 && edec_tb.u_cut.statuses[i][19:16] == 4'd3) begin
        expected.push_back(edec_tb.u_cut.statuses[i]);
      end
    end
    edec_tb.u_cut.close_case(expected);
  endtask

  // ended: groups that ended before their last packet keep that end at a fabric reset

  task automatic run_ended();
    bit [31:0] expected [$];

    set_group(0, 0, "group whose first packet holds all its values", 1'b0);
    set_group(1, 0, "group stopped by a distance error in its first packet", 1'b0);
    set_group(2, 0, "group stopped by a value overflow in its first packet", 1'b0);
    set_group(3, 0, "group open at the fabric reset", 1'b1);
    for (int n = 0; n < 4; n++) begin
      set_group(n, 1, "group after the fabric reset", 1'b0);
    end
    edec_tb.u_cut.send(0);
    edec_tb.u_cut.wait_group(0, 0, 3000, "before the fabric reset, lane 0's group ends on its value_count");
    edec_tb.u_cut.wait_group(1, 0, 3000, "before the fabric reset, lane 1's group stops on its distance error");
    edec_tb.u_cut.wait_group(2, 0, 3000, "before the fabric reset, lane 2's group stops on its value overflow");
    edec_tb.u_cut.require_status(32'h102, 1, "lane 1's group stopped on a distance error");
    edec_tb.u_cut.require_status(32'h204, 1, "lane 2's group stopped on a value overflow");
    edec_tb.u_cut.wait_idle(40);
    if (edec_tb.u_cut.group_index[3] != 0) begin
      fail("lane 3's group ended before the fabric reset, so the case has no open group beside the ended ones");
    end

    fabric_reset();
    edec_tb.u_cut.wait_group(3, 0, 3000, "the fabric reset aborts lane 3's open group");
    edec_tb.u_cut.wait_idle(200);
    edec_tb.u_cut.require_status(32'h307, 1, "the fabric reset aborted lane 3's open group");
    edec_tb.u_cut.require_status(32'h007, 0, "lane 0's group had sent all its values before the fabric reset, so it keeps its normal end");
    edec_tb.u_cut.require_status(32'h107, 0, "lane 1's group had stopped with code 2 before the fabric reset, so it keeps that end");
    edec_tb.u_cut.require_status(32'h207, 0, "lane 2's group had stopped with code 4 before the fabric reset, so it keeps that end");

    edec_tb.u_cut.send(1);
    edec_tb.u_cut.wait_all(3000, "ended");
    edec_tb.u_cut.settle();
    expected = edec_tb.u_cut.want_status;
    expected.push_back(32'h307);
    edec_tb.u_cut.close_case(expected);
  endtask

endmodule
