// Time bus fan-out
module tc_time_fanout
  import tc_pkg::*;
(
  input  logic              clk,
  // only the low 48 bits of the bus are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       ptp_time,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TIME_W-1:0] time_now
);

  logic [TIME_W-1:0] time_edge;
  logic [TIME_W-1:0] time_middle;

  // load in every cycle, reset included, so no sample is ever stale
  always_ff @(posedge clk) begin
    time_edge <= ptp_time[TIME_W-1:0];
    time_middle <= time_edge;
  end

  assign time_now = time_middle;

endmodule
