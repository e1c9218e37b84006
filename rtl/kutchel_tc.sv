// Kutchel-TC top
module kutchel_tc
  import tc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_sop,
  input  logic        rx0_eop,
  input  logic [3:0]  rx0_be,
  input  logic        rx0_err,
  output logic [31:0] tx0_data,
  output logic        tx0_valid,
  output logic        tx0_sop,
  output logic        tx0_eop,
  output logic [3:0]  tx0_be,
  input  logic        tx0_ready,

  input  logic [31:0] rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_sop,
  input  logic        rx1_eop,
  input  logic [3:0]  rx1_be,
  input  logic        rx1_err,
  output logic [31:0] tx1_data,
  output logic        tx1_valid,
  output logic        tx1_sop,
  output logic        tx1_eop,
  output logic [3:0]  tx1_be,
  input  logic        tx1_ready,

  input  logic [31:0] rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_sop,
  input  logic        rx2_eop,
  input  logic [3:0]  rx2_be,
  input  logic        rx2_err,
  output logic [31:0] tx2_data,
  output logic        tx2_valid,
  output logic        tx2_sop,
  output logic        tx2_eop,
  output logic [3:0]  tx2_be,
  input  logic        tx2_ready,

  input  logic [31:0] rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_sop,
  input  logic        rx3_eop,
  input  logic [3:0]  rx3_be,
  input  logic        rx3_err,
  output logic [31:0] tx3_data,
  output logic        tx3_valid,
  output logic        tx3_sop,
  output logic        tx3_eop,
  output logic [3:0]  tx3_be,
  input  logic        tx3_ready,

  input  logic [31:0] rx4_data,
  input  logic        rx4_valid,
  input  logic        rx4_sop,
  input  logic        rx4_eop,
  input  logic [3:0]  rx4_be,
  input  logic        rx4_err,
  output logic [31:0] tx4_data,
  output logic        tx4_valid,
  output logic        tx4_sop,
  output logic        tx4_eop,
  output logic [3:0]  tx4_be,
  input  logic        tx4_ready,

  input  logic [31:0] rx5_data,
  input  logic        rx5_valid,
  input  logic        rx5_sop,
  input  logic        rx5_eop,
  input  logic [3:0]  rx5_be,
  input  logic        rx5_err,
  output logic [31:0] tx5_data,
  output logic        tx5_valid,
  output logic        tx5_sop,
  output logic        tx5_eop,
  output logic [3:0]  tx5_be,
  input  logic        tx5_ready,

  input  logic [31:0] rx6_data,
  input  logic        rx6_valid,
  input  logic        rx6_sop,
  input  logic        rx6_eop,
  input  logic [3:0]  rx6_be,
  input  logic        rx6_err,
  output logic [31:0] tx6_data,
  output logic        tx6_valid,
  output logic        tx6_sop,
  output logic        tx6_eop,
  output logic [3:0]  tx6_be,
  input  logic        tx6_ready,

  input  logic [31:0] rx7_data,
  input  logic        rx7_valid,
  input  logic        rx7_sop,
  input  logic        rx7_eop,
  input  logic [3:0]  rx7_be,
  input  logic        rx7_err,
  output logic [31:0] tx7_data,
  output logic        tx7_valid,
  output logic        tx7_sop,
  output logic        tx7_eop,
  output logic [3:0]  tx7_be,
  input  logic        tx7_ready,

  input  logic [31:0] rx8_data,
  input  logic        rx8_valid,
  input  logic        rx8_sop,
  input  logic        rx8_eop,
  input  logic [3:0]  rx8_be,
  input  logic        rx8_err,
  output logic [31:0] tx8_data,
  output logic        tx8_valid,
  output logic        tx8_sop,
  output logic        tx8_eop,
  output logic [3:0]  tx8_be,
  input  logic        tx8_ready,

  input  logic [31:0] rx9_data,
  input  logic        rx9_valid,
  input  logic        rx9_sop,
  input  logic        rx9_eop,
  input  logic [3:0]  rx9_be,
  input  logic        rx9_err,
  output logic [31:0] tx9_data,
  output logic        tx9_valid,
  output logic        tx9_sop,
  output logic        tx9_eop,
  output logic [3:0]  tx9_be,
  input  logic        tx9_ready,

  input  logic [63:0] ptp_time,
  input  logic [9:0]  port_state,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // internal reset and time
  logic                                     tx_hold;
  logic                                     rst_int_n;
  logic [TIME_W-1:0]                        time_now;
  config_t                                  cfg;

  // pins gathered per port
  logic [PORTS-1:0][31:0]                   rx_data;
  logic [PORTS-1:0]                         rx_valid;
  logic [PORTS-1:0]                         rx_sop;
  logic [PORTS-1:0]                         rx_eop;
  logic [PORTS-1:0][3:0]                    rx_be;
  logic [PORTS-1:0]                         rx_err;
  logic [PORTS-1:0][31:0]                   tx_data;
  logic [PORTS-1:0]                         tx_valid;
  logic [PORTS-1:0]                         tx_sop;
  logic [PORTS-1:0]                         tx_eop;
  logic [PORTS-1:0][3:0]                    tx_be;
  logic [PORTS-1:0]                         tx_ready;
  logic [PORTS-1:0]                         port_state_q;

  // taps to the write arbiter and the configuration
  logic [PORTS-1:0]                         cls_valid;
  logic [PORTS-1:0]                         cls_domain;
  logic [PORTS-1:0]                         stage_valid;
  stage_word_t [PORTS-1:0]                  stage_word;
  logic [PORTS-1:0]                         stage_take;
  logic [PORTS-1:0]                         frame_drop;
  logic [PORTS-1:0]                         frame_cancel;
  logic [PORTS-1:0]                         frame_dropped;
  logic [PORTS-1:0]                         frame_overlong;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]                         rx_word_valid;
  logic [PORTS-1:0]                         rx_word_sop;
  logic [PORTS-1:0]                         rx_word_eop;
  logic [PORTS-1:0][3:0]                    rx_word_be;
  logic [PORTS-1:0]                         rx_word_err;
  logic [PORTS-1:0][31:0]                   rx_word_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // write arbiter to the scheduler and the SRAM ports
  write_bus_t                               write_bus;
  logic [PORTS-1:0]                         push_tap;
  logic [PORTS-1:0][PORTS-1:0]              push_mask;
  logic [PORTS-1:0][PORTS-1:0][SLOT_W-1:0]  push_slot;
  logic [PORTS-1:0][SLOTS-1:0]              alloc_new;
  logic [PORTS-1:0][SLOTS-1:0]              alloc_cut;
  logic [PORTS-1:0]                         finish_tap;
  logic [PORTS-1:0]                         finish_drop;
  logic [PORTS-1:0]                         cancel_tap;
  logic                                     copy_dropped;

  // SRAM ports to the scheduler and the read crossbar
  logic [PORTS-1:0][SLOTS-1:0]              slot_free;
  logic [PORTS-1:0]                         head_valid;
  logic [PORTS-1:0][SLOT_W-1:0]             head_slot;
  logic [PORTS-1:0][SLOTS-1:0]              slot_ended;
  logic [PORTS-1:0][SLOTS-1:0]              slot_overlong;
  logic [PORTS-1:0][SLOTS-1:0]              slot_release;
  logic [PORTS-1:0]                         read_enable;
  logic [PORTS-1:0][ADDR_W-1:0]             read_address;
  logic [PORTS-1:0][31:0]                   read_data;
  slot_status_t [PORTS-1:0]                 port_status;
  logic [PORTS-1:0]                         port_status_valid;
  logic [PORTS-1:0][SLOT_W-1:0]             port_status_slot;
  logic [PORTS-1:0]                         port_desc_valid;
  logic [PORTS-1:0]                         write_fire;
  logic [PORTS-1:0][SLOT_W-1:0]             write_slot;
  logic                                     copy_cut;
  logic                                     schedule_cut;

  // scheduler and read crossbar to the engines
  logic [ENGINES-1:0]                       grant_valid;
  logic [ENGINES-1:0][PORT_W-1:0]           grant_port;
  logic [ENGINES-1:0][SLOT_W-1:0]           grant_slot;
  logic [ENGINES-1:0]                       grant_ready;
  logic [ENGINES-1:0]                       abort_valid;
  logic [ENGINES-1:0][PORT_W-1:0]           abort_port;
  logic [ENGINES-1:0]                       done_valid;
  logic [ENGINES-1:0][PORT_W-1:0]           done_port;
  logic [ENGINES-1:0][SLOT_W-1:0]           done_slot;
  logic [ENGINES-1:0]                       rd_valid;
  logic [ENGINES-1:0][PORT_W-1:0]           rd_port;
  logic [ENGINES-1:0][SLOT_W-1:0]           rd_slot;
  logic [ENGINES-1:0][OFFSET_W-1:0]         rd_word;
  logic [ENGINES-1:0]                       rd_data_valid;
  logic [ENGINES-1:0][31:0]                 rd_data;
  logic [ENGINES-1:0][PORT_W-1:0]           status_port;
  logic [ENGINES-1:0][SLOT_W-1:0]           status_slot;
  slot_status_t [ENGINES-1:0]               status;

  // engines through the transmit crossbar to the transmit ports
  logic [ENGINES-1:0]                       engine_valid;
  logic [ENGINES-1:0]                       engine_abort;
  logic [ENGINES-1:0][PORT_W-1:0]           engine_port;
  logic [ENGINES-1:0][31:0]                 engine_data;
  logic [ENGINES-1:0]                       engine_sop;
  logic [ENGINES-1:0]                       engine_eop;
  logic [ENGINES-1:0][3:0]                  engine_be;
  logic [PORTS-1:0][2:0]                    engine_fill;
  logic [PORTS-1:0]                         engine_start;
  logic [PORTS-1:0]                         port_valid;
  logic [PORTS-1:0]                         port_abort;
  logic [PORTS-1:0][31:0]                   port_data;
  logic [PORTS-1:0]                         port_sop;
  logic [PORTS-1:0]                         port_eop;
  logic [PORTS-1:0][3:0]                    port_be;
  logic [PORTS-1:0][2:0]                    port_fill;
  logic [PORTS-1:0]                         port_start;
  logic [PORTS-1:0]                         port_cut;

  assign rx_data[0] = rx0_data;
  assign rx_valid[0] = rx0_valid;
  assign rx_sop[0] = rx0_sop;
  assign rx_eop[0] = rx0_eop;
  assign rx_be[0] = rx0_be;
  assign rx_err[0] = rx0_err;
  assign tx_ready[0] = tx0_ready;
  assign rx_data[1] = rx1_data;
  assign rx_valid[1] = rx1_valid;
  assign rx_sop[1] = rx1_sop;
  assign rx_eop[1] = rx1_eop;
  assign rx_be[1] = rx1_be;
  assign rx_err[1] = rx1_err;
  assign tx_ready[1] = tx1_ready;
  assign rx_data[2] = rx2_data;
  assign rx_valid[2] = rx2_valid;
  assign rx_sop[2] = rx2_sop;
  assign rx_eop[2] = rx2_eop;
  assign rx_be[2] = rx2_be;
  assign rx_err[2] = rx2_err;
  assign tx_ready[2] = tx2_ready;
  assign rx_data[3] = rx3_data;
  assign rx_valid[3] = rx3_valid;
  assign rx_sop[3] = rx3_sop;
  assign rx_eop[3] = rx3_eop;
  assign rx_be[3] = rx3_be;
  assign rx_err[3] = rx3_err;
  assign tx_ready[3] = tx3_ready;
  assign rx_data[4] = rx4_data;
  assign rx_valid[4] = rx4_valid;
  assign rx_sop[4] = rx4_sop;
  assign rx_eop[4] = rx4_eop;
  assign rx_be[4] = rx4_be;
  assign rx_err[4] = rx4_err;
  assign tx_ready[4] = tx4_ready;
  assign rx_data[5] = rx5_data;
  assign rx_valid[5] = rx5_valid;
  assign rx_sop[5] = rx5_sop;
  assign rx_eop[5] = rx5_eop;
  assign rx_be[5] = rx5_be;
  assign rx_err[5] = rx5_err;
  assign tx_ready[5] = tx5_ready;
  assign rx_data[6] = rx6_data;
  assign rx_valid[6] = rx6_valid;
  assign rx_sop[6] = rx6_sop;
  assign rx_eop[6] = rx6_eop;
  assign rx_be[6] = rx6_be;
  assign rx_err[6] = rx6_err;
  assign tx_ready[6] = tx6_ready;
  assign rx_data[7] = rx7_data;
  assign rx_valid[7] = rx7_valid;
  assign rx_sop[7] = rx7_sop;
  assign rx_eop[7] = rx7_eop;
  assign rx_be[7] = rx7_be;
  assign rx_err[7] = rx7_err;
  assign tx_ready[7] = tx7_ready;
  assign rx_data[8] = rx8_data;
  assign rx_valid[8] = rx8_valid;
  assign rx_sop[8] = rx8_sop;
  assign rx_eop[8] = rx8_eop;
  assign rx_be[8] = rx8_be;
  assign rx_err[8] = rx8_err;
  assign tx_ready[8] = tx8_ready;
  assign rx_data[9] = rx9_data;
  assign rx_valid[9] = rx9_valid;
  assign rx_sop[9] = rx9_sop;
  assign rx_eop[9] = rx9_eop;
  assign rx_be[9] = rx9_be;
  assign rx_err[9] = rx9_err;
  assign tx_ready[9] = tx9_ready;

  assign tx0_data = tx_data[0];
  assign tx0_valid = tx_valid[0];
  assign tx0_sop = tx_sop[0];
  assign tx0_eop = tx_eop[0];
  assign tx0_be = tx_be[0];
  assign tx1_data = tx_data[1];
  assign tx1_valid = tx_valid[1];
  assign tx1_sop = tx_sop[1];
  assign tx1_eop = tx_eop[1];
  assign tx1_be = tx_be[1];
  assign tx2_data = tx_data[2];
  assign tx2_valid = tx_valid[2];
  assign tx2_sop = tx_sop[2];
  assign tx2_eop = tx_eop[2];
  assign tx2_be = tx_be[2];
  assign tx3_data = tx_data[3];
  assign tx3_valid = tx_valid[3];
  assign tx3_sop = tx_sop[3];
  assign tx3_eop = tx_eop[3];
  assign tx3_be = tx_be[3];
  assign tx4_data = tx_data[4];
  assign tx4_valid = tx_valid[4];
  assign tx4_sop = tx_sop[4];
  assign tx4_eop = tx_eop[4];
  assign tx4_be = tx_be[4];
  assign tx5_data = tx_data[5];
  assign tx5_valid = tx_valid[5];
  assign tx5_sop = tx_sop[5];
  assign tx5_eop = tx_eop[5];
  assign tx5_be = tx_be[5];
  assign tx6_data = tx_data[6];
  assign tx6_valid = tx_valid[6];
  assign tx6_sop = tx_sop[6];
  assign tx6_eop = tx_eop[6];
  assign tx6_be = tx_be[6];
  assign tx7_data = tx_data[7];
  assign tx7_valid = tx_valid[7];
  assign tx7_sop = tx_sop[7];
  assign tx7_eop = tx_eop[7];
  assign tx7_be = tx_be[7];
  assign tx8_data = tx_data[8];
  assign tx8_valid = tx_valid[8];
  assign tx8_sop = tx_sop[8];
  assign tx8_eop = tx_eop[8];
  assign tx8_be = tx_be[8];
  assign tx9_data = tx_data[9];
  assign tx9_valid = tx_valid[9];
  assign tx9_sop = tx_sop[9];
  assign tx9_eop = tx_eop[9];
  assign tx9_be = tx_be[9];

  assign scan_out = '0;

  tc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .tx_hold   (tx_hold),
    .rst_int_n (rst_int_n)
  );

  tc_time_fanout u_time_fanout (
    .clk      (clk),
    .ptp_time (ptp_time),
    .time_now (time_now)
  );

  // register port_state next to its pins
  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      port_state_q <= '0;
    end else begin
      port_state_q <= port_state;
    end
  end

  tc_config u_config (
    .clk            (clk),
    .rst_int_n      (rst_int_n),
    .scan_en        (scan_en),
    .rx_word_valid  (rx_word_valid[0]),
    .rx_word_sop    (rx_word_sop[0]),
    .rx_word_eop    (rx_word_eop[0]),
    .rx_word_be     (rx_word_be[0]),
    .rx_word_err    (rx_word_err[0]),
    .rx_word_data   (rx_word_data[0]),
    .copy_dropped   (copy_dropped),
    .frame_dropped  (frame_dropped),
    .frame_overlong (frame_overlong),
    .late_copy      (1'b0),
    .copy_cut       (copy_cut),
    .cfg            (cfg),
    .irq            (irq)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_tap
    tc_rx_tap #(
      .PORT (port)
    ) u_tap (
      .clk            (clk),
      .rst_int_n      (rst_int_n),
      .scan_en        (scan_en),
      .rx_data        (rx_data[port]),
      .rx_valid       (rx_valid[port]),
      .rx_sop         (rx_sop[port]),
      .rx_eop         (rx_eop[port]),
      .rx_be          (rx_be[port]),
      .rx_err         (rx_err[port]),
      .time_now       (time_now),
      .port_state     (port_state_q),
      .cfg            (cfg),
      .cls_valid      (cls_valid[port]),
      .cls_domain     (cls_domain[port]),
      .stage_valid    (stage_valid[port]),
      .stage_word     (stage_word[port]),
      .stage_take     (stage_take[port]),
      .frame_drop     (frame_drop[port]),
      .frame_cancel   (frame_cancel[port]),
      .frame_dropped  (frame_dropped[port]),
      .frame_overlong (frame_overlong[port]),
      .rx_word_valid  (rx_word_valid[port]),
      .rx_word_sop    (rx_word_sop[port]),
      .rx_word_eop    (rx_word_eop[port]),
      .rx_word_be     (rx_word_be[port]),
      .rx_word_err    (rx_word_err[port]),
      .rx_word_data   (rx_word_data[port])
    );
  end

  tc_write_arbiter u_write_arbiter (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .forward_mask (cfg.forward_mask),
    .port_state   (port_state_q),
    .cls_valid    (cls_valid),
    .cls_domain   (cls_domain),
    .stage_valid  (stage_valid),
    .stage_word   (stage_word),
    .stage_take   (stage_take),
    .frame_drop   (frame_drop),
    .frame_cancel (frame_cancel),
    .slot_free    (slot_free),
    .alloc_new    (alloc_new),
    .alloc_cut    (alloc_cut),
    .bus          (write_bus),
    .push_tap     (push_tap),
    .push_mask    (push_mask),
    .push_slot    (push_slot),
    .finish_tap   (finish_tap),
    .finish_drop  (finish_drop),
    .cancel_tap   (cancel_tap),
    .copy_dropped (copy_dropped)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_sram
    logic [PORTS-1:0]             push_here;
    logic [PORTS-1:0][SLOT_W-1:0] push_slot_here;

    // this port's column of the allocation
    for (genvar tap = 0; tap < PORTS; tap++) begin : g_column
      assign push_here[tap] = push_mask[tap][port];
      assign push_slot_here[tap] = push_slot[tap][port];
    end

    tc_sram_port #(
      .PORT (port)
    ) u_port (
      .clk               (clk),
      .rst_n             (rst_int_n),
      .test_enable       (scan_en),
      .bus               (write_bus),
      .push_tap          (push_tap),
      .push_here         (push_here),
      .push_slot         (push_slot_here),
      .finish_tap        (finish_tap),
      .finish_drop       (finish_drop),
      .cancel_tap        (cancel_tap),
      .slot_free         (slot_free[port]),
      .head_valid        (head_valid[port]),
      .head_slot         (head_slot[port]),
      .read_enable       (read_enable[port]),
      .read_address      (read_address[port]),
      .read_data         (read_data[port]),
      .slot_ended        (slot_ended[port]),
      .slot_overlong     (slot_overlong[port]),
      .slot_release      (slot_release[port]),
      .status            (port_status[port]),
      .status_valid      (port_status_valid[port]),
      .status_slot       (port_status_slot[port]),
      .write_fire        (write_fire[port]),
      .write_slot        (write_slot[port])
    );

    assign port_desc_valid[port] = port_status[port].desc_valid & port_status[port].cf_valid;
  end

  tc_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .port_state        (port_state_q),
    .alloc_new         (alloc_new),
    .alloc_cut         (alloc_cut),
    .slot_ended        (slot_ended),
    .slot_overlong     (slot_overlong),
    .slot_release      (slot_release),
    .desc_valid        (port_desc_valid),
    .desc_slot         (port_status_slot),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .slot_free         (slot_free),
    .grant_valid       (grant_valid),
    .grant_port        (grant_port),
    .grant_slot        (grant_slot),
    .grant_ready       (grant_ready),
    .abort_valid       (abort_valid),
    .abort_port        (abort_port),
    .done_valid        (done_valid),
    .done_port         (done_port),
    .done_slot         (done_slot),
    .copy_cut          (schedule_cut)
  );

  // copies cut in the scheduler, and tails cut in the transmit ports
  assign copy_cut = schedule_cut | (|port_cut);

  tc_read_xbar u_read_xbar (
    .clk               (clk),
    .rst_n             (rst_int_n),
    .rd_valid          (rd_valid),
    .rd_port           (rd_port),
    .rd_slot           (rd_slot),
    .rd_word           (rd_word),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .status_port       (status_port),
    .status_slot       (status_slot),
    .status            (status),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .port_status       (port_status),
    .port_status_valid (port_status_valid),
    .port_status_slot  (port_status_slot)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    tc_copy_engine #(
      .INDEX (engine)
    ) u_engine (
      .clk           (clk),
      .rst_int_n     (rst_int_n),
      .scan_en       (scan_en),
      .cfg           (cfg),
      .time_now      (time_now),
      .grant_valid   (grant_valid[engine]),
      .grant_port    (grant_port[engine]),
      .grant_slot    (grant_slot[engine]),
      .grant_ready   (grant_ready[engine]),
      .abort_valid   (abort_valid[engine]),
      .abort_port    (abort_port[engine]),
      .done_valid    (done_valid[engine]),
      .done_port     (done_port[engine]),
      .done_slot     (done_slot[engine]),
      .rd_valid      (rd_valid[engine]),
      .rd_port       (rd_port[engine]),
      .rd_slot       (rd_slot[engine]),
      .rd_word       (rd_word[engine]),
      .rd_data_valid (rd_data_valid[engine]),
      .rd_data       (rd_data[engine]),
      .status_port   (status_port[engine]),
      .status_slot   (status_slot[engine]),
      .status        (status[engine]),
      .write_bus     (write_bus),
      .write_fire    (write_fire),
      .write_slot    (write_slot),
      .tx_valid      (engine_valid[engine]),
      .tx_abort      (engine_abort[engine]),
      .tx_port       (engine_port[engine]),
      .tx_data       (engine_data[engine]),
      .tx_sop        (engine_sop[engine]),
      .tx_eop        (engine_eop[engine]),
      .tx_be         (engine_be[engine]),
      .tx_fill       (engine_fill),
      .tx_start      (engine_start)
    );
  end

  tc_tx_xbar u_tx_xbar (
    .clk          (clk),
    .rst_int_n    (rst_int_n),
    .engine_valid (engine_valid),
    .engine_abort (engine_abort),
    .engine_port  (engine_port),
    .engine_data  (engine_data),
    .engine_sop   (engine_sop),
    .engine_eop   (engine_eop),
    .engine_be    (engine_be),
    .engine_fill  (engine_fill),
    .engine_start (engine_start),
    .port_valid   (port_valid),
    .port_abort   (port_abort),
    .port_data    (port_data),
    .port_sop     (port_sop),
    .port_eop     (port_eop),
    .port_be      (port_be),
    .port_fill    (port_fill),
    .port_start   (port_start)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_tx
    tc_tx_port u_port (
      .clk       (clk),
      .rst_int_n (rst_int_n),
      .tx_hold   (tx_hold),
      .port_up   (port_state_q[port]),
      .in_valid  (port_valid[port]),
      .in_abort  (port_abort[port]),
      .in_data   (port_data[port]),
      .in_sop    (port_sop[port]),
      .in_eop    (port_eop[port]),
      .in_be     (port_be[port]),
      .fill      (port_fill[port]),
      .start     (port_start[port]),
      .cut       (port_cut[port]),
      .tx_data   (tx_data[port]),
      .tx_valid  (tx_valid[port]),
      .tx_sop    (tx_sop[port]),
      .tx_eop    (tx_eop[port]),
      .tx_be     (tx_be[port]),
      .tx_ready  (tx_ready[port])
    );
  end

endmodule
