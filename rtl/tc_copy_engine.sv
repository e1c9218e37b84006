// Copy engine
module tc_copy_engine
  import tc_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int READ_DEPTH = 10
) (
  input  logic                     clk,
  input  logic                     rst_int_n,
  input  logic                     scan_en,
  // domain numbers and masks belong to the taps
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TIME_W-1:0]        time_now,

  // scheduler
  input  logic                     grant_valid,
  input  logic [PORT_W-1:0]        grant_port,
  input  logic [SLOT_W-1:0]        grant_slot,
  output logic                     grant_ready,
  input  logic                     abort_valid,
  input  logic [PORT_W-1:0]        abort_port,
  output logic                     done_valid,
  output logic [PORT_W-1:0]        done_port,
  output logic [SLOT_W-1:0]        done_slot,

  // read crossbar
  output logic                     rd_valid,
  output logic [PORT_W-1:0]        rd_port,
  output logic [SLOT_W-1:0]        rd_slot,
  output logic [OFFSET_W-1:0]      rd_word,
  input  logic                     rd_data_valid,
  input  logic [31:0]              rd_data,
  output logic [PORT_W-1:0]        status_port,
  output logic [SLOT_W-1:0]        status_slot,
  input  slot_status_t             status,

  // write bus and the slot each SRAM port writes in this cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  write_bus_t               write_bus,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PORTS-1:0]         write_fire,
  input  logic [PORTS-1:0][SLOT_W-1:0] write_slot,

  // transmit crossbar
  output logic                     tx_valid,
  output logic                     tx_abort,
  output logic [PORT_W-1:0]        tx_port,
  output logic [31:0]              tx_data,
  output logic                     tx_sop,
  output logic                     tx_eop,
  output logic [3:0]               tx_be,
  input  logic [PORTS-1:0][2:0]    tx_fill,
  input  logic [PORTS-1:0]         tx_start
);

  // words a transmit port holds; the first corrected word depends on this bound
  localparam logic [2:0] TX_ROOM = 3'd4;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  // rewrite positions before the descriptor is in; no word index reaches it or the two after it
  localparam logic [5:0] NO_WORD = 6'd40;
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  // a frame holds at least 16 words, so no word below this one carries FCS bytes
  localparam logic [5:0] FIRST_FCS = 6'd14;
  // words held before a copy read from the SRAM starts ahead of its end word: the status shows a
  // descriptor write as a pause, and up to two such pauses may still be on their way
  localparam logic [3:0] READ_LEAD = 4'd3;
  // words left to send when a second copy is taken, enough to read its first words in time
  localparam logic [5:0] NEXT_ROOM = 6'd12;

  // rewrite positions of a copy
  typedef struct packed {
    logic [5:0]          cf_word;
    logic                ipv4;
    logic [5:0]          udp_word;
    logic                ipv6;
    logic [5:0]          trailer_word;
    logic [1:0]          trailer_lane;
  } layout_t;

  // one copy, as granted, observed and prepared
  typedef struct packed {
    logic                valid;
    logic [PORT_W-1:0]   port;
    logic [SLOT_W-1:0]   slot;
    logic                aborted;
    logic [5:0]          avail;
    logic                end_have;
    logic [5:0]          last;
    logic [3:0]          end_be;
    logic                error;
    logic                overlong;
    logic                desc_have;
    logic [1:0]          cf_have;
    logic                follow;
    logic                params_due;
    logic                params_have;
    logic [TIME_W-1:0]   offset;
    logic [RATIO_W-1:0]  ratio;
    logic [63:0]         cf_in;
    layout_t             layout;
  } copy_t;

  // Add in ones' complement with the carry folded back in. A prefix tree forms the carries, and
  // the carry out enters every position at once instead of rippling through a second add.
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] g;
    logic [15:0] p;
    logic [15:0] group_g;
    logic [15:0] group_p;
    logic [15:0] carry;
    g = a & b;
    p = a ^ b;
    group_g = g;
    group_p = p;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int bit_index = 15; bit_index >= span; bit_index--) begin
        group_g[bit_index] = group_g[bit_index] | (group_p[bit_index] & group_g[bit_index - span]);
        group_p[bit_index] = group_p[bit_index] & group_p[bit_index - span];
      end
    end
    carry[0] = group_g[15];
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      carry[bit_index] = group_g[bit_index - 1] | (group_p[bit_index - 1] & group_g[15]);
    end
    return p ^ carry;
  endfunction

  // Sum the four 16-bit words of a field in ones' complement. Two carry-save levels whose carry
  // out of bit 15 wraps into bit 0 leave two rows, so only one carry-propagate add remains.
  function automatic logic [15:0] field_sum(input logic [63:0] value);
    logic [15:0] sum_one;
    logic [15:0] carry_one;
    logic [15:0] sum_two;
    logic [15:0] carry_two;
    logic [15:0] majority;
    sum_one = value[63:48] ^ value[47:32] ^ value[31:16];
    majority = (value[63:48] & value[47:32]) | (value[63:48] & value[31:16]) | (value[47:32] & value[31:16]);
    carry_one = {majority[14:0], majority[15]};
    sum_two = sum_one ^ carry_one ^ value[15:0];
    majority = (sum_one & carry_one) | (sum_one & value[15:0]) | (carry_one & value[15:0]);
    carry_two = {majority[14:0], majority[15]};
    return ones_add(sum_two, carry_two);
  endfunction

  // reflected CRC-32, one byte, least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = {1'b0, next[31:1]} ^ ((next[0] ^ data[bit_index]) ? CRC_POLY : 32'd0);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    return crc_byte(crc_byte(crc_byte(crc_byte(crc, data[31:24]), data[23:16]), data[15:8]), data[7:0]);
  endfunction

  // three rows to a carry row and a sum row, modulo 2^96
  function automatic logic [191:0] compress(input logic [95:0] a, input logic [95:0] b, input logic [95:0] c);
    logic [94:0] carry;
    carry = (a[94:0] & b[94:0]) | (a[94:0] & c[94:0]) | (b[94:0] & c[94:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // take in what the slot status shows for a copy, and the terms taken from its descriptor
  function automatic copy_t observe(input copy_t copy, input logic [5:0] written, input logic ended,
                                    input logic error, input logic overlong, input logic [3:0] end_be,
                                    input logic desc_valid, input logic cf_valid, input logic [TIME_W-1:0] offset,
                                    input logic [RATIO_W-1:0] ratio, input logic [63:0] cf_in,
                                    input layout_t layout);
    copy_t next;
    next = copy;
    next.avail = written;
    if (ended && !copy.end_have) begin
      next.end_have = 1'b1;
      next.last = written - 6'd1;
      next.end_be = overlong ? 4'b1111 : end_be;
      next.error = error | overlong;
      next.overlong = overlong;
    end
    if (desc_valid && !copy.desc_have) begin
      next.desc_have = 1'b1;
      next.params_due = 1'b1;
      next.offset = offset;
      next.ratio = ratio;
      next.layout = layout;
    end
    if (cf_valid && copy.cf_have != 2'b11) begin
      next.cf_have = 2'b11;
      next.cf_in = cf_in;
    end
    return next;
  endfunction

  // take the received correctionField of a copy from the write bus, half by half
  function automatic copy_t snoop_field(input copy_t copy, input logic hit, input logic [OFFSET_W-1:0] offset,
                                        input logic [31:0] data);
    copy_t next;
    next = copy;
    if (hit && offset == OFFSET_W'(2)) begin
      next.cf_in[63:32] = data;
      next.cf_have[1] = 1'b1;
    end
    if (hit && offset == OFFSET_W'(3)) begin
      next.cf_in[31:0] = data;
      next.cf_have[0] = 1'b1;
    end
    return next;
  endfunction

  // take the end of a frame from the bus word that ends it
  function automatic copy_t snoop_end(input copy_t copy, input logic [5:0] word, input logic error,
                                      input logic overlong, input logic [3:0] end_be);
    copy_t next;
    next = copy;
    if (!copy.end_have) begin
      next.end_have = 1'b1;
      next.last = word;
      next.end_be = overlong ? 4'b1111 : end_be;
      next.error = error | overlong;
      next.overlong = overlong;
    end
    return next;
  endfunction

  // frame bytes of a word with the UDP checksum, correctionField and IPv6 trailer rewritten
  function automatic logic [31:0] edit_word(input logic [31:0] word, input logic [5:0] index, input layout_t copy,
                                            input logic [63:0] cf, input logic [15:0] trailer_out);
    logic [3:0][7:0] lane;
    lane = word;
    if (copy.ipv4 && index == copy.udp_word) begin
      lane[3] = 8'd0;
      lane[2] = 8'd0;
    end
    if (index == copy.cf_word) begin
      lane[1] = cf[63:56];
      lane[0] = cf[55:48];
    end
    if (index == copy.cf_word + 6'd1) begin
      lane = cf[47:16];
    end
    if (index == copy.cf_word + 6'd2) begin
      lane[3] = cf[15:8];
      lane[2] = cf[7:0];
    end
    if (copy.ipv6 && index == copy.trailer_word) begin
      case (copy.trailer_lane)
        2'd0: {lane[3], lane[2]} = trailer_out;
        2'd1: {lane[2], lane[1]} = trailer_out;
        2'd2: {lane[1], lane[0]} = trailer_out;
        default: lane[0] = trailer_out[15:8];
      endcase
    end
    if (copy.ipv6 && copy.trailer_lane == 2'd3 && index == copy.trailer_word + 6'd1) begin
      lane[3] = trailer_out[7:0];
    end
    return lane;
  endfunction

  logic              gclk;
  logic              busy;
  logic              head_bus_hit;
  logic              next_bus_hit;
  logic              ahead_data;
  logic              next_entering;
  logic [31:0]       enter_word;
  logic [5:0]        enter_index;
  logic              enter_first;
  logic              enter_second;
  logic [15:0]       trailer_in;
  logic [15:0]       trailer_sum;

  copy_t             head;
  copy_t             next;
  copy_t             head_d;
  copy_t             next_d;

  logic [5:0]        index;
  logic              frozen;
  logic [5:0]        read_index;
  logic              read_next;
  logic [3:0]        held;
  logic [6:0]        skip;
  logic [6:0]        skip_next;
  logic [3:0]        fifo_count;
  logic [31:0]       fifo [READ_DEPTH];

  logic [PORT_W+SLOT_W:0] select;
  logic [PORT_W+SLOT_W:0] select_q;
  logic [31:0]       origin_ingress;
  logic [31:0]       origin_link;
  logic              push_prev;
  logic              token_prev;
  logic [PORT_W-1:0] push_prev_port;

  logic [TIME_W-1:0] residence;
  logic [95:0]       product_sum;
  logic [95:0]       product_carry;
  logic [63:0]       cf_held;
  logic [15:0]       cf_in_sum;
  logic [15:0]       cf_out_sum;
  logic [15:0]       trailer_key;
  logic [15:0]       trailer_ahead;
  logic [7:0]        trailer_high;
  logic [31:0]       crc;
  logic [31:8]       fcs_held;

  // status of the copy that the selection points at
  logic              status_on_next;
  logic              status_ok;
  logic              status_take;

  always_comb begin
    status_on_next = head.end_have & head.desc_have & (&head.cf_have) & next.valid;
    status_port = status_on_next ? next.port : head.port;
    status_slot = status_on_next ? next.slot : head.slot;
    select = {status_on_next | head.valid, status_port, status_slot};
    status_ok = select[PORT_W+SLOT_W] & (select == select_q);
    status_take = status_ok & ~(status_on_next ? next.desc_have : head.desc_have) & status.desc_valid;
  end

  // the read crossbar registers the status once, so a new selection shows a cycle later
  always_ff @(posedge gclk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      select_q <= '0;
    end else begin
      select_q <= select;
    end
  end

  // Take the ingress and link delays with the egress delay and the ratio, so that one
  // configuration frame counts for a copy whole or not at all.
  logic [31:0] status_ingress;
  logic [31:0] status_link;

  always_comb begin
    status_ingress = '0;
    status_link = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (status.desc.ingress_port == PORT_W'(port)) begin
        status_ingress = cfg.ingress_delay[port];
        status_link = cfg.link_delay[port];
      end
    end
    if (!status.desc.profile_as) begin
      status_link = '0;
    end
  end

  always_ff @(posedge gclk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      origin_ingress <= '0;
      origin_link <= '0;
    end else if (status_take) begin
      origin_ingress <= status_ingress;
      origin_link <= status_link;
    end
  end

  // Descriptor terms for the copy under the status selection, and the second step for the copy
  // that has them. One of each serves both copies.
  logic [TIME_W-1:0]  taken_offset;
  logic [RATIO_W-1:0] taken_ratio;
  layout_t            taken_layout;
  logic [TIME_W-1:0]  prepared_offset;

  always_comb begin
    logic [31:0] egress;
    logic [7:0]  trailer;
    logic [5:0]  tag;
    egress = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (status_port == PORT_W'(port)) begin
        egress = cfg.egress_delay[port];
      end
    end
    tag = {5'd0, status.desc.vlan};
    trailer = 8'd62 + {5'd0, status.desc.vlan, 2'd0} + {1'b0, status.desc.message_length};
    taken_offset = {16'd0, egress} - status.desc.ingress_time;
    taken_ratio = cfg.rate_ratio[status.desc.domain];
    taken_layout.ipv4 = status.desc.transport == TRANSPORT_IPV4;
    taken_layout.ipv6 = status.desc.transport == TRANSPORT_IPV6;
    taken_layout.udp_word = 6'd10 + tag;
    case (status.desc.transport)
      TRANSPORT_IPV4: taken_layout.cf_word = 6'd12 + tag;
      TRANSPORT_IPV6: taken_layout.cf_word = 6'd17 + tag;
      default: taken_layout.cf_word = 6'd5 + tag;
    endcase
    taken_layout.trailer_word = trailer[7:2];
    taken_layout.trailer_lane = trailer[1:0];
  end

  assign prepared_offset = (head.params_due ? head.offset : next.offset) + {16'd0, origin_ingress}
                         + {16'd0, origin_link};

  // residence and scaled residence, multiplied in every cycle until the start word is accepted
  logic [TIME_W-1:0] residence_now;
  logic [12:0][95:0] rows;
  logic [95:0]       tree_sum;
  logic [95:0]       tree_carry;

  always_comb begin
    residence_now = time_now + head.offset;
    for (int digit = 0; digit < 12; digit++) begin
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic        negative;
      logic [48:0] magnitude;
      logic [49:0] partial;
      bits = {head.ratio[2*digit+1], head.ratio[2*digit], (digit == 0) ? 1'b0 : head.ratio[2*digit-1]};
      one = bits[1] ^ bits[0];
      two = (bits == 3'b100) | (bits == 3'b011);
      negative = bits[2] & ~(bits[1] & bits[0]);
      magnitude = one ? {1'b0, residence_now} : (two ? {residence_now, 1'b0} : 49'd0);
      partial = {1'b0, magnitude} ^ {50{negative}};
      rows[digit] = {46'd0, ~partial[49], partial[48:0]} << (2 * digit);
    end
    // sign extension of every row and the +1 of every negative digit, in one constant row
    rows[12] = 96'd0 - ({72'd0, 24'h555555} << 49);
    for (int digit = 0; digit < 12; digit++) begin
      rows[12][2*digit] = head.ratio[2*digit+1] & ~(head.ratio[2*digit] & ((digit == 0) ? 1'b0 : head.ratio[2*digit-1]));
    end
  end

  // reduce thirteen rows to two with carry-save adders, five levels
  always_comb begin
    logic [8:0][95:0] level_one;
    logic [5:0][95:0] level_two;
    logic [3:0][95:0] level_three;
    logic [2:0][95:0] level_four;
    for (int group = 0; group < 4; group++) begin
      {level_one[2*group+1], level_one[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_one[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      {level_two[2*group+1], level_two[2*group]} = compress(level_one[3*group], level_one[3*group+1],
                                                            level_one[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_three[2*group+1], level_three[2*group]} = compress(level_two[3*group], level_two[3*group+1],
                                                                level_two[3*group+2]);
    end
    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    {tree_carry, tree_sum} = compress(level_four[0], level_four[1], level_four[2]);
  end

  always_ff @(posedge gclk) begin
    if (head.params_have && !frozen) begin
      residence <= residence_now;
      product_sum <= tree_sum;
      product_carry <= tree_carry;
    end
  end

  // corrected field: cf_in + R + floor(R * ratio / 2^32)
  logic [63:0] cf_out;
  logic        low_carry;
  logic [63:0] add_sum;
  logic [63:0] add_carry;

  always_comb begin
    logic [63:0] first_sum;
    logic [63:0] first_carry;
    low_carry = product_sum[31:0] > ~product_carry[31:0];
    first_sum = head.cf_in ^ {16'd0, residence} ^ product_sum[95:32];
    first_carry = ((head.cf_in & {16'd0, residence}) | (head.cf_in & product_sum[95:32])
                   | ({16'd0, residence} & product_sum[95:32])) << 1;
    add_sum = first_sum ^ first_carry ^ product_carry[95:32];
    add_carry = ((first_sum & first_carry) | (first_sum & product_carry[95:32])
                 | (first_carry & product_carry[95:32])) << 1;
    cf_out = add_sum + add_carry + {63'd0, low_carry};
  end

  // trailer key add(S(cf_in), 0xFFFF - S(cf_out)), settled a few cycles after the freeze
  always_ff @(posedge gclk) begin
    if (head.params_have) begin
      cf_held <= cf_out;
      cf_in_sum <= field_sum(head.cf_in);
      cf_out_sum <= field_sum(cf_held);
      trailer_key <= ones_add(cf_in_sum, ~cf_out_sum);
    end
  end

  // rewrite stage
  logic        is_last;
  logic        next_on_bus;
  logic        end_on_bus;
  logic [3:0]  end_be;
  logic        end_error;
  logic [1:0]  fcs_lanes;
  logic [5:0]  fcs_word;
  logic        fcs_here;
  logic [31:0] word;
  logic [31:0] crc_base;
  logic [31:0] crc_partial;
  logic [31:0] fcs;
  // the FCS starts in lane 1, 2 or 3 at the latest, so the last lane never enters it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word_edit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] word_out;
  logic [3:0]  be_out;

  always_comb begin
    logic [3:0][7:0] lane;
    logic [31:0]     crc_one;
    logic [31:0]     crc_two;
    logic [31:0]     crc_three;
    word = fifo[0];
    is_last = head.end_have & (index == head.last);

    // The end word may be on the bus while the word before it is here. Its byte enables then
    // place the FCS at once, so a copy that follows its frame loses no cycle at the end.
    next_on_bus = head_bus_hit & (write_bus.offset == index + OFFSET_W'(DESC_WORDS + 1));
    end_on_bus = next_on_bus & write_bus.last & ~head.end_have;
    end_be = end_on_bus ? (write_bus.overlong ? 4'b1111 : write_bus.be) : head.end_be;
    end_error = end_on_bus ? (write_bus.error | write_bus.overlong) : head.error;
    fcs_lanes = end_be[0] ? 2'd0 : (end_be[1] ? 2'd3 : (end_be[2] ? 2'd2 : 2'd1));
    fcs_word = (fcs_lanes == 2'd0) ? head.last : head.last - 6'd1;
    fcs_here = (head.end_have & (index == fcs_word)) | (end_on_bus & (fcs_lanes != 2'd0));

    // CRC up to this word's first FCS byte; the word in the output register is not yet in crc
    crc_base = (tx_valid & ~tx_abort) ? crc_word(tx_sop ? CRC_INIT : crc, tx_data) : crc;
    // a trailer that runs into the next word takes its sum straight from that word as it enters
    word_edit = edit_word(word, index, head.layout, cf_held,
                          (ahead_data & (fifo_count < 4'd2)) ? trailer_sum : trailer_ahead);
    crc_one = crc_byte(crc_base, word_edit[31:24]);
    crc_two = crc_byte(crc_one, word_edit[23:16]);
    crc_three = crc_byte(crc_two, word_edit[15:8]);
    case (fcs_lanes)
      2'd1: crc_partial = crc_one;
      2'd2: crc_partial = crc_two;
      2'd3: crc_partial = crc_three;
      default: crc_partial = crc_base;
    endcase
    fcs = end_error ? crc_partial : ~crc_partial;

    // The first corrected word may leave in the cycle after the acceptance is known, so it takes
    // the sum straight from the adder. Every later one takes the held sum.
    lane = word_edit;
    if (index == head.layout.cf_word && !fcs_here) begin
      {lane[1], lane[0]} = cf_out[63:48];
    end

    // FCS bytes go least significant first
    if (fcs_here) begin
      case (fcs_lanes)
        2'd0: lane = {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
        2'd1: {lane[2], lane[1], lane[0]} = {fcs[7:0], fcs[15:8], fcs[23:16]};
        2'd2: {lane[1], lane[0]} = {fcs[7:0], fcs[15:8]};
        default: lane[0] = fcs[7:0];
      endcase
    end
    if (is_last) begin
      case (fcs_lanes)
        2'd1: lane = {fcs_held[31:24], 24'd0};
        2'd2: lane = {fcs_held[23:16], fcs_held[31:24], 16'd0};
        2'd3: lane = {fcs_held[15:8], fcs_held[23:16], fcs_held[31:24], 8'd0};
        default: ;
      endcase
    end
    word_out = lane;
    be_out = is_last ? head.end_be : 4'b1111;
  end

  // cancels, one per cycle and never beside a finish, so that done stays one pulse: an abort,
  // or an over-long frame whose copy has not started
  logic cancel_head;
  logic cancel_next;
  logic room;
  logic token;
  logic desc_ready;
  logic ahead;
  logic go;
  logic skip_pop;
  logic pop;
  logic finish;
  logic drop_head;

  logic [2:0] port_fill;
  logic       port_start;

  always_comb begin
    port_fill = '0;
    port_start = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (head.port == PORT_W'(port)) begin
        port_fill = tx_fill[port];
        port_start = tx_start[port];
      end
    end
  end

  always_comb begin
    logic [3:0] queued;
    cancel_head = head.valid & (head.aborted | (head.overlong & (index == 6'd0)));

    // words ahead of this one in the port, counting the last two pushes the fill does not show yet
    queued = {1'b0, port_fill}
           + {3'd0, tx_valid & ~tx_abort & (tx_port == head.port)}
           + {3'd0, push_prev & (push_prev_port == head.port)};
    // A token sent to the port stands for a full port until the port's fill shows its owed abort word
    token = (tx_valid & tx_abort & (tx_port == head.port))
          | (token_prev & (push_prev_port == head.port));
    room = (queued < {1'b0, TX_ROOM}) & ~token;

    // The start word waits for the whole descriptor. A copy that took its first word from the bus
    // then follows an admitted frame, which has written every descriptor word and keeps the bus at
    // one word per cycle until it catches up with its receive stream. A copy read from the SRAM
    // holds a few words first, since descriptor writes still show up as pauses in its reads.
    desc_ready = (index != 6'd0)
               | (head.desc_have & (&head.cf_have) & (head.follow | head.end_have | (fifo_count >= READ_LEAD)));

    // A word waits until the next one is known not to end the frame, since the FCS may start in
    // it. The status, or the next word on the bus, tells that before the next word's data is here.
    // A trailer that runs into the next word waits until that word enters the buffer.
    ahead_data = head.layout.ipv6 & (index == head.layout.trailer_word) & (head.layout.trailer_lane == 2'd3);
    ahead = (fifo_count >= 4'd2) | is_last
          | (~ahead_data & ((index < FIRST_FCS) | (head.avail > index + 6'd1) | next_on_bus))
          | (ahead_data & next_entering);
    go = head.valid & ~cancel_head & (skip == 7'd0) & (fifo_count != 4'd0) & ahead & desc_ready & room;
    finish = go & is_last;
    cancel_next = ~cancel_head & ~finish & next.valid & (next.aborted | next.overlong);
    skip_pop = (skip != 7'd0) & (fifo_count != 4'd0) & ~cancel_head & ~cancel_next;
    pop = go | skip_pop;
    drop_head = finish | cancel_head;
  end

  // reads: frame words as the status shows them written, up to the read-ahead depth
  logic        reader_valid;
  logic [PORT_W-1:0] reader_port;
  logic [SLOT_W-1:0] reader_slot;
  logic [5:0]  written;
  logic        reader_live;
  logic        read_go;
  logic        capture;
  logic        advance;
  logic        read_done;
  logic [6:0]  head_reads;

  always_comb begin
    reader_valid = read_next ? next.valid & ~next.aborted : head.valid & ~head.aborted;
    reader_port = read_next ? next.port : head.port;
    reader_slot = read_next ? next.slot : head.slot;
    written = (status_ok & (status_on_next == read_next)) ? status.written : (read_next ? next.avail : head.avail);
    reader_live = reader_valid & ~(cancel_head & ~read_next) & ~(cancel_next & read_next)
                & ({28'd0, held} < READ_DEPTH);
    read_go = reader_live & (read_index < written);

    // Take the word being written into the reader's slot straight from the bus when it is the
    // next word and no read is in flight, so that a copy following its frame skips the SRAM.
    capture = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (reader_port == PORT_W'(port)) begin
        capture = write_fire[port] & (write_slot[port] == reader_slot);
      end
    end
    capture = capture & reader_live & (held == fifo_count)
            & (write_bus.offset == read_index + OFFSET_W'(DESC_WORDS));
    advance = read_go | capture;
    read_done = ~read_next & head.valid & head.end_have
              & ((advance & (read_index == head.last)) | (read_index == head.last + 6'd1));
    head_reads = read_next ? {1'b0, head.last} + 7'd1 : {1'b0, read_index};
  end

  // find the copies whose slot takes a bus word in this cycle
  always_comb begin
    head_bus_hit = 1'b0;
    next_bus_hit = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (head.port == PORT_W'(port)) begin
        head_bus_hit = head.valid & write_fire[port] & (write_slot[port] == head.slot);
      end
      if (next.port == PORT_W'(port)) begin
        next_bus_hit = next.valid & write_fire[port] & (write_slot[port] == next.slot);
      end
    end
  end

  // next state of the two copies
  always_comb begin
    copy_t granted;
    head_d = head;
    next_d = next;

    if (status_ok && status_on_next) begin
      next_d = observe(next_d, status.written, status.ended, status.error, status.overlong, status.end_be,
                       status.desc_valid, status.cf_valid, taken_offset, taken_ratio, status.desc.correction,
                       taken_layout);
    end else if (status_ok && head.valid) begin
      head_d = observe(head_d, status.written, status.ended, status.error, status.overlong, status.end_be,
                       status.desc_valid, status.cf_valid, taken_offset, taken_ratio, status.desc.correction,
                       taken_layout);
    end

    // take the correctionField, the end and the first word from the bus, ahead of the status
    head_d = snoop_field(head_d, head_bus_hit, write_bus.offset, write_bus.data);
    next_d = snoop_field(next_d, next_bus_hit, write_bus.offset, write_bus.data);
    if (end_on_bus) begin
      head_d = snoop_end(head_d, index + 6'd1, write_bus.error, write_bus.overlong, write_bus.be);
    end
    if (capture && read_index == 6'd0) begin
      if (read_next) begin
        next_d.follow = 1'b1;
      end else begin
        head_d.follow = 1'b1;
      end
    end
    if (capture && write_bus.last) begin
      if (read_next) begin
        next_d = snoop_end(next_d, read_index, write_bus.error, write_bus.overlong, write_bus.be);
      end else begin
        head_d = snoop_end(head_d, read_index, write_bus.error, write_bus.overlong, write_bus.be);
      end
    end

    if (head.params_due) begin
      head_d.offset = prepared_offset;
      head_d.params_due = 1'b0;
      head_d.params_have = 1'b1;
    end else if (next.params_due) begin
      next_d.offset = prepared_offset;
      next_d.params_due = 1'b0;
      next_d.params_have = 1'b1;
    end

    if (abort_valid && abort_port == head.port) begin
      head_d.aborted = head.valid;
    end
    if (abort_valid && abort_port == next.port) begin
      next_d.aborted = next.valid;
    end

    if (drop_head) begin
      head_d = next_d;
      next_d = '0;
    end else if (cancel_next) begin
      next_d = '0;
    end

    // Take a second copy only while the first moves and is near its end. A copy held by its
    // MAC would keep the second one from an engine that becomes idle sooner.
    grant_ready = ~next.valid
                & (~head.valid | (head.end_have & head.desc_have & room & ((head.last - index) <= NEXT_ROOM)));
    granted = '0;
    granted.valid = 1'b1;
    granted.port = grant_port;
    granted.slot = grant_slot;
    granted.aborted = abort_valid & (abort_port == grant_port);
    granted.layout.cf_word = NO_WORD;
    granted.layout.udp_word = NO_WORD;
    granted.layout.trailer_word = NO_WORD;
    if (grant_valid && grant_ready) begin
      if (head_d.valid) begin
        next_d = granted;
      end else begin
        head_d = granted;
      end
    end
  end

  assign busy = head.valid | next.valid | tx_valid | push_prev | token_prev | done_valid | (held != 4'd0);

  tc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | grant_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      head <= '0;
      next <= '0;
    end else begin
      head <= head_d;
      next <= next_d;
    end
  end

  // read side
  always_ff @(posedge gclk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      read_index <= '0;
      read_next <= 1'b0;
      held <= '0;
      skip <= '0;
      skip_next <= '0;
      rd_valid <= 1'b0;
      rd_port <= '0;
      rd_slot <= '0;
      rd_word <= '0;
    end else begin
      rd_valid <= read_go;
      if (read_go) begin
        rd_port <= reader_port;
        rd_slot <= reader_slot;
        rd_word <= read_index;
      end
      held <= held + {3'd0, advance} - {3'd0, pop};

      if (cancel_head) begin
        skip <= skip + head_reads - {1'b0, index} + skip_next;
        skip_next <= '0;
      end else if (finish) begin
        skip <= skip_next;
        skip_next <= '0;
      end else if (cancel_next) begin
        skip_next <= skip_next + (read_next ? {1'b0, read_index} : 7'd0);
      end else if (skip_pop) begin
        skip <= skip - 7'd1;
      end

      if (drop_head) begin
        read_next <= 1'b0;
        if (!read_next) begin
          read_index <= '0;
        end else begin
          read_index <= read_index + {5'd0, advance};
        end
      end else if (cancel_next && read_next) begin
        read_index <= '0;
      end else if (read_done) begin
        read_next <= 1'b1;
        read_index <= '0;
      end else begin
        read_index <= read_index + {5'd0, advance};
      end
    end
  end

  // Select the entering word by the read data valid, which is known early, and leave the late
  // capture to the enables. The two never come in one cycle.
  assign enter_word = rd_data_valid ? rd_data : write_bus.data;

  // read-ahead buffer; the rewrite stage works on its first entry
  always_ff @(posedge gclk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {3'd0, rd_data_valid | capture} - {3'd0, pop};
    end
  end

  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < READ_DEPTH; entry++) begin
      if ((rd_data_valid || capture) && 4'(entry) == fifo_count - {3'd0, pop}) begin
        fifo[entry] <= enter_word;
      end else if (pop && entry + 1 < READ_DEPTH) begin
        fifo[entry] <= fifo[(entry + 1) % READ_DEPTH];
      end
    end
  end

  // rewrite stage state and the output register
  always_ff @(posedge gclk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      index <= '0;
      frozen <= 1'b0;
      tx_valid <= 1'b0;
      tx_abort <= 1'b0;
      tx_port <= '0;
      tx_data <= '0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_be <= '0;
      push_prev <= 1'b0;
      token_prev <= 1'b0;
      push_prev_port <= '0;
      done_valid <= 1'b0;
      done_port <= '0;
      done_slot <= '0;
    end else begin
      if (drop_head) begin
        index <= '0;
        frozen <= 1'b0;
      end else begin
        if (go) begin
          index <= index + 6'd1;
        end
        // The acceptance comes back through the port and crossbar registers, two cycles late like
        // time_now, so the product loaded at this edge belongs to the acceptance cycle.
        if (head.valid && index != 6'd0 && port_start) begin
          frozen <= 1'b1;
        end
      end

      tx_valid <= go | (cancel_head & (index != 6'd0));
      tx_abort <= ~go;
      tx_port <= head.port;
      if (go) begin
        tx_data <= word_out;
        tx_sop <= index == 6'd0;
        tx_eop <= is_last;
        tx_be <= be_out;
      end
      push_prev <= tx_valid & ~tx_abort;
      token_prev <= tx_valid & tx_abort;
      push_prev_port <= tx_port;

      done_valid <= drop_head | cancel_next;
      done_port <= cancel_next ? next.port : head.port;
      done_slot <= cancel_next ? next.slot : head.slot;
    end
  end

  // CRC of the words sent and the FCS for the end word
  always_ff @(posedge gclk) begin
    if (tx_valid && !tx_abort) begin
      crc <= crc_word(tx_sop ? CRC_INIT : crc, tx_data);
    end
    if (go && fcs_here) begin
      fcs_held <= fcs[31:8];
    end
  end

  // Add the key to the received trailer as its bytes enter the read-ahead buffer, so that the
  // trailer word leaves as soon as it is there
  always_comb begin
    logic [3:0][7:0] lane;
    lane = enter_word;
    enter_index = index + {2'd0, fifo_count};

    // A word enters behind the only one held when the bus writes it or its read returns. The
    // bus word cannot be missed then, since no read can be in flight before it.
    next_entering = (fifo_count == 4'd1) & (next_on_bus | (rd_data_valid & (skip == 7'd0)));

    enter_first = (rd_data_valid | capture) & (skip == 7'd0) & head.layout.ipv6
                & (enter_index == head.layout.trailer_word);
    enter_second = (rd_data_valid | capture) & (skip == 7'd0) & head.layout.ipv6
                 & (head.layout.trailer_lane == 2'd3) & (enter_index == head.layout.trailer_word + 6'd1);
    case (head.layout.trailer_lane)
      2'd0: trailer_in = {lane[3], lane[2]};
      2'd1: trailer_in = {lane[2], lane[1]};
      2'd2: trailer_in = {lane[1], lane[0]};
      default: trailer_in = {trailer_high, lane[3]};
    endcase
    trailer_sum = ones_add(trailer_in, trailer_key);
  end

  always_ff @(posedge gclk) begin
    if ((enter_first && head.layout.trailer_lane != 2'd3) || enter_second) begin
      trailer_ahead <= trailer_sum;
    end
    if (enter_first) begin
      trailer_high <= enter_word[7:0];
    end
  end

endmodule
