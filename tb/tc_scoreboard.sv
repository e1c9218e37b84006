// Copy scoreboard
module tc_scoreboard (
  input logic clk,
  input logic irq
);
  timeunit 1ns;
  timeprecision 1ps;
  import tc_tb_pkg::*;

  int     last_order[PORTS];
  int     last_order_case[PORTS];
  int     copies_checked;
  int     copies_cut;
  int     copies_unknown;
  int     checked_before;
  int     cut_before;
  int     unknown_before;
  int     irq_next;
  int     span_next;
  bit     time_noted;

  initial begin
    now = 0;
    irq_next = 0;
    span_next = 0;
    copies_checked = 0;
    copies_cut = 0;
    copies_unknown = 0;
    checked_before = 0;
    cut_before = 0;
    unknown_before = 0;
    time_noted = 1'b0;
    foreach (last_order[q]) begin
      last_order[q] = -1;
      last_order_case[q] = -1;
    end
  end

  function automatic string hex_words(word_q_t words, int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < words.size(); i++)
      text = {text, $sformatf(" %h", words[i])};
    return text;
  endfunction

  // compare a copy with the patched image of one alternative
  function automatic int first_difference(tc_frame f, tc_copy copy, logic [47:0] delay, logic [23:0] ratio,
                                          output logic [31:0] expected[$], output logic [47:0] r);
    logic [63:0] t_out = time_at(copy.accepted[0]);
    logic [63:0] t_in = time_at(f.start);
    r = residence(t_out[47:0], t_in[47:0], delay);
    expected = patch(f.image, f.cf_off, f.trl_off, f.inv, f.exp_be, correction(r, ratio));
    for (int i = 0; i < copy.data.size(); i++)
      if (i >= expected.size() || copy.data[i] !== expected[i])
        return i;
    if (!copy.cut && copy.data.size() != expected.size())
      return copy.data.size();
    if (!copy.cut && copy.end_be !== f.exp_be)
      return copy.data.size() - 1;
    return -1;
  endfunction

  // start word that abandons a frame with no end word: the port's next start word in the same case, or -1
  function automatic longint abandoned_at(tc_frame f);
    longint next = -1;
    if (!f.no_end)
      return -1;
    foreach (frames[key])
      if (frames[key].case_index == f.case_index && frames[key].port == f.port && frames[key].start > f.start
          && (next < 0 || frames[key].start < next))
        next = frames[key].start;
    return next;
  endfunction

  function automatic void check_copy(tc_copy copy);
    int          q = copy.port;
    int          case_index;
    longint      key;
    tc_frame     f;
    logic [31:0] expected_a[$];
    logic [31:0] expected_b[$];
    logic [47:0] r_a;
    logic [47:0] r_b;
    int          diff_a;
    int          diff_b;
    logic [63:0] nominal;
    int          gaps;
    string       gap_text;
    longint      abandon;

    if (copy.checked)
      return;
    copy.checked = 1'b1;
    // A start word accepted in the first cycles of a reset still belongs to the case before it
    case_index = case_at(copy.accepted[0] - 3);

    // find the frame by the id in word 2
    if (copy.data.size() < 3) begin
      if (copy.cut) begin
        copies_cut++;
        copies_unknown++;
        return;
      end
      fail("copy-short", $sformatf("port %0d: copy of %0d words accepted from cycle %0d", q, copy.data.size(),
                                   copy.accepted[0]));
      return;
    end
    key = frame_key(case_index, int'(copy.data[2]));
    if (!frames.exists(key)) begin
      fail("copy-unknown", $sformatf("port %0d cycle %0d: copy with id word %h matches no frame; words 0-5:%s", q,
                                     copy.accepted[0], copy.data[2], hex_words(copy.data, 0, 6)));
      return;
    end
    f = frames[key];
    if (!f.may[q]) begin
      fail("copy-port", $sformatf("%s frame %0d from port %0d (start cycle %0d): copy on port %0d accepted at cycle %0d, but that port may not send it (may %b)",
                                  cases[case_index].name, f.id, f.port, f.start, q, copy.accepted[0], f.may));
      return;
    end
    if (f.sent[q]) begin
      fail("copy-twice", $sformatf("%s frame %0d: second copy on port %0d at cycle %0d", cases[f.case_index].name, f.id, q, copy.accepted[0]));
      return;
    end

    // ingress time as the file gives it
    nominal = time_nominal(f.start);
    if (!time_noted && nominal[47:0] !== f.tin) begin
      time_noted = 1'b1;
      fail("case-file", $sformatf("%s frame %0d: tin %h, but the time bus carried %h at cycle %0d", cases[f.case_index].name, f.id, f.tin,
                                  nominal[47:0], f.start));
    end

    // contents, for either alternative of the configuration
    diff_a = first_difference(f, copy, f.delay_a[q], f.ratio_a[q], expected_a, r_a);
    diff_b = diff_a < 0 ? -1 : first_difference(f, copy, f.delay_b[q], f.ratio_b[q], expected_b, r_b);
    if (diff_a >= 0 && diff_b >= 0) begin
      string how = "";
      string seen = diff_a < copy.data.size() ? $sformatf("%h", copy.data[diff_a]) : "(none)";
      string want = diff_a < expected_a.size() ? $sformatf("%h", expected_a[diff_a]) : "(none)";
      if (copy.cut)
        how = ", cut";
      fail("copy-data", $sformatf("%s frame %0d (port %0d, start cycle %0d) copy on port %0d accepted at cycle %0d: word %0d is %s, expected %s (R=%h; %0d words, end be %b, expected %0d words, end be %b%s)",
                                  cases[f.case_index].name, f.id, f.port, f.start, q, copy.accepted[0], diff_a, seen, want, r_a,
                                  copy.data.size(), copy.end_be, expected_a.size(), f.exp_be,
                                  how));
    end

    // order of starts on the port
    if (last_order_case[q] == case_index && f.order < last_order[q])
      fail("copy-order", $sformatf("%s frame %0d: copy on port %0d accepted at cycle %0d has order %0d, after a copy of order %0d",
                                   cases[case_index].name, f.id, q, copy.accepted[0], f.order, last_order[q]));
    last_order[q] = f.order;
    last_order_case[q] = case_index;

    // start word offered in time, counted at the end of the case
    if (f.dmask[q] && f.due != 0)
      f.offered_at[q] = copy.offered;

    // a gap only while the copy waits for its frame: a word is owed 16 cycles after the frame's next
    // word (words 35 and 36 of a longer frame: its 37th) or, for the end word, after itself
    gaps = 0;
    abandon = abandoned_at(f);
    foreach (copy.gap_cycle[i]) begin
      int     k = copy.gap_word[i];
      int     shows = k == 34 && f.at.size() > 36 ? 36 : k + 1;
      longint owed = -1;
      if (shows < f.at.size())
        owed = f.at[shows] + GAP_SLACK;
      else if (k < f.at.size() && !f.no_end)
        owed = f.at[k] + GAP_SLACK;
      if (owed >= 0 && owed <= copy.gap_cycle[i] && (abandon < 0 || copy.gap_cycle[i] < abandon)) begin
        if (gaps == 0)
          gap_text = $sformatf("no word at cycle %0d, but word %0d was received at cycle %0d and is owed by cycle %0d",
                               copy.gap_cycle[i], k, f.at[k], owed);
        gaps++;
      end
    end
    if (gaps > 0)
      fail("tx-gap", $sformatf("%s frame %0d copy on port %0d, start word accepted at cycle %0d: %s (%0d such cycles)",
                               cases[f.case_index].name, f.id, q, copy.accepted[0], gap_text, gaps));

    // untagged Layer 2: the corrected bytes leave in word 6, five cycles after the start word
    if (f.cf_off == 22 && copy.accepted.size() > 5) begin
      bit all_ready = 1'b1;
      for (longint c = copy.accepted[0] + 1; c <= copy.accepted[0] + 5; c++)
        all_ready &= ready_at(q, c);
      if (all_ready && copy.accepted[5] != copy.accepted[0] + 5)
        fail("sixth-word", $sformatf("%s frame %0d copy on port %0d: start word at cycle %0d, sixth word at cycle %0d",
                                     cases[f.case_index].name, f.id, q, copy.accepted[0], copy.accepted[5]));
    end

    if (copy.cut) begin
      string how = "";
      if (copy.cut_by_reset)
        how = " by reset";
      copies_cut++;
      f.cut[q] = 1'b1;
      if (f.must[q])
        fail("copy-cut", $sformatf("%s frame %0d: copy on port %0d cut after %0d words at cycle %0d%s, but it must be sent",
                                   cases[f.case_index].name, f.id, q, copy.data.size(), copy.accepted[$], how));
    end else begin
      copies_checked++;
      f.sent[q] = 1'b1;
      span_port.push_back(q);
      span_from.push_back(f.at[$] + 1 < copy.accepted[0] ? f.at[$] + 1 : copy.accepted[0]);
      span_to.push_back(copy.accepted[$]);
    end
  endfunction

  // A frame with more bounded copies than engines is owed the bound on dcount of them.
  function automatic void check_latency(tc_frame f);
    int    in_time = 0;
    string seen = "";
    if (f.due == 0 || f.dcount == 0)
      return;
    for (int q = 0; q < PORTS; q++)
      if (f.dmask[q]) begin
        if (f.offered_at[q] >= 0 && f.offered_at[q] <= f.due)
          in_time++;
        if (f.offered_at[q] < 0)
          seen = {seen, $sformatf(" port %0d none", q)};
        else
          seen = {seen, $sformatf(" port %0d at %0d", q, f.offered_at[q])};
      end
    if (in_time < f.dcount)
      fail("copy-latency", $sformatf("%s frame %0d from port %0d: %0d copies offered by cycle %0d, owed %0d of ports %b (correctionField complete at cycle %0d); start words offered:%s",
                                     cases[f.case_index].name, f.id, f.port, in_time, f.due, f.dcount, f.dmask,
                                     f.at[(f.cf_off + 7) / 4], seen));
  endfunction

  // every copy that must be seen has been
  function automatic void end_case(int index);
    int missing = 0;
    int count = 0;
    foreach (open_copies[q])
      if (copy_open[q]) begin
        tc_copy copy = open_copies[q];
        copy.cut = 1'b1;
        check_copy(copy);
      end
    foreach (frames[key]) begin
      tc_frame f = frames[key];
      if (f.case_index != index)
        continue;
      count++;
      check_latency(f);
      for (int q = 0; q < PORTS; q++)
        if ((f.must[q] || cases[index].quiet && f.may[q] && f.start < cases[index].quiet_at) && !f.sent[q]) begin
          string how = "";
          if (!f.must[q])
            how = ", irq low at the quiet check";
          missing++;
          fail("copy-missing", $sformatf("%s frame %0d from port %0d (start cycle %0d, end cycle %0d): no copy on port %0d (must %b, may %b, due %0d%s)",
                                         cases[f.case_index].name, f.id, f.port, f.start, f.at[$], q, f.must, f.may, f.due, how));
        end
    end
    $display("case %s done at cycle %0d: %0d frames, %0d copies checked, %0d cut (%0d too short to name), %0d missing",
             cases[index].name, now, count, copies_checked - checked_before, copies_cut - cut_before,
             copies_unknown - unknown_before, missing);
    checked_before = copies_checked;
    cut_before = copies_cut;
    unknown_before = copies_unknown;
  endfunction

  // interrupt as the model expects; with irq low at a QUIET edge nothing was dropped before it
  always @(negedge clk) begin
    int index;
    while (irq_next < irq_plan.size() && irq_plan[irq_next].cycle < now)
      irq_next++;
    while (irq_next < irq_plan.size() && irq_plan[irq_next].cycle == now) begin
      if (irq_plan[irq_next].quiet) begin
        index = case_at(now);
        cases[index].quiet = irq === 1'b0;
        cases[index].quiet_at = now;
        $display("case %s: irq is %b at the quiet check, cycle %0d", cases[index].name, irq, now);
      end else if (irq !== irq_plan[irq_next].value)
        fail("irq", $sformatf("cycle %0d: irq is %b, expected %b", now, irq, irq_plan[irq_next].value));
      irq_next++;
    end

    // irq after an abort word that a port's fall caused
    for (int i = 0; i < cut_irq_due.size(); i++)
      if (cut_irq_due[i].cycle == now && irq !== 1'b1 && !status_may_clear(cut_irq_due[i].fall, now))
        fail("cut-irq", $sformatf("port %0d: copy closed by an abort word at cycle %0d after port_state fell at cycle %0d, but irq is %b at cycle %0d",
                                  cut_irq_due[i].port, cut_irq_due[i].abort, cut_irq_due[i].fall, irq, now));

    // irq in every cycle in which the model fixes it
    while (span_next < irq_span_plan.size() && irq_span_plan[span_next].to < now)
      span_next++;
    if (span_next < irq_span_plan.size() && irq_span_plan[span_next].from <= now && irq !== irq_span_plan[span_next].value)
      fail("irq", $sformatf("cycle %0d: irq is %b, expected %b in cycles %0d to %0d", now, irq,
                            irq_span_plan[span_next].value, irq_span_plan[span_next].from, irq_span_plan[span_next].to));
  end

  // take the copies of the cycle that ends at this edge
  always @(posedge clk) begin
    if ($realtime > 0) begin
      while (done_copies.size() > 0)
        check_copy(done_copies.pop_front());
      foreach (cases[k])
        if (cases[k].last == now)
          end_case(k);
      now++;
    end
  end

endmodule
