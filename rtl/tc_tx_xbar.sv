// Transmit crossbar
module tc_tx_xbar
  import tc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_int_n,

  // engine output registers
  input  logic [ENGINES-1:0]               engine_valid,
  input  logic [ENGINES-1:0]               engine_abort,
  input  logic [ENGINES-1:0][PORT_W-1:0]   engine_port,
  input  logic [ENGINES-1:0][31:0]         engine_data,
  input  logic [ENGINES-1:0]               engine_sop,
  input  logic [ENGINES-1:0]               engine_eop,
  input  logic [ENGINES-1:0][3:0]          engine_be,
  output logic [PORTS-1:0][2:0]            engine_fill,
  output logic [PORTS-1:0]                 engine_start,

  // transmit ports
  output logic [PORTS-1:0]                 port_valid,
  output logic [PORTS-1:0]                 port_abort,
  output logic [PORTS-1:0][31:0]           port_data,
  output logic [PORTS-1:0]                 port_sop,
  output logic [PORTS-1:0]                 port_eop,
  output logic [PORTS-1:0][3:0]            port_be,
  input  logic [PORTS-1:0][2:0]            port_fill,
  input  logic [PORTS-1:0]                 port_start
);

  // steer each engine's word to its port; one engine at most sends to a port
  always_comb begin
    port_valid = '0;
    port_abort = '0;
    port_data = '0;
    port_sop = '0;
    port_eop = '0;
    port_be = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_valid[engine] && engine_port[engine] == PORT_W'(port)) begin
          port_valid[port] = 1'b1;
          port_abort[port] = port_abort[port] | engine_abort[engine];
          port_data[port] = port_data[port] | engine_data[engine];
          port_sop[port] = port_sop[port] | engine_sop[engine];
          port_eop[port] = port_eop[port] | engine_eop[engine];
          port_be[port] = port_be[port] | engine_be[engine];
        end
      end
    end
  end

  // register fill levels and start acceptances on their way back to the engines
  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      engine_fill <= '0;
      engine_start <= '0;
    end else begin
      engine_fill <= port_fill;
      engine_start <= port_start;
    end
  end

endmodule
