// Configuration registers and status
module tc_config
  import tc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_int_n,
  input  logic             scan_en,

  // registered receive word of port 0
  input  logic             rx_word_valid,
  input  logic             rx_word_sop,
  input  logic             rx_word_eop,
  input  logic [3:0]       rx_word_be,
  input  logic             rx_word_err,
  input  logic [31:0]      rx_word_data,

  // status pulses
  input  logic             copy_dropped,
  input  logic [PORTS-1:0] frame_dropped,
  input  logic [PORTS-1:0] frame_overlong,
  input  logic             late_copy,
  input  logic             copy_cut,

  output config_t          cfg,
  output logic             irq
);

  // register numbering inside this unit
  localparam int DELAYS = 3 * PORTS;
  localparam int REG_DOMAIN = DELAYS;
  localparam int REG_RATIO = DELAYS + 2;
  localparam int REG_FORWARD = DELAYS + 4;
  localparam int REG_CLEAR = DELAYS + 6;
  localparam int REGS = DELAYS + 7;

  function automatic logic [REGS-1:0] decode(input logic [15:0] address);
    logic [REGS-1:0] target;
    target = '0;
    for (int p = 0; p < PORTS; p++) begin
      target[p] = address == 16'(16'h0010 + p);
      target[PORTS + p] = address == 16'(16'h0020 + p);
      target[2 * PORTS + p] = address == 16'(16'h0030 + p);
    end
    for (int d = 0; d < 2; d++) begin
      target[REG_DOMAIN + d] = address == 16'(16'h0040 + 8 * d);
      target[REG_RATIO + d] = address == 16'(16'h0041 + 8 * d);
      target[REG_FORWARD + d] = address == 16'(16'h0042 + 8 * d);
    end
    target[REG_CLEAR] = address == 16'h0050;
    return target;
  endfunction

  // frame parser

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_HEAD,
    PARSE_ADDRESS,
    PARSE_VALUE
  } parse_t;

  parse_t          state;
  logic [1:0]      head_count;
  logic [15:0]     entries;
  logic [15:0]     received;
  logic [REGS-1:0] target;
  logic [REGS-1:0] dirty;
  logic [REGS-1:0] apply;

  logic word_start;
  logic word_more;
  logic entry_open;
  logic write_value;
  logic frame_end;
  logic complete;
  logic commit;
  assign word_start = rx_word_valid & rx_word_sop;
  assign word_more = rx_word_valid & ~rx_word_sop & (state != PARSE_IDLE);
  assign entry_open = received < entries;
  assign write_value = word_more & (state == PARSE_VALUE) & entry_open;
  assign frame_end = word_more & rx_word_eop;

  // count an entry only if the four FCS bytes all follow it
  always_comb begin
    case (state)
      PARSE_VALUE:   complete = received >= entries;
      PARSE_ADDRESS: complete = (rx_word_be == 4'b1111) ? (received >= entries) : (received > entries);
      default:       complete = 1'b0;
    endcase
  end
  assign commit = frame_end & complete & ~rx_word_err;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      state <= PARSE_IDLE;
      head_count <= '0;
      entries <= '0;
      received <= '0;
      target <= '0;
      dirty <= '0;
      apply <= '0;
    end else begin
      // Apply the writes a cycle after the end word is parsed. The arbiter
      // takes the forwarding mask two cycles after a frame's flags word, and a
      // frame whose flags word comes with the end word must get the old mask.
      apply <= commit ? dirty : '0;

      if (word_start) begin
        state <= rx_word_eop ? PARSE_IDLE : PARSE_HEAD;
        head_count <= 2'd1;
      end else if (word_more) begin
        case (state)
          PARSE_HEAD: begin
            head_count <= head_count + 2'd1;
            if (head_count == 2'd3) begin
              state <= (rx_word_data[31:16] == 16'h88B5) ? PARSE_ADDRESS : PARSE_IDLE;
              entries <= rx_word_data[15:0];
              received <= '0;
            end
          end
          PARSE_ADDRESS: begin
            target <= decode(rx_word_data[31:16]);
            state <= PARSE_VALUE;
          end
          default: begin
            if (received != 16'hFFFF) begin
              received <= received + 16'd1;
            end
            state <= PARSE_ADDRESS;
          end
        endcase
        if (rx_word_eop) begin
          state <= PARSE_IDLE;
        end
      end

      // forget the shadow writes at every frame boundary, once applied or not
      if (word_start || frame_end) begin
        dirty <= '0;
      end else if (write_value) begin
        dirty <= dirty | target;
      end
    end
  end

  // shadow and live registers, one clock gate each

  logic [REGS-1:0] shadow_clk;
  logic [REGS-2:0] live_clk;

  for (genvar r = 0; r < REGS; r++) begin : g_shadow_gate
    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_value && target[r]),
      .test_enable (scan_en),
      .gclk        (shadow_clk[r])
    );
  end

  for (genvar r = 0; r < REGS - 1; r++) begin : g_live_gate
    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (apply[r]),
      .test_enable (scan_en),
      .gclk        (live_clk[r])
    );
  end

  // delays: ingress, egress and link, ten of each
  logic [31:0] delay_live [DELAYS];

  for (genvar r = 0; r < DELAYS; r++) begin : g_delay
    logic [31:0] shadow;
    logic [31:0] live;

    always_ff @(posedge shadow_clk[r]) begin
      shadow <= rx_word_data;
    end

    always_ff @(posedge live_clk[r] or negedge rst_int_n) begin
      if (!rst_int_n) begin
        live <= '0;
      end else begin
        live <= shadow;
      end
    end

    assign delay_live[r] = live;
  end

  // per domain: control, rate ratio and forwarding mask
  logic [9:0]         domain_live [2];
  logic [RATIO_W-1:0] ratio_live [2];
  logic [PORTS-1:0]   forward_live [2];

  for (genvar d = 0; d < 2; d++) begin : g_domain
    logic [9:0]         domain_shadow;
    logic [RATIO_W-1:0] ratio_shadow;
    logic [PORTS-1:0]   forward_shadow;
    logic [9:0]         domain_held;
    logic [RATIO_W-1:0] ratio_held;
    logic [PORTS-1:0]   forward_held;

    always_ff @(posedge shadow_clk[REG_DOMAIN + d]) begin
      domain_shadow <= rx_word_data[9:0];
    end

    always_ff @(posedge shadow_clk[REG_RATIO + d]) begin
      ratio_shadow <= rx_word_data[RATIO_W-1:0];
    end

    always_ff @(posedge shadow_clk[REG_FORWARD + d]) begin
      forward_shadow <= rx_word_data[PORTS-1:0];
    end

    always_ff @(posedge live_clk[REG_DOMAIN + d] or negedge rst_int_n) begin
      if (!rst_int_n) begin
        domain_held <= '0;
      end else begin
        domain_held <= domain_shadow;
      end
    end

    always_ff @(posedge live_clk[REG_RATIO + d] or negedge rst_int_n) begin
      if (!rst_int_n) begin
        ratio_held <= '0;
      end else begin
        ratio_held <= ratio_shadow;
      end
    end

    always_ff @(posedge live_clk[REG_FORWARD + d] or negedge rst_int_n) begin
      if (!rst_int_n) begin
        forward_held <= '0;
      end else begin
        forward_held <= forward_shadow;
      end
    end

    assign domain_live[d] = domain_held;
    assign ratio_live[d] = ratio_held;
    assign forward_live[d] = forward_held;
  end

  // status_clear has a shadow only
  logic [STATUS_W-1:0] clear_shadow;

  always_ff @(posedge shadow_clk[REG_CLEAR]) begin
    clear_shadow <= rx_word_data[STATUS_W-1:0];
  end

  // drive the configuration from the live registers
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cfg.ingress_delay[p] = delay_live[p];
      cfg.egress_delay[p] = delay_live[PORTS + p];
      cfg.link_delay[p] = delay_live[2 * PORTS + p];
    end
    for (int d = 0; d < 2; d++) begin
      cfg.domain_number[d] = domain_live[d][7:0];
      cfg.profile_as[d] = domain_live[d][8];
      cfg.domain_enable[d] = domain_live[d][9];
      cfg.rate_ratio[d] = ratio_live[d];
      cfg.forward_mask[d] = forward_live[d];
    end
  end

  // status bits and interrupt

  logic [STATUS_W-1:0] status;
  logic [STATUS_W-1:0] status_set;
  logic [STATUS_W-1:0] status_clear;
  logic [STATUS_W-1:0] status_d;

  always_comb begin
    status_set = '0;
    status_set[ST_COPY_DROPPED] = copy_dropped;
    status_set[ST_FRAME_DROPPED] = |frame_dropped;
    status_set[ST_FRAME_OVERLONG] = |frame_overlong;
    status_set[ST_LATE_COPY] = late_copy;
    status_set[ST_COPY_CUT] = copy_cut;
  end

  // let a set win over a clear in the same cycle
  assign status_clear = apply[REG_CLEAR] ? clear_shadow : '0;
  assign status_d = (status & ~status_clear) | status_set;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= status_d;
      irq <= |status_d;
    end
  end

endmodule
