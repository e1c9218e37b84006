// Kutchel-TC testbench
module tc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tc_tb_pkg::*;

  logic        clk;
  logic        rst_n = 1'b0;
  logic [63:0] ptp_time = '0;
  logic [9:0]  port_state = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        irq;

  logic [31:0] rx_data [PORTS];
  logic        rx_valid [PORTS];
  logic        rx_sop [PORTS];
  logic        rx_eop [PORTS];
  logic [3:0]  rx_be [PORTS];
  logic        rx_err [PORTS];
  logic [31:0] tx_data [PORTS];
  logic        tx_valid [PORTS];
  logic        tx_sop [PORTS];
  logic        tx_eop [PORTS];
  logic [3:0]  tx_be [PORTS];
  logic        tx_ready [PORTS];

  string       test_name = "cases";
  int          engines = 0;

`define TC_PORT(P) \
    .rx``P``_data(rx_data[P]), .rx``P``_valid(rx_valid[P]), .rx``P``_sop(rx_sop[P]), .rx``P``_eop(rx_eop[P]), \
    .rx``P``_be(rx_be[P]), .rx``P``_err(rx_err[P]), \
    .tx``P``_data(tx_data[P]), .tx``P``_valid(tx_valid[P]), .tx``P``_sop(tx_sop[P]), .tx``P``_eop(tx_eop[P]), \
    .tx``P``_be(tx_be[P]), .tx``P``_ready(tx_ready[P]),

  kutchel_tc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    `TC_PORT(0)
    `TC_PORT(1)
    `TC_PORT(2)
    `TC_PORT(3)
    `TC_PORT(4)
    `TC_PORT(5)
    `TC_PORT(6)
    `TC_PORT(7)
    `TC_PORT(8)
    `TC_PORT(9)
    .ptp_time   (ptp_time),
    .port_state (port_state),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`undef TC_PORT

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tc_rx_driver #(.PORT(p)) u_rx (
      .clk   (clk),
      .data  (rx_data[p]),
      .valid (rx_valid[p]),
      .sop   (rx_sop[p]),
      .eop   (rx_eop[p]),
      .be    (rx_be[p]),
      .err   (rx_err[p])
    );

    tc_tx_mac #(.PORT(p)) u_tx (
      .clk   (clk),
      .data  (tx_data[p]),
      .valid (tx_valid[p]),
      .sop   (tx_sop[p]),
      .eop   (tx_eop[p]),
      .be    (tx_be[p]),
      .ready (tx_ready[p])
    );
  end

  tc_scoreboard u_scoreboard (
    .clk (clk),
    .irq (irq)
  );

  // read the run's cases one after the other
  initial begin
    string  list;
    string  name;
    string  folder;
    longint offset;
    int     seed;
    real    period;
    bit     chop;
    longint cut;

    offset = 0;

    crc_init();
    plan_init();
    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    else
      period_ns = 8.0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("case_folder=%s", folder))
      case_folder = folder;
    else
      case_folder = "tests/cases";
    void'($value$plusargs("engines=%d", engines));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    draw_state = longint'(seed);
    jitter = !$test$plusargs("jitter=0");
    if (!$value$plusargs("cases=%s", list))
      fail("bench", "no +cases= given");
    chop = $test$plusargs("chop");
    list = {list, ","};
    name = "";
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",") begin
        if (name.len() > 0 && chop && cases.size() > 0) begin
          cut = cut_point(cases.size() - 1);
          chop_case(cases.size() - 1, cut);
          offset = cut - (first_start(name) - 8);
        end
        if (name.len() > 0 && read_case(name, offset)) begin
          if (chop && cases.size() > 1)
            start_after_cut(cases.size() - 1, cut);
          offset = cases[$].last + 1;
        end
        name = "";
      end else
        name = {name, string'(list[i])};
    run_last = offset - 1;
    if (cases.size() == 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    // the cases were derived for the design's engine count
    if (engines <= 0)
      fail("bench", "no +engines= given");
    foreach (cases[k])
      if (cases[k].engines != 0 && cases[k].engines != engines)
        fail("case-file", $sformatf("case %s was generated for %0d engines, the run gives +engines=%0d", cases[k].name,
                                    cases[k].engines, engines));
    $display("run %s: %0d cases, %0d cycles, clock %0.3f ns, %0d engines", test_name, cases.size(), run_last + 1, period_ns,
             engines);
  end

  // clock: rising edge n ends cycle n, inputs change on the falling edge before it
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", half))
      half = 8.0;
    half = half / 2.0;
    clk = 1'b1;
    forever #(half) clk = !clk;
  end

  // reset, time bus and port_state for cycle now
  always @(negedge clk) begin
    if (cases.size() > 0) begin
      rst_n = !reset_low(now);
      test_mode = in_windows(test_mode_plan, now);
      scan_en = in_windows(scan_en_plan, now);
      ptp_time = time_at(now);
      port_state = port_state_at(now);
    end
    if (reset_plan.size() > 0 && now == reset_plan[0].from + 3)
      checking = 1'b1;
  end

  // end of the run
  always @(posedge clk) begin
    if ($realtime > 0 && cases.size() > 0 && now == run_last + 1)
      finish_run();
  end

  // watchdog
  initial begin
    #1;
    wait (cases.size() > 0);
    #(period_ns * real'(run_last + 200));
    fail("watchdog", $sformatf("the run did not end by cycle %0d", run_last + 200));
    finish_run();
  end

  // throughput over the longest stretch in which every port had a copy to send
  function automatic void report_workload();
    int     ports_busy[];
    bit     busy[];
    longint from = -1;
    longint best_from = 0;
    longint best_length = 0;
    longint words = 0;
    real    gbps;

    ports_busy = new[run_last + 2];
    foreach (ports_busy[c])
      ports_busy[c] = 0;
    for (int q = 0; q < PORTS; q++) begin
      busy = new[run_last + 2];
      foreach (busy[c])
        busy[c] = 1'b0;
      foreach (span_port[i])
        if (span_port[i] == q)
          for (longint c = span_from[i]; c <= span_to[i] && c <= run_last; c++)
            busy[c] = 1'b1;
      foreach (busy[c])
        if (busy[c])
          ports_busy[c]++;
    end
    for (longint c = 0; c <= run_last + 1; c++)
      if (c <= run_last && ports_busy[c] == PORTS) begin
        if (from < 0)
          from = c;
      end else if (from >= 0) begin
        if (c - from > best_length) begin
          best_from = from;
          best_length = c - from;
        end
        from = -1;
      end
    if (best_length == 0) begin
      fail("workload", "no cycle in which every port had a copy to send");
      return;
    end
    for (longint c = best_from; c < best_from + best_length; c++)
      if (words_moved.exists(c))
        words += words_moved[c];
    gbps = real'(words) * 32.0 / (real'(best_length) * period_ns);
    $display("workload window: every port backlogged in cycles %0d to %0d, %0d copy words", best_from,
             best_from + best_length - 1, words);
    $display("FIGURE copy_gbps %0.3f", gbps);
    if (engines > 0) begin
      $display("FIGURE engines %0d", engines);
      $display("copy_gbps per engine %0.3f, the specification asks 4.0", gbps / real'(engines));
      // allow for the edges of the window
      if (gbps / real'(engines) < 3.9)
        fail("throughput", $sformatf("%0.3f Gb/s of copies with %0d engines over cycles %0d to %0d, below 4.0 per engine",
                                     gbps, engines, best_from, best_from + best_length - 1));
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", run_last + 1);
    if (test_name == "workload")
      report_workload();
    foreach (error_kinds[kind])
      $display("mismatches of kind %s: %0d", kind, error_kinds[kind]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
