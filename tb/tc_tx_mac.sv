// Transmit MAC model and contract checker
module tc_tx_mac #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic        valid,
  input  logic        sop,
  input  logic        eop,
  input  logic [3:0]  be,
  output logic        ready
);
  timeunit 1ns;
  timeprecision 1ps;
  import tc_tb_pkg::*;

  logic [31:0] last_data;
  logic        last_valid;
  logic        last_sop;
  logic        last_eop;
  logic [3:0]  last_be;
  logic        last_ready;
  bit          abort_due;
  bit          sop_pending;
  longint      sop_offered;
  int          trace_port;
  tc_copy      copy;
  bit          open;
  bit          gap_reported;

  initial begin
    ready = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    last_sop = 1'b0;
    last_eop = 1'b0;
    last_be = '0;
    sop_offered = 0;
    gap_reported = 1'b0;
    abort_due = 1'b0;
    sop_pending = 1'b0;
    open = 1'b0;
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
  end

  function automatic string word_text(logic [31:0] d, logic s, logic e, logic [3:0] b);
    return $sformatf("data=%h sop=%b eop=%b be=%b", d, s, e, b);
  endfunction

  // transmit outputs change only at rising edges
  always @(data or valid or sop or eop or be) begin
    real edges;
    edges = $realtime / period_ns;
    if (checking && edges - $floor(edges + 1e-9) > 1e-6)
      fail("tx-edge", $sformatf("port %0d: transmit output changed at %0.3f ns, between clock edges", PORT, $realtime));
  end

  always @(negedge clk) begin
    longint cycle;
    bit     take;
    bit     quiet;
    bit     abort;
    longint fall;
    cycle = now;
    take = ready_at(PORT, cycle);
    quiet = reset_quiet(cycle);
    abort = valid === 1'b1 && sop && eop && be == 4'h0;

    ready = take;
    if (trace_port == PORT && valid !== 1'b0)
      $display("trace port %0d cycle %0d: valid=%b ready=%b %s", PORT, cycle, valid, take, word_text(data, sop, eop, be));
    if (reset_begins_quiet(cycle))
      abort_due = 1'b1;

    if (checking) begin
      // no word from the third reset edge until reset ends
      if (quiet && valid !== 1'b0)
        fail("reset-valid", $sformatf("port %0d cycle %0d: txP_valid is %b during reset", PORT, cycle, valid));

      // an offered word, a start word included, holds until accepted
      if (last_valid && !last_ready && !reset_entry(cycle)
          && (valid !== 1'b1 || data !== last_data || sop !== last_sop || eop !== last_eop || be !== last_be))
        fail("tx-hold", $sformatf("port %0d cycle %0d: offered word changed before acceptance: %s, then valid=%b %s",
                                  PORT, cycle, word_text(last_data, last_sop, last_eop, last_be), valid,
                                  word_text(data, sop, eop, be)));

      // outputs cleared in reset, and held while no word is offered
      if (reset_cleared(cycle) && (valid !== 1'b0 || data !== '0 || sop !== 1'b0 || eop !== 1'b0 || be !== '0))
        fail("reset-clear", $sformatf("port %0d cycle %0d: transmit outputs not cleared in reset: valid=%b %s", PORT,
                                      cycle, valid, word_text(data, sop, eop, be)));
      else if (!reset_entry(cycle) && valid === 1'b0
               && (data !== last_data || sop !== last_sop || eop !== last_eop || be !== last_be))
        fail("tx-idle", $sformatf("port %0d cycle %0d: outputs changed with no word offered: %s, then %s", PORT, cycle,
                                  word_text(last_data, last_sop, last_eop, last_be), word_text(data, sop, eop, be)));

      if (valid === 1'b1 && !quiet) begin
        // word format
        if (abort && data !== '0)
          fail("tx-abort", $sformatf("port %0d cycle %0d: abort word with data %h", PORT, cycle, data));
        if (!abort && !eop && be !== 4'hF)
          fail("tx-be", $sformatf("port %0d cycle %0d: be=%b on a word that is not the end word", PORT, cycle, be));
        if (!abort && eop && !(be inside {4'h8, 4'hC, 4'hE, 4'hF}))
          fail("tx-be", $sformatf("port %0d cycle %0d: end word be=%b", PORT, cycle, be));
        for (int i = 0; i < 4; i++)
          if (!be[3 - i] && data[31 - 8 * i -: 8] !== 8'h00 && !abort)
            fail("tx-be", $sformatf("port %0d cycle %0d: invalid byte %0d is %h, not zero", PORT, cycle, i,
                                    data[31 - 8 * i -: 8]));

        // framing
        if (abort_due && !abort)
          fail("tx-reset-abort", $sformatf("port %0d cycle %0d: copy word before the abort word after reset: %s",
                                           PORT, cycle, word_text(data, sop, eop, be)));
        else if (sop && !abort && open)
          fail("tx-framing", $sformatf("port %0d cycle %0d: start word while a copy is open", PORT, cycle));
        else if (!sop && !open)
          fail("tx-framing", $sformatf("port %0d cycle %0d: word outside a copy: %s", PORT, cycle,
                                       word_text(data, sop, eop, be)));
        if (sop && !abort && !sop_pending) begin
          sop_pending = 1'b1;
          sop_offered = cycle;
          if (in_cut_window(PORT, cycle))
            fail("copy-after-fall", $sformatf("port %0d cycle %0d: start word offered after port_state[%0d] fell at cycle %0d, when every copy waiting for the port was discarded",
                                              PORT, cycle, PORT, port_fell_in(PORT, cycle - 64, cycle)));
        end
      end
      if (valid !== 1'b1 || !sop || abort)
        sop_pending = 1'b0;

      // a gap inside a copy, unless the port's state fell and the copy is abandoned
      fall = open ? port_fell_in(PORT, copy.offered, cycle) : -1;
      if (open && valid !== 1'b1 && !reset_entry(cycle) && !abort_due && fall < 0) begin
        copy.gap_cycle.push_back(cycle);
        copy.gap_word.push_back(copy.data.size());
        if (!ready_fast(PORT, cycle) && !gap_reported) begin
          fail("tx-gap", $sformatf("port %0d cycle %0d: no word offered inside a copy (word %0d) with the MAC at line rate; further gaps in this copy not shown",
                                   PORT, cycle, copy.data.size()));
          gap_reported = 1'b1;
        end
      end

      // the MAC takes the word
      if (valid === 1'b1 && take && !quiet) begin
        if (abort) begin
          if (open) begin
            fall = port_fell_in(PORT, copy.offered - 4, cycle);
            // an abort word after a fall of the port's state sets copy_cut
            if (!abort_due && fall >= 0) begin
              cut_irq_t due;
              due.cycle = cycle + 8;
              due.port = PORT;
              due.fall = fall;
              due.abort = cycle;
              cut_irq_due.push_back(due);
            end
            copy.cut = 1'b1;
            copy.cut_by_reset = abort_due;
            done_copies.push_back(copy);
            copy = null;
            open = 1'b0;
            open_copies[PORT] = null;
            copy_open[PORT] = 1'b0;
          end else if (!abort_due)
            fail("tx-abort", $sformatf("port %0d cycle %0d: abort word with no copy open and no reset before it",
                                       PORT, cycle));
          abort_due = 1'b0;
        end else if (!abort_due && (sop || open)) begin
          if (sop) begin
            copy = new();
            gap_reported = 1'b0;
            open = 1'b1;
            copy.port = PORT;
            copy.offered = sop_offered;
            open_copies[PORT] = copy;
            copy_open[PORT] = 1'b1;
            sop_pending = 1'b0;
          end
          copy.data.push_back(data);
          copy.accepted.push_back(cycle);
          if (words_moved.exists(cycle))
            words_moved[cycle]++;
          else
            words_moved[cycle] = 1;
          if (eop) begin
            copy.end_be = be;
            done_copies.push_back(copy);
            copy = null;
            open = 1'b0;
            open_copies[PORT] = null;
            copy_open[PORT] = 1'b0;
          end
        end
      end
    end

    last_valid = valid === 1'b1 && !quiet;
    last_data = data;
    last_sop = sop;
    last_eop = eop;
    last_be = be;
    last_ready = take;
  end

endmodule
