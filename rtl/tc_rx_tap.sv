// Receive tap
module tc_rx_tap
  import tc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_int_n,
  input  logic              scan_en,

  // receive pins
  input  logic [31:0]       rx_data,
  input  logic              rx_valid,
  input  logic              rx_sop,
  input  logic              rx_eop,
  input  logic [3:0]        rx_be,
  input  logic              rx_err,

  // time, port state and configuration
  input  logic [TIME_W-1:0] time_now,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0]  port_state,
  input  config_t           cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // write arbiter
  output logic              cls_valid,
  output logic              cls_domain,
  output logic              stage_valid,
  output stage_word_t       stage_word,
  input  logic              stage_take,
  output logic              frame_drop,
  output logic              frame_cancel,

  // status pulses
  output logic              frame_dropped,
  output logic              frame_overlong,

  // registered receive word, read by the configuration parser on port 0
  output logic              rx_word_valid,
  output logic              rx_word_sop,
  output logic              rx_word_eop,
  output logic [3:0]        rx_word_be,
  output logic              rx_word_err,
  output logic [31:0]       rx_word_data
);

  localparam logic [PORT_W-1:0] PORT_ID = PORT_W'(PORT);
  localparam logic [5:0] LAST_INDEX = 6'(STAGE_WORDS - 1);
  localparam logic [5:0] FULL_COUNT = 6'(STAGE_WORDS);

  function automatic logic [5:0] next_index(input logic [5:0] index);
    next_index = (index == LAST_INDEX) ? 6'd0 : index + 6'd1;
  endfunction

  // input register at the pins

  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [3:0]  in_be;
  logic        in_err;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_be <= rx_be;
    in_err <= rx_err;
    in_data <= rx_data;
  end

  assign rx_word_valid = in_valid;
  assign rx_word_sop = in_sop;
  assign rx_word_eop = in_eop;
  assign rx_word_be = in_be;
  assign rx_word_err = in_err;
  assign rx_word_data = in_data;

  // receive context, the frame arriving on the pins

  logic        rx_open;
  logic        rx_keep;
  logic        rx_cls;
  logic        rx_ended;
  logic        rx_overlong;
  logic        rx_error;
  logic [3:0]  rx_end_be;
  logic [5:0]  rx_count;
  logic [4:0]  rx_field;
  logic        rx_vlan;
  transport_t  rx_transport;
  logic [5:0]  rx_base;
  logic [5:0]  wr_index;
  logic        rx_cf_high;
  logic        rx_cf_done;
  logic        pending;
  logic        time_take;

  logic [3:0]  rx_sdo;
  logic [3:0]  rx_type;
  logic [15:0] rx_udp_room;
  logic        rx_udp_short;
  logic [6:0]  rx_length;
  logic        rx_domain;
  logic        rx_profile_as;
  logic        rx_length_pass;
  logic [63:0] rx_correction;
  logic [TIME_W-1:0] rx_time;

  // rx_field counts words as if the frame were untagged: it stays at 3 over a
  // VLAN tag, so every field below has one position whatever the tag
  logic word_start;
  logic word_more;
  assign word_start = in_valid & in_sop;
  assign word_more = in_valid & ~in_sop & rx_open;

  // locate the PTP header words of the transport
  logic [4:0] header_field;
  always_comb begin
    case (rx_transport)
      TRANSPORT_IPV4: header_field = 5'd10;
      TRANSPORT_IPV6: header_field = 5'd15;
      default:        header_field = 5'd3;
    endcase
  end

  logic [15:0] ethertype;
  logic        type_l2;
  logic        type_ipv4;
  logic        type_ipv6;
  logic        at_type;
  logic        vlan_tag;
  assign ethertype = in_data[31:16];
  assign type_l2 = ethertype == 16'h88F7;
  assign type_ipv4 = ethertype == 16'h0800;
  assign type_ipv6 = ethertype == 16'h86DD;
  assign at_type = word_more & (rx_field == 5'd3);
  assign vlan_tag = at_type & ~rx_vlan & (ethertype == 16'h8100);

  logic on_ip;
  logic at_header;
  logic at_ip_length;
  logic at_ip_protocol;
  logic at_udp;
  logic at_length;
  logic at_flags;
  logic at_correction;
  logic at_correction_end;
  assign on_ip = rx_transport != TRANSPORT_L2;
  assign at_header = (at_type & ~vlan_tag & type_l2) | (word_more & on_ip & (rx_field == header_field));
  assign at_ip_length = word_more & on_ip & (rx_field == 5'd4);
  assign at_ip_protocol = word_more & on_ip & (rx_field == 5'd5);
  assign at_udp = word_more & on_ip & (rx_field == header_field - 5'd1);
  assign at_length = word_more & (rx_field == header_field + 5'd1);
  assign at_flags = word_more & (rx_field == header_field + 5'd2);
  assign at_correction = word_more & (rx_field == header_field + 5'd3);
  assign at_correction_end = word_more & rx_cls & (rx_field == header_field + 5'd4);

  // check the EtherType and the first bytes behind it
  logic type_bad;
  assign type_bad = at_type & ~vlan_tag
                  & ~(type_l2
                      | (type_ipv4 & (in_data[15:8] == 8'h45))
                      | (type_ipv6 & (in_data[15:12] == 4'h6)));

  // check versionPTP in the header's first word
  logic version_bad;
  assign version_bad = at_header & (in_data[3:0] != 4'h2);

  // check the IP lengths against a 36-word slot
  logic [15:0] ip_length_limit;
  logic        ip_length_bad;
  always_comb begin
    if (rx_transport == TRANSPORT_IPV6) begin
      ip_length_limit = rx_vlan ? 16'd82 : 16'd86;
    end else begin
      ip_length_limit = rx_vlan ? 16'd122 : 16'd126;
    end
  end
  assign ip_length_bad = at_ip_length
                       & (((rx_transport == TRANSPORT_IPV4) & (in_data[31:16] > ip_length_limit))
                          | ((rx_transport == TRANSPORT_IPV6) & (in_data[15:0] > ip_length_limit)));

  // check the protocol, and for IPv4 that the datagram is not a fragment
  logic ip_protocol_bad;
  assign ip_protocol_bad = at_ip_protocol
                         & (((rx_transport == TRANSPORT_IPV4)
                             & ((in_data[29:16] != 14'd0) | (in_data[7:0] != 8'd17)))
                            | ((rx_transport == TRANSPORT_IPV6) & (in_data[31:24] != 8'd17)));

  // check the UDP destination port
  logic udp_bad;
  assign udp_bad = at_udp & (in_data[31:16] != 16'd319);

  // check messageLength, the UDP length, the domain and the profile
  logic [15:0] message_length;
  logic [7:0]  domain_number;
  logic [16:0] udp_room;
  logic        length_ok;
  logic        udp_ok;
  logic        fits_as;
  logic        fits_e2e;
  logic [1:0]  domain_hit;
  logic        length_pass;
  assign message_length = in_data[31:16];
  assign domain_number = in_data[15:8];
  // The UDP length less the bytes around the message is taken at the UDP word, so that the
  // length word only compares. Its sign marks a UDP length too short for any message.
  assign udp_room = {1'b0, in_data[15:0]} - ((rx_transport == TRANSPORT_IPV6) ? 17'd10 : 17'd8);
  assign length_ok = (message_length >= 16'd44)
                   & (on_ip | (message_length <= (rx_vlan ? 16'd122 : 16'd126)));
  assign udp_ok = ~on_ip | (~rx_udp_short & (rx_udp_room >= message_length));
  assign fits_as = (rx_sdo == 4'd1) & (rx_type == 4'd0);
  assign fits_e2e = (rx_sdo == 4'd0) & ((rx_type == 4'd0) | (rx_type == 4'd1));
  for (genvar d = 0; d < 2; d++) begin : g_domain
    assign domain_hit[d] = cfg.domain_enable[d]
                         & (domain_number == cfg.domain_number[d])
                         & (cfg.profile_as[d] ? fits_as : fits_e2e);
  end
  assign length_pass = length_ok & udp_ok & (|domain_hit) & port_state[PORT];

  // Classify at the flags word once twoStepFlag is known. The checks of the length word are
  // registered and applied here too, which keeps their compares away from the staging index.
  logic cls_now;
  logic flags_bad;
  assign cls_now = at_flags & rx_keep & ~rx_cls & ~in_data[25] & rx_length_pass;
  assign flags_bad = at_flags & (in_data[25] | ~rx_length_pass);

  // drop the words of a frame that fails a check or ends unclassified
  logic reject_now;
  assign reject_now = word_more & rx_keep & ~rx_cls
                    & (type_bad | version_bad | ip_length_bad | ip_protocol_bad | udp_bad
                       | flags_bad | (in_eop & ~cls_now));

  // stage every kept word up to the 36th
  logic       write_now;
  logic [5:0] base_now;
  logic [5:0] write_at;
  assign write_now = word_start | (word_more & rx_keep & (rx_count != FULL_COUNT));
  assign base_now = (rx_open & ~rx_ended) ? rx_base : wr_index;
  assign write_at = word_start ? base_now : wr_index;

  logic overlong_now;
  assign overlong_now = word_more & (rx_count == FULL_COUNT) & ~rx_ended;

  // next state of the receive context
  logic        rx_open_d;
  logic        rx_keep_d;
  logic        rx_cls_d;
  logic        rx_ended_d;
  logic        rx_overlong_d;
  logic        rx_error_d;
  logic [3:0]  rx_end_be_d;
  logic [5:0]  rx_count_d;
  logic [4:0]  rx_field_d;
  logic        rx_vlan_d;
  transport_t  rx_transport_d;
  logic [5:0]  rx_base_d;
  logic [5:0]  wr_index_d;
  logic        rx_cf_high_d;
  logic        rx_cf_done_d;
  logic [63:0] rx_correction_d;

  always_comb begin
    rx_open_d = rx_open;
    rx_keep_d = rx_keep;
    rx_cls_d = rx_cls;
    rx_ended_d = rx_ended;
    rx_overlong_d = rx_overlong;
    rx_error_d = rx_error;
    rx_end_be_d = rx_end_be;
    rx_count_d = rx_count;
    rx_field_d = rx_field;
    rx_vlan_d = rx_vlan;
    rx_transport_d = rx_transport;
    rx_base_d = rx_base;
    wr_index_d = wr_index;
    rx_cf_high_d = rx_cf_high;
    rx_cf_done_d = rx_cf_done;
    rx_correction_d = rx_correction;

    if (word_start) begin
      rx_open_d = ~in_eop;
      rx_keep_d = ~in_eop;
      rx_cls_d = 1'b0;
      rx_ended_d = in_eop;
      rx_overlong_d = 1'b0;
      rx_error_d = in_err;
      rx_end_be_d = in_be;
      rx_count_d = 6'd1;
      rx_field_d = 5'd1;
      rx_vlan_d = 1'b0;
      rx_transport_d = TRANSPORT_L2;
      rx_base_d = base_now;
      wr_index_d = in_eop ? base_now : next_index(base_now);
      rx_cf_high_d = 1'b0;
      rx_cf_done_d = 1'b0;
      rx_correction_d = '0;
    end else if (word_more) begin
      if (in_eop) begin
        rx_open_d = 1'b0;
      end
      if (reject_now) begin
        rx_keep_d = 1'b0;
        wr_index_d = rx_base;
      end else if (write_now) begin
        wr_index_d = next_index(wr_index);
      end
      if (cls_now) begin
        rx_cls_d = 1'b1;
      end
      if (!rx_ended && (in_eop || overlong_now)) begin
        rx_ended_d = 1'b1;
        rx_overlong_d = overlong_now;
        rx_error_d = in_err;
        rx_end_be_d = in_be;
      end
      if (rx_count != FULL_COUNT) begin
        rx_count_d = rx_count + 6'd1;
      end
      if (!vlan_tag && rx_field != 5'd31) begin
        rx_field_d = rx_field + 5'd1;
      end
      if (vlan_tag) begin
        rx_vlan_d = 1'b1;
      end
      if (at_type && !vlan_tag) begin
        if (type_ipv4) begin
          rx_transport_d = TRANSPORT_IPV4;
        end else if (type_ipv6) begin
          rx_transport_d = TRANSPORT_IPV6;
        end
      end
      if (at_flags) begin
        rx_correction_d[63:48] = in_data[15:0];
      end
      if (at_correction) begin
        rx_correction_d[47:16] = in_data;
        rx_cf_high_d = 1'b1;
      end
      if (at_correction_end) begin
        rx_correction_d[15:0] = in_data[31:16];
        rx_cf_done_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      rx_open <= 1'b0;
      rx_keep <= 1'b0;
      rx_cls <= 1'b0;
      rx_ended <= 1'b0;
      rx_overlong <= 1'b0;
      rx_count <= '0;
      rx_field <= '0;
      rx_vlan <= 1'b0;
      rx_transport <= TRANSPORT_L2;
      rx_base <= '0;
      wr_index <= '0;
      rx_cf_high <= 1'b0;
      rx_cf_done <= 1'b0;
      time_take <= 1'b0;
    end else begin
      rx_open <= rx_open_d;
      rx_keep <= rx_keep_d;
      rx_cls <= rx_cls_d;
      rx_ended <= rx_ended_d;
      rx_overlong <= rx_overlong_d;
      rx_count <= rx_count_d;
      rx_field <= rx_field_d;
      rx_vlan <= rx_vlan_d;
      rx_transport <= rx_transport_d;
      rx_base <= rx_base_d;
      wr_index <= wr_index_d;
      rx_cf_high <= rx_cf_high_d;
      rx_cf_done <= rx_cf_done_d;
      time_take <= word_start;
    end
  end

  // capture the header fields as they pass
  always_ff @(posedge clk) begin
    rx_error <= rx_error_d;
    rx_end_be <= rx_end_be_d;
    rx_correction <= rx_correction_d;
    if (at_header) begin
      rx_sdo <= in_data[15:12];
      rx_type <= in_data[11:8];
    end
    if (at_udp) begin
      rx_udp_room <= udp_room[15:0];
      rx_udp_short <= udp_room[16];
    end
    if (at_length) begin
      rx_length <= (message_length > 16'd127) ? 7'd127 : message_length[6:0];
      rx_domain <= ~domain_hit[0];
      rx_profile_as <= domain_hit[0] ? cfg.profile_as[0] : cfg.profile_as[1];
      rx_length_pass <= length_pass;
    end
  end

  // take the ingress time one cycle after the input register, where time_now
  // matches the start word's cycle at the pins
  always_ff @(posedge clk) begin
    if (time_take) begin
      rx_time <= time_now;
    end
  end

  // staging buffer, one clock gate per word

  logic [31:0] staged [STAGE_WORDS];

  for (genvar i = 0; i < STAGE_WORDS; i++) begin : g_stage
    logic        word_clk;
    logic [31:0] word;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_now && (write_at == 6'(i))),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign staged[i] = word;
  end

  // present context, the classified frame offered to the write arbiter

  logic        p_active;
  logic        p_current;
  logic        p_ended;
  logic        p_error;
  logic        p_overlong;
  logic [3:0]  p_end_be;
  logic [5:0]  p_avail;
  logic [5:0]  p_next;
  logic [5:0]  rd_index;
  logic        p_high_ready;
  logic        p_desc_ready;
  logic [2:0]  p_desc_count;

  logic [TIME_W-1:0] p_time;
  logic        p_domain;
  logic        p_profile_as;
  transport_t  p_transport;
  logic        p_vlan;
  logic [6:0]  p_length;
  logic [63:0] p_correction;

  logic        out_valid;
  stage_word_t out_word;

  // decide what happens to the present frame in this cycle
  logic p_finish;
  logic pending_cut;
  logic pending_live;
  logic cut_now;
  logic conflict_now;
  logic push_now;
  logic drop_now;
  logic switch_now;
  logic p_follow;
  assign p_finish = out_valid & out_word.last & stage_take;
  assign pending_cut = pending & word_start & rx_open & ~rx_ended;
  assign pending_live = pending & ~pending_cut;
  assign cut_now = word_start & p_active & p_current & ~p_ended;
  assign conflict_now = write_now & p_active & (~p_current | word_start) & ~cut_now
                      & (p_next != p_avail) & (write_at == rd_index);
  assign push_now = pending_live & word_start & p_active & ~p_finish;
  assign drop_now = cut_now | conflict_now | push_now;

  // keep stage_take out of the switch, which enables most of the present context
  assign switch_now = (cls_now | pending_live) & (~p_active | conflict_now | (pending_live & word_start));
  assign p_follow = switch_now | (p_active & p_current & ~word_start);

  // take a waiting frame from the registers when the next frame starts in this cycle
  logic        source_held;
  logic [5:0]  source_count;
  logic        source_ended;
  logic        source_overlong;
  logic        source_error;
  logic [3:0]  source_end_be;
  logic        source_cf_high;
  logic        source_cf_done;
  logic [63:0] source_correction;
  assign source_held = switch_now & word_start;
  assign source_count = source_held ? rx_count : rx_count_d;
  assign source_ended = source_held ? rx_ended : rx_ended_d;
  assign source_overlong = source_held ? rx_overlong : rx_overlong_d;
  assign source_error = source_held ? rx_error : rx_error_d;
  assign source_end_be = source_held ? rx_end_be : rx_end_be_d;
  assign source_cf_high = source_held ? rx_cf_high : rx_cf_high_d;
  assign source_cf_done = source_held ? rx_cf_done : rx_cf_done_d;
  assign source_correction = source_held ? rx_correction : rx_correction_d;

  // A waiting frame that fills the buffer has its first word under the start word that moves it
  // up. It is dropped in that cycle and cancelled as the tap's youngest, since no check after
  // the switch can see a write that is already past its read index.
  logic head_lost;
  assign head_lost = source_held & write_now & (write_at == rx_base);

  // Offer each descriptor word as soon as it is known: the first two at
  // classification, the third with the correctionField's high half and the
  // last once the field is complete. Descriptor words go ahead of frame words,
  // so that the last one reaches the SRAM ports two cycles after the field.
  logic desc_now;
  logic high_now;
  logic desc_word_ready;
  logic desc_avail;
  assign desc_now = p_desc_ready
                  | (p_current & ~word_start & (at_correction_end | (word_more & in_eop)));
  assign high_now = desc_now | p_high_ready | (p_current & ~word_start & at_correction);
  always_comb begin
    case (p_desc_count)
      3'd0:    desc_word_ready = 1'b1;
      3'd1:    desc_word_ready = 1'b1;
      3'd2:    desc_word_ready = high_now;
      3'd3:    desc_word_ready = desc_now;
      default: desc_word_ready = 1'b0;
    endcase
  end
  assign desc_avail = p_active & desc_word_ready;

  // offer frame words in order, the end word only after the whole descriptor,
  // and hold word 36 until the frame's length is known
  logic frame_is_last;
  logic frame_hold;
  logic frame_avail;
  assign frame_is_last = p_ended & ((p_next + 6'd1) == p_avail);
  assign frame_hold = (p_next == LAST_INDEX) & ~p_ended;
  assign frame_avail = p_active & (p_next != p_avail) & ~frame_hold
                     & (~frame_is_last | (p_desc_count == 3'd4));

  logic load_open;
  logic load_desc;
  logic load_frame;
  assign load_open = (~out_valid | stage_take) & ~drop_now;
  assign load_desc = load_open & desc_avail;
  assign load_frame = load_open & ~desc_avail & frame_avail;

  // build the descriptor words
  descriptor_t desc;
  logic [31:0] desc_word;
  always_comb begin
    desc.ingress_time = p_time;
    desc.ingress_port = PORT_ID;
    desc.domain = p_domain;
    desc.profile_as = p_profile_as;
    desc.transport = p_transport;
    desc.vlan = p_vlan;
    desc.message_length = p_length;
    desc.correction = (p_current & ~p_desc_ready & ~word_start) ? rx_correction_d : p_correction;
    case (p_desc_count[1:0])
      2'd0:    desc_word = desc[127:96];
      2'd1:    desc_word = desc[95:64];
      2'd2:    desc_word = desc[63:32];
      default: desc_word = desc[31:0];
    endcase
  end

  // read the staging buffer as an AND-OR selection, defined for every index
  logic [31:0] staged_word;
  always_comb begin
    staged_word = '0;
    for (int i = 0; i < STAGE_WORDS; i++) begin
      staged_word = staged_word | (staged[i] & {32{rd_index == 6'(i)}});
    end
  end

  // select the next word to offer
  stage_word_t next_word;
  always_comb begin
    if (desc_avail) begin
      next_word.offset = OFFSET_W'(p_desc_count[1:0]);
      next_word.data = desc_word;
      next_word.last = 1'b0;
      next_word.error = 1'b0;
      next_word.overlong = 1'b0;
      next_word.be = 4'b1111;
    end else begin
      next_word.offset = p_next + OFFSET_W'(DESC_WORDS);
      next_word.data = staged_word;
      next_word.last = frame_is_last;
      next_word.error = frame_is_last & (p_error | p_overlong);
      next_word.overlong = frame_is_last & p_overlong;
      next_word.be = (frame_is_last & ~p_overlong) ? p_end_be : 4'b1111;
    end
  end

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      pending <= 1'b0;
      p_active <= 1'b0;
      p_current <= 1'b0;
      p_ended <= 1'b0;
      p_overlong <= 1'b0;
      p_avail <= '0;
      p_next <= '0;
      rd_index <= '0;
      p_high_ready <= 1'b0;
      p_desc_ready <= 1'b0;
      p_desc_count <= '0;
      out_valid <= 1'b0;
      cls_valid <= 1'b0;
      cls_domain <= 1'b0;
      frame_drop <= 1'b0;
      frame_cancel <= 1'b0;
      frame_dropped <= 1'b0;
      frame_overlong <= 1'b0;
    end else begin
      // let a classified frame wait while the present frame drains
      pending <= (cls_now | pending_live) & ~switch_now;

      // switch to the classified frame, or give up the present one
      if (switch_now) begin
        p_active <= ~head_lost;
      end else if (drop_now || p_finish) begin
        p_active <= 1'b0;
      end
      if (switch_now) begin
        p_current <= ~word_start;
      end else if (word_start) begin
        p_current <= 1'b0;
      end

      // follow the frame while it is still arriving
      if (p_follow) begin
        p_avail <= source_count;
        p_ended <= source_ended;
        p_overlong <= source_overlong;
      end

      // step through frame words and descriptor words
      if (switch_now) begin
        p_next <= '0;
        rd_index <= rx_base;
        p_desc_count <= '0;
      end else begin
        if (load_frame) begin
          p_next <= p_next + 6'd1;
          rd_index <= next_index(rd_index);
        end
        if (load_desc) begin
          p_desc_count <= p_desc_count + 3'd1;
        end
      end
      if (switch_now) begin
        p_high_ready <= source_cf_high | source_cf_done | source_ended;
        p_desc_ready <= source_cf_done | source_ended;
      end else if (p_active) begin
        if (high_now) begin
          p_high_ready <= 1'b1;
        end
        if (desc_now) begin
          p_desc_ready <= 1'b1;
        end
      end

      // hold the offered word until the arbiter takes it
      if (drop_now) begin
        out_valid <= 1'b0;
      end else if (load_desc || load_frame) begin
        out_valid <= 1'b1;
      end else if (stage_take) begin
        out_valid <= 1'b0;
      end

      // Announce every frame at its flags word, also one that waits behind the
      // present frame, so that the arbiter sees frames in classification order.
      // A waiting frame that is abandoned is cancelled as the tap's youngest.
      cls_valid <= cls_now;
      if (cls_now) begin
        cls_domain <= rx_domain;
      end
      frame_drop <= drop_now;
      frame_cancel <= pending_cut | head_lost;
      frame_dropped <= conflict_now | push_now | head_lost;
      frame_overlong <= overlong_now & rx_cls;
    end
  end

  // keep the present frame's data and descriptor fields
  always_ff @(posedge clk) begin
    if (p_follow) begin
      p_error <= source_error;
      p_end_be <= source_end_be;
    end
    if (switch_now) begin
      p_time <= rx_time;
      p_domain <= rx_domain;
      p_profile_as <= rx_profile_as;
      p_transport <= rx_transport;
      p_vlan <= rx_vlan;
      p_length <= rx_length;
    end
    if (switch_now || (p_follow && !p_desc_ready)) begin
      p_correction <= source_correction;
    end
    if (load_desc || load_frame) begin
      out_word <= next_word;
    end
  end

  assign stage_valid = out_valid;
  assign stage_word = out_word;

endmodule
