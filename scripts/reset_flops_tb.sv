// Registers with a reset from logic take it with the clock stopped
//
// The bench starts the netlist with every register unknown and never toggles the clock. Test mode takes
// the reset synchronizer out (rst_n drives the block reset directly, as *Kutchel-TC interface*, Reset, gives
// it), so rst_n low must clear every register of the generated list at once. A register whose reset pin
// was left tied, or whose reset net lost its driver, stays unknown. The list comes from another netlist
// (the base layout's), so that a changed reset in the netlist under test is found.
module reset_flops_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 10;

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

`define RESET_FLOPS_PORT(P) \
    .rx``P``_data(rx_data[P]), .rx``P``_valid(rx_valid[P]), .rx``P``_sop(rx_sop[P]), .rx``P``_eop(rx_eop[P]), \
    .rx``P``_be(rx_be[P]), .rx``P``_err(rx_err[P]), \
    .tx``P``_data(tx_data[P]), .tx``P``_valid(tx_valid[P]), .tx``P``_sop(tx_sop[P]), .tx``P``_eop(tx_eop[P]), \
    .tx``P``_be(tx_be[P]), .tx``P``_ready(tx_ready[P]),

  kutchel_tc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    `RESET_FLOPS_PORT(0)
    `RESET_FLOPS_PORT(1)
    `RESET_FLOPS_PORT(2)
    `RESET_FLOPS_PORT(3)
    `RESET_FLOPS_PORT(4)
    `RESET_FLOPS_PORT(5)
    `RESET_FLOPS_PORT(6)
    `RESET_FLOPS_PORT(7)
    `RESET_FLOPS_PORT(8)
    `RESET_FLOPS_PORT(9)
    .ptp_time   (ptp_time),
    .port_state (port_state),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "reset_flops.svh"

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

  function automatic int unknown(bit report);
    int count = 0;
    for (int index = 0; index < RESET_FLOPS; index++) begin
      if ($isunknown(reset_flop_q[index])) begin
        count++;
        if (report && count <= 10) $display("reset_flops: MISS %s is %b", reset_flop_name[index], reset_flop_q[index]);
      end
    end
    return count;
  endfunction

  initial begin
    int unknown_before;
    int unknown_during;
    int unknown_after;
    $display("reset_flops: %0d registers listed", RESET_FLOPS);

    // no clock edge, no reset yet: every listed register must be unknown, or the run shows nothing
    #5;
    unknown_before = unknown(1'b0);
    $display("reset_flops: %0d of %0d unknown before reset", unknown_before, RESET_FLOPS);

    test_mode = 1'b1;
    #5;
    rst_n = 1'b0;
    #5;
    unknown_during = unknown(1'b1);
    $display("reset_flops: %0d of %0d unknown with rst_n low in test mode, the clock stopped", unknown_during, RESET_FLOPS);

    // still held once the reset is released, with no clock edge
    rst_n = 1'b1;
    #5;
    unknown_after = unknown(1'b0);
    $display("reset_flops: %0d of %0d unknown after rst_n rose", unknown_after, RESET_FLOPS);

    if (RESET_FLOPS > 0 && unknown_before == RESET_FLOPS && unknown_during == 0 && unknown_after == 0) begin
      $display("RESET_FLOPS PASS");
    end else begin
      $display("RESET_FLOPS FAIL");
      $error("registers with a reset from logic not cleared by it");
    end
    $finish;
  end
endmodule
