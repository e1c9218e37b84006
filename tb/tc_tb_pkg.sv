// Kutchel-TC testbench package
package tc_tb_pkg;

  localparam int PORTS = 10;
  localparam int FIRST_UPLINK = 8;
  localparam int MAX_SHOWN_OF_KIND = 10;

  // a cut-through word is offered at most this many cycles after it was received
  localparam int GAP_SLACK = 16;

  typedef logic [31:0] word_q_t[$];

  // receive frame of a case, with the copies expected of it
  class tc_frame;
    int          case_index;
    int          id;
    int          port;
    longint      start;
    logic [31:0] data[$];
    int          gap[$];
    longint      at[$];
    logic [3:0]  end_be;
    bit          err;
    bit          no_end;

    bit          has_exp;
    logic [9:0]  must;
    logic [9:0]  may;
    logic [9:0]  dmask;
    int          dcount;
    longint      offered_at[PORTS];
    int          order;
    longint      due;
    int          words;
    logic [3:0]  exp_be;
    int          cf_off;
    int          trl_off;
    bit          inv;
    logic [47:0] tin;
    logic [31:0] image[$];
    logic [47:0] delay_a[PORTS];
    logic [47:0] delay_b[PORTS];
    logic [23:0] ratio_a[PORTS];
    logic [23:0] ratio_b[PORTS];

    logic [9:0]  sent;
    logic [9:0]  cut;

    function new();
      case_index = 0;
      id = 0;
      port = -1;
      start = 0;
      end_be = 4'hF;
      err = 1'b0;
      no_end = 1'b0;
      has_exp = 1'b0;
      must = '0;
      may = '0;
      dmask = '0;
      dcount = 0;
      foreach (offered_at[q])
        offered_at[q] = -1;
      order = 0;
      due = 0;
      words = 0;
      exp_be = 4'hF;
      cf_off = 0;
      trl_off = 0;
      inv = 1'b0;
      tin = '0;
      foreach (delay_a[q]) begin
        delay_a[q] = '0;
        delay_b[q] = '0;
        ratio_a[q] = '0;
        ratio_b[q] = '0;
      end
      sent = '0;
      cut = '0;
    endfunction
  endclass

  // a copy as the transmit MAC model saw it
  class tc_copy;
    int          port;
    logic [31:0] data[$];
    longint      accepted[$];
    logic [3:0]  end_be;
    longint      offered;
    bit          cut;
    bit          cut_by_reset;
    longint      gap_cycle[$];
    int          gap_word[$];
    bit          checked;

    function new();
      port = 0;
      end_be = 4'h0;
      offered = 0;
      cut = 1'b0;
      cut_by_reset = 1'b0;
      checked = 1'b0;
    endfunction
  endclass

  typedef struct {
    longint      cycle;
    logic [31:0] data;
    logic        sop;
    logic        eop;
    logic        err;
    logic [3:0]  be;
  } rx_word_t;

  typedef struct {
    longint      from;
    logic [31:0] pattern;
    int          length;
  } ready_t;

  typedef struct {
    longint      from;
    logic [9:0]  mask;
  } port_state_t;

  typedef struct {
    longint      from;
    int          length;
  } reset_t;

  typedef struct {
    int          port;
    longint      from;
    longint      to;
  } cut_t;

  typedef struct {
    longint      cycle;
    int          port;
    longint      fall;
    longint      abort;
  } cut_irq_t;

  typedef struct {
    int          index;
    string       name;
    longint      offset;
    longint      first;
    longint      last;
    logic [63:0] base;
    logic [63:0] step;
    int          engines;
    bit          quiet;
    longint      quiet_at;
  } case_t;

  typedef struct {
    longint      cycle;
    logic        value;
    bit          quiet;
  } irq_t;

  typedef struct {
    int          case_index;
    longint      from;
    longint      to;
    logic        value;
  } irq_span_t;

  // clock and cycle, owned by the top and the scoreboard
  real         period_ns;
  longint      now;
  bit          checking;

  // A port's schedules. Verilator loses queue method calls on an array element chosen by
  // a variable index, so every per-port queue lives in an object reached through a handle.
  class tc_port;
    rx_word_t    words[$];
    ready_t      ready[$];
  endclass

  // run state, filled once from the case files
  case_t       cases[$];
  tc_frame     frames[longint];
  tc_port      port_plan[PORTS];
  port_state_t port_state_plan[$];
  reset_t      reset_plan[$];
  reset_t      test_mode_plan[$];
  reset_t      scan_en_plan[$];
  irq_t        irq_plan[$];
  irq_span_t   irq_span_plan[$];
  cut_t        cut_plan[$];
  cut_irq_t    cut_irq_due[$];
  longint      run_last;
  bit          jitter;
  string       case_folder;

  // handover from the MAC models to the scoreboard
  tc_copy      done_copies[$];
  tc_copy      open_copies[PORTS];
  bit          copy_open[PORTS];
  longint      words_moved[longint];

  // spans in which a port had a copy to send, for the workload figure
  int          span_port[$];
  longint      span_from[$];
  longint      span_to[$];

  // error accounting
  int          errors;
  int          error_kinds[string];

  function automatic void fail(string kind, string message);
    errors++;
    if (error_kinds.exists(kind))
      error_kinds[kind]++;
    else
      error_kinds[kind] = 1;
    if (error_kinds[kind] <= MAX_SHOWN_OF_KIND)
      $display("MISMATCH %s: %s", kind, message);
    else if (error_kinds[kind] == MAX_SHOWN_OF_KIND + 1)
      $display("MISMATCH %s: further mismatches of this kind are counted, not shown", kind);
  endfunction

  function automatic longint frame_key(int case_index, int id);
    return (longint'(case_index) << 32) | longint'(unsigned'(id));
  endfunction

  // Ethernet CRC-32, reflected, with its table
  logic [31:0] crc_table[256];

  function automatic void crc_init();
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c = 32'(n);
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[n] = c;
    end
  endfunction

  function automatic logic [7:0] byte_in(logic [31:0] w, int index);
    return w[31 - 8 * (index % 4) -: 8];
  endfunction

  function automatic logic [31:0] with_byte(logic [31:0] w, int index, logic [7:0] value);
    w[31 - 8 * (index % 4) -: 8] = value;
    return w;
  endfunction

  function automatic logic [31:0] crc32(word_q_t words, int count);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      c = (c >> 8) ^ crc_table[(c[7:0] ^ byte_in(words[i / 4], i))];
    return ~c;
  endfunction

  // ones'-complement arithmetic
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] s = {1'b0, a} + {1'b0, b};
    s = {1'b0, s[15:0]} + {16'd0, s[16]};
    return s[15:0];
  endfunction

  function automatic logic [15:0] ones_sum64(logic [63:0] v);
    return ones_add(ones_add(v[63:48], v[47:32]), ones_add(v[31:16], v[15:0]));
  endfunction

  // correction for a residence R and a rate ratio
  function automatic logic [63:0] correction(logic [47:0] residence, logic [23:0] ratio);
    logic signed [79:0] product;
    logic signed [79:0] scaled;
    product = $signed({32'd0, residence}) * $signed({{56{ratio[23]}}, ratio});
    scaled = product >>> 32;
    return {16'd0, residence} + scaled[63:0];
  endfunction

  function automatic logic [47:0] residence(logic [47:0] t_out, logic [47:0] t_in, logic [47:0] delay);
    return t_out - t_in + delay;
  endfunction

  function automatic int frame_bytes(int words, logic [3:0] end_be);
    int n = (words - 1) * 4;
    for (int i = 3; i >= 0; i--)
      if (end_be[i])
        n++;
    return n;
  endfunction

  // patch a copy image with a correction, as the copy must leave
  function automatic word_q_t patch(word_q_t image, int cf_off, int trl_off, bit inv, logic [3:0] end_be,
                                    logic [63:0] corr);
    logic [31:0] out[$];
    logic [63:0] cf_in;
    logic [63:0] cf_out;
    logic [31:0] fcs;
    int          length;

    out = image;
    length = frame_bytes(image.size(), end_be);

    // add the correction
    for (int i = 0; i < 8; i++)
      cf_in = {cf_in[55:0], byte_in(out[(cf_off + i) / 4], cf_off + i)};
    cf_out = cf_in + corr;
    for (int i = 0; i < 8; i++)
      out[(cf_off + i) / 4] = with_byte(out[(cf_off + i) / 4], cf_off + i, cf_out[63 - 8 * i -: 8]);

    // keep the UDP/IPv6 checksum right
    if (trl_off != 0) begin
      logic [15:0] trailer;
      trailer = {byte_in(out[trl_off / 4], trl_off), byte_in(out[(trl_off + 1) / 4], trl_off + 1)};
      trailer = ones_add(ones_add(trailer, ones_sum64(cf_in)), 16'hFFFF - ones_sum64(cf_out));
      out[trl_off / 4] = with_byte(out[trl_off / 4], trl_off, trailer[15:8]);
      out[(trl_off + 1) / 4] = with_byte(out[(trl_off + 1) / 4], trl_off + 1, trailer[7:0]);
    end

    // new FCS, least significant byte first
    fcs = crc32(out, length - 4);
    if (inv)
      fcs = ~fcs;
    for (int i = 0; i < 4; i++)
      out[(length - 4 + i) / 4] = with_byte(out[(length - 4 + i) / 4], length - 4 + i, fcs[8 * i +: 8]);
    return out;
  endfunction

  // schedules, looked up by cycle
  function automatic int case_at(longint cycle);
    for (int k = cases.size() - 1; k >= 0; k--)
      if (cycle >= cases[k].first)
        return k;
    return 0;
  endfunction

  function automatic logic [63:0] time_nominal(longint cycle);
    int k = case_at(cycle);
    return cases[k].base + cases[k].step * 64'(cycle - cases[k].offset);
  endfunction

  // Add a fraction of up to one nanosecond that changes every cycle, so that residence
  // times do not fall on whole steps.
  function automatic logic [63:0] time_at(longint cycle);
    logic [63:0] hashed = 64'(cycle) * 64'h9E3779B97F4A7C15;
    return time_nominal(cycle) + (jitter ? {48'd0, hashed[47:32]} : 64'd0);
  endfunction

  function automatic logic [9:0] port_state_at(longint cycle);
    logic [9:0] mask = '0;
    foreach (port_state_plan[i])
      if (port_state_plan[i].from <= cycle)
        mask = port_state_plan[i].mask;
    return mask;
  endfunction

  function automatic bit ready_at(int port, longint cycle);
    bit      ready = 1'b1;
    tc_port  plan = port_plan[port];
    foreach (plan.ready[i])
      if (plan.ready[i].from <= cycle) begin
        longint k = (cycle - plan.ready[i].from) % longint'(plan.ready[i].length);
        ready = plan.ready[i].pattern[k];
      end
    return ready;
  endfunction

  // a pattern that can take more words than the port's line rate
  function automatic bit ready_fast(int port, longint cycle);
    logic [31:0] pattern = 32'h1;
    int          length = 1;
    int          span = 64;
    bit          bits[$];
    tc_port      plan = port_plan[port];
    foreach (plan.ready[i])
      if (plan.ready[i].from <= cycle) begin
        pattern = plan.ready[i].pattern;
        length = plan.ready[i].length;
      end
    for (int k = 0; k < span + 8; k++)
      bits.push_back(pattern[k % length]);
    for (int k = 0; k < span; k++) begin
      int in_four = bits[k] + bits[k + 1] + bits[k + 2] + bits[k + 3];
      int in_eight = in_four + bits[k + 4] + bits[k + 5] + bits[k + 6] + bits[k + 7];
      if (port < FIRST_UPLINK && in_four > 1)
        return 1'b1;
      if (port >= FIRST_UPLINK && (in_eight > 5 || bits[k] + bits[k + 1] + bits[k + 2] == 3))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit reset_low(longint cycle);
    foreach (reset_plan[i])
      if (cycle >= reset_plan[i].from && cycle < reset_plan[i].from + reset_plan[i].length)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_windows(reset_t windows[$], longint cycle);
    foreach (windows[i])
      if (cycle >= windows[i].from && cycle < windows[i].from + windows[i].length)
        return 1'b1;
    return 1'b0;
  endfunction

  // cycles in which every transmit output is cleared: fourth edge of reset to its last edge
  function automatic bit reset_cleared(longint cycle);
    foreach (reset_plan[i])
      if (cycle >= reset_plan[i].from + 4 && cycle <= reset_plan[i].from + reset_plan[i].length + 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // cycles in which every txP_valid must be low: third edge of reset to its last edge
  function automatic bit reset_quiet(longint cycle);
    foreach (reset_plan[i])
      if (cycle >= reset_plan[i].from + 3 && cycle <= reset_plan[i].from + reset_plan[i].length + 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // cycles in which an offered word may be withdrawn because reset has begun
  function automatic bit reset_entry(longint cycle);
    foreach (reset_plan[i])
      if (cycle >= reset_plan[i].from && cycle <= reset_plan[i].from + reset_plan[i].length + 3)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_begins_quiet(longint cycle);
    foreach (reset_plan[i])
      if (cycle == reset_plan[i].from + 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // cycle in which port_state of a port last fell, from first to last, or -1
  function automatic longint port_fell_in(int port, longint first, longint last);
    longint fall = -1;
    for (longint c = first; c <= last; c++) begin
      logic [9:0] earlier = port_state_at(c - 1);
      logic [9:0] later = port_state_at(c);
      if (c > 0 && earlier[port] && !later[port])
        fall = c;
    end
    return fall;
  endfunction

  // no start word may be offered here, since the port's state fell
  function automatic bit in_cut_window(int port, longint cycle);
    foreach (cut_plan[i])
      if (cut_plan[i].port == port && cycle >= cut_plan[i].from && cycle <= cut_plan[i].to)
        return 1'b1;
    return 1'b0;
  endfunction

  // a reset or a configuration frame's end word, which may clear a status bit, in a stretch
  function automatic bit status_may_clear(longint first, longint last);
    foreach (reset_plan[i])
      if (reset_plan[i].from <= last && reset_plan[i].from + reset_plan[i].length + 3 >= first)
        return 1'b1;
    foreach (frames[key]) begin
      tc_frame f = frames[key];
      if (f.port == 0 && f.data.size() > 3 && f.data[3][31:16] == 16'h88B5 && f.at[$] >= first - 4
          && f.at[$] <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // case file reader
  function automatic string read_word(int fd);
    string keyword;
    if ($fscanf(fd, "%s", keyword) != 1)
      return "";
    return keyword;
  endfunction

  function automatic logic [63:0] read_hex(int fd, string path, string record);
    logic [63:0] value;
    if ($fscanf(fd, "%h", value) != 1) begin
      fail("case-file", $sformatf("%s: unreadable number in %s record", path, record));
      return '0;
    end
    return value;
  endfunction

  function automatic tc_frame frame_for(int case_index, int id);
    longint key = frame_key(case_index, id);
    if (!frames.exists(key)) begin
      frames[key] = new();
      frames[key].case_index = case_index;
      frames[key].id = id;
      frames[key].port = -1;
    end
    return frames[key];
  endfunction

  typedef struct {
    int          case_index;
    int          id;
    logic [47:0] residence;
    logic [23:0] ratio;
    logic [31:0] words[$];
  } known_answer_t;

  // Every variable is set here, so that a random start of the simulator changes nothing.
  function automatic void plan_init();
    foreach (port_plan[p]) begin
      port_plan[p] = new();
      open_copies[p] = null;
      copy_open[p] = 1'b0;
    end
    now = 0;
    checking = 1'b0;
    errors = 0;
    run_last = 0;
  endfunction

  function automatic bit read_case(string name, longint offset);
    string         path = {case_folder, "/", name, ".case"};
    int            fd;
    int            case_index = cases.size();
    case_t         entry;
    bit            done = 1'b0;
    known_answer_t answers[$];
    bit            image_noted = 1'b0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("case-file", $sformatf("cannot open %s", path));
      return 1'b0;
    end
    entry.index = case_index;
    entry.name = name;
    entry.offset = offset;
    entry.first = offset;
    entry.last = -1;
    entry.base = '0;
    entry.step = 64'h8_0000;
    entry.engines = 0;
    entry.quiet = 1'b0;
    entry.quiet_at = 0;

    // every MAC is ready unless the case says otherwise
    for (int p = 0; p < PORTS; p++) begin
      tc_port plan = port_plan[p];
      ready_t always_ready;
      always_ready.from = offset;
      always_ready.pattern = 32'h1;
      always_ready.length = 1;
      plan.ready.push_back(always_ready);
    end

    while (!done) begin
      string keyword = read_word(fd);
      case (keyword)
        "": begin
          fail("case-file", $sformatf("%s ends before DONE", path));
          break;
        end
        "#": begin
          string rest;
          void'($fgets(rest, fd));
        end
        "RUN": entry.name = read_word(fd);
        "TIME": begin
          entry.base = read_hex(fd, path, keyword);
          entry.step = read_hex(fd, path, keyword);
        end
        "ENG": entry.engines = int'(read_hex(fd, path, keyword));
        "END": entry.last = offset + longint'(read_hex(fd, path, keyword));
        "RST": begin
          reset_t r;
          r.from = offset + longint'(read_hex(fd, path, keyword));
          r.length = int'(read_hex(fd, path, keyword));
          reset_plan.push_back(r);
        end
        "TM": begin
          reset_t r;
          r.from = offset + longint'(read_hex(fd, path, keyword));
          r.length = int'(read_hex(fd, path, keyword));
          test_mode_plan.push_back(r);
        end
        "SE": begin
          reset_t r;
          r.from = offset + longint'(read_hex(fd, path, keyword));
          r.length = int'(read_hex(fd, path, keyword));
          scan_en_plan.push_back(r);
        end
        "PS": begin
          port_state_t s;
          s.from = offset + longint'(read_hex(fd, path, keyword));
          s.mask = 10'(read_hex(fd, path, keyword));
          port_state_plan.push_back(s);
        end
        "CUT": begin
          cut_t w;
          w.port = int'(read_hex(fd, path, keyword));
          w.from = offset + longint'(read_hex(fd, path, keyword));
          w.to = w.from + longint'(read_hex(fd, path, keyword)) - 1;
          cut_plan.push_back(w);
        end
        "RDY": begin
          int     port = int'(read_hex(fd, path, keyword));
          ready_t r;
          r.from = offset + longint'(read_hex(fd, path, keyword));
          r.pattern = 32'(read_hex(fd, path, keyword));
          r.length = int'(read_hex(fd, path, keyword));
          if (port >= PORTS || r.length < 1 || r.length > 32)
            fail("case-file", $sformatf("%s: bad RDY record", path));
          else begin
            tc_port plan = port_plan[port];
            plan.ready.push_back(r);
          end
        end
        "RX": begin
          int      id = int'(read_hex(fd, path, keyword));
          tc_frame f = frame_for(case_index, id);
          int      count;
          logic [1:0] flags;
          f.port = int'(read_hex(fd, path, keyword));
          f.start = offset + longint'(read_hex(fd, path, keyword));
          count = int'(read_hex(fd, path, keyword));
          f.end_be = 4'(read_hex(fd, path, keyword));
          flags = 2'(read_hex(fd, path, keyword));
          f.err = flags[0];
          f.no_end = flags[1];
          for (int i = 0; i < count; i++) begin
            f.data.push_back(32'(read_hex(fd, path, keyword)));
            f.gap.push_back(int'(read_hex(fd, path, keyword)));
          end
          if (f.port < 0 || f.port >= PORTS || count < 1)
            fail("case-file", $sformatf("%s: bad RX record %0d", path, id));
          else
            schedule_frame(f);
        end
        "EXP": begin
          int      id = int'(read_hex(fd, path, keyword));
          tc_frame f = frame_for(case_index, id);
          f.has_exp = 1'b1;
          f.must = 10'(read_hex(fd, path, keyword));
          f.may = 10'(read_hex(fd, path, keyword));
          f.order = int'(read_hex(fd, path, keyword));
          f.due = longint'(read_hex(fd, path, keyword));
          if (f.due != 0)
            f.due += offset;
          f.dmask = 10'(read_hex(fd, path, keyword));
          f.dcount = int'(read_hex(fd, path, keyword));
          f.words = int'(read_hex(fd, path, keyword));
          f.exp_be = 4'(read_hex(fd, path, keyword));
          f.cf_off = int'(read_hex(fd, path, keyword));
          f.trl_off = int'(read_hex(fd, path, keyword));
          f.inv = read_hex(fd, path, keyword) != 0;
          f.tin = 48'(read_hex(fd, path, keyword));
          if ((f.must & ~f.may) != 0)
            fail("case-file", $sformatf("%s: frame %0d must is not within may", path, id));
          if (f.may != 0) begin
            for (int i = 0; i < f.words; i++)
              f.image.push_back(32'(read_hex(fd, path, keyword)));
            for (int q = 0; q < PORTS; q++)
              if (f.may[q]) begin
                string cp = read_word(fd);
                int    port = int'(read_hex(fd, path, "CP"));
                if (cp != "CP" || port != q)
                  fail("case-file", $sformatf("%s: frame %0d: expected CP %0d, read %s %0d", path, id, q, cp, port));
                f.delay_a[q] = 48'(read_hex(fd, path, "CP"));
                f.ratio_a[q] = 24'(read_hex(fd, path, "CP"));
                f.delay_b[q] = 48'(read_hex(fd, path, "CP"));
                f.ratio_b[q] = 24'(read_hex(fd, path, "CP"));
              end
          end
        end
        "KAT": begin
          known_answer_t answer;
          answer.case_index = case_index;
          answer.id = int'(read_hex(fd, path, keyword));
          answer.residence = 48'(read_hex(fd, path, keyword));
          answer.ratio = 24'(read_hex(fd, path, keyword));
          answer.words = {};
          if (!frames.exists(frame_key(case_index, answer.id)) || !frames[frame_key(case_index, answer.id)].has_exp) begin
            fail("case-file", $sformatf("%s: KAT for frame %0d before its EXP", path, answer.id));
            break;
          end
          for (int i = 0; i < frames[frame_key(case_index, answer.id)].words; i++)
            answer.words.push_back(32'(read_hex(fd, path, keyword)));
          answers.push_back(answer);
        end
        "IRQ": begin
          irq_t r;
          r.cycle = offset + longint'(read_hex(fd, path, keyword));
          r.value = read_hex(fd, path, keyword) != 0;
          r.quiet = 1'b0;
          irq_plan.push_back(r);
        end
        "IRQS": begin
          irq_span_t r;
          r.case_index = case_index;
          r.from = offset + longint'(read_hex(fd, path, keyword));
          r.to = r.from + longint'(read_hex(fd, path, keyword)) - 1;
          r.value = read_hex(fd, path, keyword) != 0;
          irq_span_plan.push_back(r);
        end
        "QUIET": begin
          irq_t r;
          r.cycle = offset + longint'(read_hex(fd, path, keyword));
          r.value = 1'b0;
          r.quiet = 1'b1;
          irq_plan.push_back(r);
        end
        "DONE": done = 1'b1;
        default: begin
          fail("case-file", $sformatf("%s: unknown record %s", path, keyword));
          break;
        end
      endcase
    end
    $fclose(fd);
    if (!done)
      return 1'b0;

    if (entry.last < offset) begin
      fail("case-file", $sformatf("%s has no END record", path));
      return 1'b0;
    end
    if (entry.engines == 0)
      fail("case-file", $sformatf("%s has no ENG record", path));
    cases.push_back(entry);

    // every frame needs both records
    foreach (frames[key])
      if (frames[key].case_index == case_index && (frames[key].port < 0 || !frames[key].has_exp))
        fail("case-file", $sformatf("%s: frame %0d lacks its RX or EXP record", path, frames[key].id));

    // known answers of the copy arithmetic
    foreach (answers[i]) begin
      tc_frame     f = frames[frame_key(case_index, answers[i].id)];
      logic [31:0] mine[$];
      mine = patch(f.image, f.cf_off, f.trl_off, f.inv, f.exp_be, correction(answers[i].residence, answers[i].ratio));
      foreach (mine[w])
        if (mine[w] !== answers[i].words[w]) begin
          fail("known-answer", $sformatf("%s frame %0d R=%h ratio=%h word %0d: computed %h, file %h",
                                         path, answers[i].id, answers[i].residence, answers[i].ratio, w,
                                         mine[w], answers[i].words[w]));
          break;
        end
    end
    // The copy leaves zeros in the bytes beyond its end be, whatever the image holds there.
    foreach (frames[key])
      if (frames[key].case_index == case_index && frames[key].image.size() > 0) begin
        tc_frame     f = frames[key];
        logic [31:0] last = f.image[$];
        logic [31:0] mask = {{8{f.exp_be[3]}}, {8{f.exp_be[2]}}, {8{f.exp_be[1]}}, {8{f.exp_be[0]}}};
        if ((last & ~mask) != 0) begin
          if (!image_noted)
            $display("NOTE %s: frame %0d: image holds %h beyond end be %b; the bench takes zeros there", path, f.id,
                     last, f.exp_be);
          image_noted = 1'b1;
          f.image[f.image.size() - 1] = last & mask;
        end
      end
    $display("case %s: %0d answers checked, cycles %0d to %0d", entry.name, answers.size(), offset, entry.last);
    return 1'b1;
  endfunction

  // A reset of the minimum length cuts case k short at cycle cut: nothing of the case is
  // driven from then on, and every copy of it becomes optional.
  function automatic void chop_case(int k, longint cut);
    tc_port      plan;
    port_state_t states[$];
    reset_t      resets[$];
    reset_t      tests[$];
    reset_t      shifts[$];
    irq_t        checks[$];
    irq_span_t   spans[$];

    for (int p = 0; p < PORTS; p++) begin
      ready_t kept[$];
      plan = port_plan[p];
      while (plan.words.size() > 0 && plan.words[plan.words.size() - 1].cycle >= cut)
        void'(plan.words.pop_back());
      foreach (plan.ready[i])
        if (plan.ready[i].from < cut)
          kept.push_back(plan.ready[i]);
      plan.ready = kept;
    end
    foreach (frames[key])
      if (frames[key].case_index == k) begin
        tc_frame f = frames[key];
        f.must = '0;
        f.dcount = 0;
        if (f.start >= cut)
          f.may = '0;
      end
    foreach (port_state_plan[i])
      if (port_state_plan[i].from < cut)
        states.push_back(port_state_plan[i]);
    port_state_plan = states;
    foreach (reset_plan[i])
      if (reset_plan[i].from < cut)
        resets.push_back(reset_plan[i]);
    reset_plan = resets;
    foreach (test_mode_plan[i])
      if (test_mode_plan[i].from < cut)
        tests.push_back(test_mode_plan[i]);
    test_mode_plan = tests;
    foreach (scan_en_plan[i])
      if (scan_en_plan[i].from < cut)
        shifts.push_back(scan_en_plan[i]);
    scan_en_plan = shifts;
    foreach (irq_span_plan[i])
      if (irq_span_plan[i].from < cut) begin
        irq_span_t span = irq_span_plan[i];
        if (span.to >= cut)
          span.to = cut - 1;
        spans.push_back(span);
      end
    irq_span_plan = spans;
    foreach (irq_plan[i])
      if (irq_plan[i].cycle < cut)
        checks.push_back(irq_plan[i]);
    irq_plan = checks;
    begin
      cut_t windows[$];
      foreach (cut_plan[i])
        if (cut_plan[i].from < cut) begin
          cut_t w = cut_plan[i];
          if (w.to >= cut)
            w.to = cut - 1;
          windows.push_back(w);
        end
      cut_plan = windows;
    end
    cases[k].last = cut - 1;
    $display("case %s cut short by reset at cycle %0d", cases[k].name, cut);
  endfunction

  // The case that follows starts with a reset of the minimum length at cycle cut, which
  // ends so that its first frame arrives in the first cycle after reset.
  function automatic void start_after_cut(int k, longint cut);
    irq_span_t spans[$];
    // irq is the cut case's until the shortened reset has cleared it
    foreach (irq_span_plan[i]) begin
      irq_span_t span = irq_span_plan[i];
      if (span.case_index == k && span.from < cut + 8) begin
        if (span.to < cut + 8)
          continue;
        span.from = cut + 8;
      end
      spans.push_back(span);
    end
    irq_span_plan = spans;
    foreach (reset_plan[i])
      if (reset_plan[i].from == cases[k].offset) begin
        reset_plan[i].from = cut;
        reset_plan[i].length = 4;
      end
    foreach (port_state_plan[i])
      if (port_state_plan[i].from < cut && port_state_plan[i].from >= cases[k].offset)
        port_state_plan[i].from = cut;
    for (int p = 0; p < PORTS; p++) begin
      tc_port plan = port_plan[p];
      foreach (plan.ready[i])
        if (plan.ready[i].from < cut && plan.ready[i].from >= cases[k].offset)
          plan.ready[i].from = cut;
    end
    cases[k].first = cut;
  endfunction

  // cycle of the first start word in a case file
  function automatic longint first_start(string name);
    string       path = {case_folder, "/", name, ".case"};
    int          fd = $fopen(path, "r");
    string       keyword;
    logic [63:0] value;
    longint      start = -1;
    if (fd == 0)
      return -1;
    while (start < 0 && $fscanf(fd, "%s", keyword) == 1)
      if (keyword == "RX") begin
        void'($fscanf(fd, "%h", value));
        void'($fscanf(fd, "%h", value));
        if ($fscanf(fd, "%h", value) == 1)
          start = longint'(value);
      end
    $fclose(fd);
    return start;
  endfunction

  // The cut points come from a generator of their own, so that every simulator cuts at
  // the same cycles for one seed.
  longint unsigned draw_state;

  function automatic int unsigned draw(int unsigned range);
    draw_state = draw_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(draw_state[62:31] % range);
  endfunction

  // a cycle with traffic of case k, to cut it at
  function automatic longint cut_point(int k);
    longint low = -1;
    longint high = -1;
    foreach (frames[key])
      if (frames[key].case_index == k && frames[key].may != 0) begin
        if (low < 0 || frames[key].start < low)
          low = frames[key].start;
        if (frames[key].at[$] > high)
          high = frames[key].at[$];
      end
    if (low < 0)
      return cases[k].last + 1;
    return low + longint'(draw(int'(high + 60 - low) + 1));
  endfunction

  // lay the frame's words out on its port
  function automatic void schedule_frame(tc_frame f);
    longint cycle = f.start;
    tc_port plan = port_plan[f.port];
    for (int i = 0; i < f.data.size(); i++) begin
      rx_word_t w;
      w.cycle = cycle;
      w.data = f.data[i];
      w.sop = i == 0;
      w.eop = i == f.data.size() - 1 && !f.no_end;
      w.err = w.eop && f.err;
      w.be = w.eop ? f.end_be : 4'hF;
      f.at.push_back(cycle);
      if (plan.words.size() > 0 && plan.words[$].cycle >= cycle)
        fail("case-file", $sformatf("frame %0d: word %0d on port %0d overlaps an earlier frame", f.id, i, f.port));
      plan.words.push_back(w);
      if (i < f.data.size() - 1 && f.gap[i] < 1)
        fail("case-file", $sformatf("frame %0d: gap %0d after word %0d", f.id, f.gap[i], i));
      cycle += f.gap[i];
    end
  endfunction

endpackage
