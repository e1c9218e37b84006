// Read crossbar
module tc_read_xbar
  import tc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [ENGINES-1:0]                 rd_valid,
  input  logic [ENGINES-1:0][PORT_W-1:0]     rd_port,
  input  logic [ENGINES-1:0][SLOT_W-1:0]     rd_slot,
  input  logic [ENGINES-1:0][OFFSET_W-1:0]   rd_word,
  output logic [ENGINES-1:0]                 rd_data_valid,
  output logic [ENGINES-1:0][31:0]           rd_data,
  input  logic [ENGINES-1:0][PORT_W-1:0]     status_port,
  input  logic [ENGINES-1:0][SLOT_W-1:0]     status_slot,
  output slot_status_t [ENGINES-1:0]         status,
  output logic [PORTS-1:0]                   read_enable,
  output logic [PORTS-1:0][ADDR_W-1:0]       read_address,
  input  logic [PORTS-1:0][31:0]             read_data,
  input  slot_status_t [PORTS-1:0]           port_status,
  input  logic [PORTS-1:0]                   port_status_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0]       port_status_slot
);

  // The engines' own request and read data registers stand at the engine
  // end of the crossbar and the SRAM port's address and read data
  // registers at the other, so a read takes three cycles and the wires
  // carry no logic between them. Each request is steered at the SRAM end.
  logic [ENGINES-1:0][ADDR_W-1:0]      request_address;
  logic [ENGINES-1:0][2:0]             flight_valid;
  logic [ENGINES-1:0][2:0][PORTS-1:0]  flight_port;

  // slot base is slot * 40, as two shifted terms
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      request_address[engine] = {rd_slot[engine], 5'd0} + {2'd0, rd_slot[engine], 3'd0}
                              + {3'd0, rd_word[engine]} + ADDR_W'(DESC_WORDS);
    end
  end

  // one engine at most holds a port
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (rd_valid[engine] && rd_port[engine] == PORT_W'(port)) begin
          read_enable[port] = 1'b1;
          read_address[port] = read_address[port] | request_address[engine];
        end
      end
    end
  end

  // follow each request to the SRAM port's read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_port <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        logic [PORTS-1:0] port_onehot;
        for (int port = 0; port < PORTS; port++) begin
          port_onehot[port] = rd_valid[engine] & (rd_port[engine] == PORT_W'(port));
        end
        flight_valid[engine] <= {flight_valid[engine][1:0], rd_valid[engine]};
        flight_port[engine] <= {flight_port[engine][1:0], port_onehot};
      end
    end
  end

  // return the data at the engine end
  always_comb begin
    rd_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      rd_data_valid[engine] = flight_valid[engine][2];
      for (int port = 0; port < PORTS; port++) begin
        if (flight_port[engine][2][port]) begin
          rd_data[engine] = rd_data[engine] | read_data[port];
        end
      end
    end
  end

  // slot status of the selected port, blank unless it is that port's head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        status[engine] <= '0;
        for (int port = 0; port < PORTS; port++) begin
          if (status_port[engine] == PORT_W'(port) && port_status_valid[port]
              && port_status_slot[port] == status_slot[engine]) begin
            status[engine] <= port_status[port];
          end
        end
      end
    end
  end

endmodule
