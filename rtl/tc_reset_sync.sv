// Reset synchronizer
module tc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic tx_hold,
  output logic rst_int_n
);

  logic [3:0] stage;

  // shift rst_n through four plain flops, both edges alike
  always_ff @(posedge clk) begin
    stage <= {stage[2:0], rst_n};
  end

  // hold the transmit valids from the second edge, clear the rest from the fourth
  assign tx_hold = test_mode ? 1'b0 : ~stage[1];
  assign rst_int_n = test_mode ? rst_n : stage[3];

endmodule
