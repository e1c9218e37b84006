// Receive MAC driver
module tc_rx_driver #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic [31:0] data,
  output logic        valid,
  output logic        sop,
  output logic        eop,
  output logic [3:0]  be,
  output logic        err
);
  timeunit 1ns;
  timeprecision 1ps;
  import tc_tb_pkg::*;

  int         next_word;
  logic [7:0] history;

  initial begin
    data = '0;
    valid = 1'b0;
    sop = 1'b0;
    eop = 1'b0;
    be = 4'h0;
    err = 1'b0;
    next_word = 0;
    history = '0;
  end

  // drive the words of cycle now, junk between them
  always @(negedge clk) begin
    longint cycle;
    bit     sent;
    cycle = now;
    sent = 1'b0;

    if (next_word < port_plan[PORT].words.size() && port_plan[PORT].words[next_word].cycle < cycle)
      fail("bench", $sformatf("port %0d: word for cycle %0d missed", PORT, port_plan[PORT].words[next_word].cycle));
    if (next_word < port_plan[PORT].words.size() && port_plan[PORT].words[next_word].cycle == cycle) begin
      rx_word_t w;
      w = port_plan[PORT].words[next_word];
      data = w.data;
      valid = 1'b1;
      sop = w.sop;
      eop = w.eop;
      be = w.be;
      err = w.err;
      sent = 1'b1;
      next_word++;
    end else begin
      data = $urandom;
      valid = 1'b0;
      {sop, eop, err, be} = 7'($urandom);
    end

    // check the line rate
    if (sent && PORT < FIRST_UPLINK && history[2:0] != 0)
      fail("rx-pacing", $sformatf("port %0d cycle %0d: two words within four cycles", PORT, cycle));
    if (sent && PORT >= FIRST_UPLINK && ($countones(history[6:0]) >= 5 || history[1:0] == 2'b11))
      fail("rx-pacing", $sformatf("port %0d cycle %0d: over five words in eight or three in a row", PORT, cycle));
    history = {history[6:0], sent};
  end

endmodule
