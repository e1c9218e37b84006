// Scan chain shift through the stitched netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int PORTS = 10;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] ptp_time = '0;
  logic [9:0]  port_state = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = 'x;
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

`define SCAN_PORT(P) \
    .rx``P``_data(rx_data[P]), .rx``P``_valid(rx_valid[P]), .rx``P``_sop(rx_sop[P]), .rx``P``_eop(rx_eop[P]), \
    .rx``P``_be(rx_be[P]), .rx``P``_err(rx_err[P]), \
    .tx``P``_data(tx_data[P]), .tx``P``_valid(tx_valid[P]), .tx``P``_sop(tx_sop[P]), .tx``P``_eop(tx_eop[P]), \
    .tx``P``_be(tx_be[P]), .tx``P``_ready(tx_ready[P]),

  kutchel_tc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    `SCAN_PORT(0)
    `SCAN_PORT(1)
    `SCAN_PORT(2)
    `SCAN_PORT(3)
    `SCAN_PORT(4)
    `SCAN_PORT(5)
    `SCAN_PORT(6)
    `SCAN_PORT(7)
    `SCAN_PORT(8)
    `SCAN_PORT(9)
    .ptp_time   (ptp_time),
    .port_state (port_state),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Leave scan_in unknown until the first bit is sent, so a chain that is too short shows a known bit early.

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

  int window = 256;
  int longest = 0;
  bit pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int misses [CHAINS];
  int compared [CHAINS];

  function automatic void report_miss(int chain, string text);
    misses[chain]++;
    if (misses[chain] <= 5) $display("scan_shift: MISS chain %0d: %s", chain, text);
  endfunction

  initial begin
    int total_misses;
    void'($value$plusargs("window=%d", window));
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      lfsr[chain] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      misses[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d bits compared after each chain's length",
             CHAINS, longest, window);

    // shift a pseudo-random pattern into every chain, one bit a cycle
    for (int edge_count = 0; edge_count <= longest + window; edge_count++) begin
      @(negedge clk);
      foreach (CHAIN_LENGTH[chain]) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic logic expected;
        if (edge_count == length - 1 && !$isunknown(scan_out[chain])) begin
          report_miss(chain, $sformatf("scan_out known (%b) one cycle before the chain's length %0d", scan_out[chain], length));
        end
        if (edge_count >= length && edge_count < length + window) begin
          expected = pattern[chain][edge_count - length] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected)
            report_miss(chain, $sformatf("after %0d edges scan_out is %b, bit %0d sent was %b",
                                         edge_count, scan_out[chain], edge_count - length, expected));
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      if (edge_count % 500 == 0) $display("scan_shift: %0d edges", edge_count);
      @(posedge clk);
    end

    // report
    total_misses = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      $display("scan_shift: chain %2d, %4d flops: %0d bits compared, %0d misses",
               chain, CHAIN_LENGTH[chain], compared[chain], misses[chain]);
      total_misses += misses[chain];
      if (compared[chain] != window) total_misses++;
    end
    if (total_misses != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("scan chains do not shift as traced");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
