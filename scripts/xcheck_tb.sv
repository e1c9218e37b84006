// Control outputs free of X after reset
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 10;
  localparam real PERIOD = 8.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] ptp_time = 64'h0000_0123_4567_0000;
  logic [9:0]  port_state = '1;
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

`define XCHECK_PORT(P) \
    .rx``P``_data(rx_data[P]), .rx``P``_valid(rx_valid[P]), .rx``P``_sop(rx_sop[P]), .rx``P``_eop(rx_eop[P]), \
    .rx``P``_be(rx_be[P]), .rx``P``_err(rx_err[P]), \
    .tx``P``_data(tx_data[P]), .tx``P``_valid(tx_valid[P]), .tx``P``_sop(tx_sop[P]), .tx``P``_eop(tx_eop[P]), \
    .tx``P``_be(tx_be[P]), .tx``P``_ready(tx_ready[P]),

  kutchel_tc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    `XCHECK_PORT(0)
    `XCHECK_PORT(1)
    `XCHECK_PORT(2)
    `XCHECK_PORT(3)
    `XCHECK_PORT(4)
    `XCHECK_PORT(5)
    `XCHECK_PORT(6)
    `XCHECK_PORT(7)
    `XCHECK_PORT(8)
    `XCHECK_PORT(9)
    .ptp_time   (ptp_time),
    .port_state (port_state),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // drive every input to a known value
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      rx_data[port] = '0;
      rx_valid[port] = 1'b0;
      rx_sop[port] = 1'b0;
      rx_eop[port] = 1'b0;
      rx_be[port] = '0;
      rx_err[port] = 1'b0;
      tx_ready[port] = 1'b1;
    end
  end

  // step the time bus as the time base does
  always @(posedge clk) ptp_time <= ptp_time + (64'd8 << 16);

  // Let the MAC of each odd port stall now and then, so held outputs are checked too.
  int unsigned cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int port = 1; port < PORTS; port += 2) tx_ready[port] <= (cycle % 7) != 3;
  end

  int reset_cycles = 4;
  int after_cycles = 600;
  int checked = 0;
  int misses = 0;

  function automatic void sample(int edge_number);
    string bad = "";
    int count = 0;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(tx_valid[port])) begin count++; if (count <= 4) bad = {bad, $sformatf(" tx%0d_valid=%b", port, tx_valid[port])}; end
      if ($isunknown(tx_sop[port])) begin count++; if (count <= 4) bad = {bad, $sformatf(" tx%0d_sop=%b", port, tx_sop[port])}; end
      if ($isunknown(tx_eop[port])) begin count++; if (count <= 4) bad = {bad, $sformatf(" tx%0d_eop=%b", port, tx_eop[port])}; end
      if ($isunknown(tx_be[port])) begin count++; if (count <= 4) bad = {bad, $sformatf(" tx%0d_be=%b", port, tx_be[port])}; end
    end
    if ($isunknown(irq)) begin count++; bad = {bad, $sformatf(" irq=%b", irq)}; end
    checked++;
    if (count != 0) begin
      misses++;
      if (misses <= 10) $display("xcheck: MISS at edge %0d from the fall of rst_n, %0d outputs unknown:%s", edge_number, count, bad);
    end
  endfunction

  initial begin
    int edge_number;
    int last_edge;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    last_edge = (reset_cycles > 4 ? reset_cycles : 4) + after_cycles;
    $display("xcheck: rst_n low for %0d cycles, then %0d cycles checked after release", reset_cycles, after_cycles);

    // start from an unknown state, then pull rst_n low between clock edges
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (reset_cycles > 0) rst_n = 1'b0;

    // Count edges from the fall even when no reset is given, so a short or missing reset is judged
    // over the same window.
    edge_number = 0;
    repeat (4) begin
      @(posedge clk);
      edge_number++;
      if (edge_number == reset_cycles) begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    $display("xcheck: fourth edge from the fall of rst_n passed, checking starts");

    // sample every cycle between edges
    forever begin
      @(negedge clk);
      sample(edge_number);
      if (edge_number == reset_cycles && rst_n === 1'b0) rst_n = 1'b1;
      if (edge_number >= last_edge) break;
      @(posedge clk);
      edge_number++;
    end

    $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked, misses);
    if (misses != 0 || checked <= after_cycles) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
