// Copy scheduler
module tc_scheduler
  import tc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [PORTS-1:0]                        port_state,
  input  logic [PORTS-1:0][SLOTS-1:0]             alloc_new,
  input  logic [PORTS-1:0][SLOTS-1:0]             alloc_cut,
  input  logic [PORTS-1:0][SLOTS-1:0]             slot_ended,
  input  logic [PORTS-1:0][SLOTS-1:0]             slot_overlong,
  input  logic [PORTS-1:0][SLOTS-1:0]             slot_release,
  input  logic [PORTS-1:0]                        desc_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0]            desc_slot,
  output logic [PORTS-1:0]                        head_valid,
  output logic [PORTS-1:0][SLOT_W-1:0]            head_slot,
  output logic [PORTS-1:0][SLOTS-1:0]             slot_free,
  output logic [ENGINES-1:0]                      grant_valid,
  output logic [ENGINES-1:0][PORT_W-1:0]          grant_port,
  output logic [ENGINES-1:0][SLOT_W-1:0]          grant_slot,
  input  logic [ENGINES-1:0]                      grant_ready,
  output logic [ENGINES-1:0]                      abort_valid,
  output logic [ENGINES-1:0][PORT_W-1:0]          abort_port,
  input  logic [ENGINES-1:0]                      done_valid,
  input  logic [ENGINES-1:0][PORT_W-1:0]          done_port,
  input  logic [ENGINES-1:0][SLOT_W-1:0]          done_slot,
  output logic                                    copy_cut
);

  localparam int ENGINE_W = (ENGINES > 8) ? 4 : ((ENGINES > 4) ? 3 : 2);
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // place of the slot pair (first, second), first below second, in the order bits
  function automatic int pair(input int first, input int second);
    pair = first * (2 * SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  // count the set bits as a tree of small adders
  function automatic logic [3:0] count_ones(input logic [9:0] bits);
    logic [1:0] pair0;
    logic [1:0] pair1;
    logic [1:0] pair2;
    logic [1:0] pair3;
    logic [1:0] pair4;
    logic [2:0] quad0;
    logic [2:0] quad1;
    pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
    pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
    pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
    pair4 = {1'b0, bits[8]} + {1'b0, bits[9]};
    quad0 = {1'b0, pair0} + {1'b0, pair1};
    quad1 = {1'b0, pair2} + {1'b0, pair3};
    count_ones = ({1'b0, quad0} + {1'b0, quad1}) + {2'b0, pair4};
  endfunction

  // waiting and granted copies of every port, with their order
  logic [PORTS-1:0][SLOTS-1:0]              busy;
  logic [PORTS-1:0][SLOTS-1:0]              cut_through;
  logic [PORTS-1:0][PAIRS-1:0]             order;
  logic [PORTS-1:0]                         granted;
  logic [PORTS-1:0][SLOT_W-1:0]             granted_slot;
  logic [PORTS-1:0][ENGINE_W-1:0]           granted_engine;
  logic [PORTS-1:0]                         abort_sent;
  logic [PORT_W-1:0]                        pointer;
  logic [PORTS-1:0]                         upper;

  logic [PORTS-1:0][SLOTS-1:0]              head_onehot;
  logic [PORTS-1:0]                         head_any;
  logic [PORTS-1:0][SLOT_W-1:0]             head_index;
  logic [PORTS-1:0]                         pending;
  logic [PORTS-1:0]                         done_here;
  logic [PORTS-1:0][SLOTS-1:0]              done_free;
  logic [ENGINES-1:0]                       withdraw;
  logic [PORTS-1:0]                         withdraw_here;
  logic [PORTS-1:0]                         eligible;
  logic [PORTS-1:0]                         eligible_next;
  logic [PORTS-1:0]                         eligible_q;
  logic [PORTS-1:0]                         receiving_next;
  logic [PORTS-1:0]                         receiving_q;
  logic [PORTS-1:0]                         receiving;
  logic [PORTS-1:0]                         ready;
  logic                                     streaming;
  logic [PORTS-1:0][SLOTS-1:0]              candidate_next;
  logic [PORTS-1:0][SLOTS-1:0]              candidate;
  logic [PORTS-1:0][SLOT_W-1:0]             candidate_index_next;
  logic [PORTS-1:0][SLOT_W-1:0]             candidate_index;
  logic [ENGINES-1:0]                       available;
  logic [PORTS-1:0][3:0]                    port_rank;
  logic [ENGINES-1:0][3:0]                  engine_rank;
  logic [ENGINES-1:0][1:0]                  engine_load;
  logic [PORTS-1:0][ENGINES-1:0]            match;
  logic [PORTS-1:0]                         abort_need;
  logic [ENGINES-1:0]                       abort_issue;
  logic [ENGINES-1:0][PORT_W-1:0]           abort_issue_port;
  logic [PORTS-1:0][SLOTS-1:0]              fall_discard;
  logic [PORTS-1:0][SLOTS-1:0]              other_discard;
  logic [PORTS-1:0][SLOTS-1:0]              free_now;
  logic [PORTS-1:0]                         fell;
  logic [PORTS-1:0]                         abandoned;
  logic [PORTS-1:0]                         release_held;
  logic [PORTS-1:0]                         release_candidate;
  logic [PORTS-1:0]                         abort_here;
  logic [ENGINES-1:0]                       withdraw_fall;

  // head of each port: the oldest copy still held
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_index[port] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        head_onehot[port][slot] = busy[port][slot];
        for (int other = 0; other < SLOTS; other++) begin
          if (other < slot && busy[port][other] && order[port][pair(other, slot)]) begin
            head_onehot[port][slot] = 1'b0;
          end
          if (other > slot && busy[port][other] && !order[port][pair(slot, other)]) begin
            head_onehot[port][slot] = 1'b0;
          end
        end
        if (head_onehot[port][slot]) begin
          head_index[port] = head_index[port] | SLOT_W'(slot);
        end
      end
      head_any[port] = |busy[port];
    end
  end

  // grants still waiting in the grant registers, and grants to withdraw
  // because their port fell or their frame was abandoned before the engine took them
  always_comb begin
    pending = '0;
    withdraw_here = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      withdraw[engine] = 1'b0;
      withdraw_fall[engine] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (grant_valid[engine] && grant_port[engine] == PORT_W'(port)) begin
          pending[port] = 1'b1;
          withdraw[engine] = ~grant_ready[engine] & (~port_state[port] | abandoned[port]);
          withdraw_fall[engine] = ~grant_ready[engine] & ~port_state[port];
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (grant_valid[engine] && grant_port[engine] == PORT_W'(port)) begin
          withdraw_here[port] = withdraw_here[port] | withdraw[engine];
        end
      end
    end
  end

  // finished copies
  always_comb begin
    done_here = '0;
    done_free = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (done_valid[engine] && done_port[engine] == PORT_W'(port)) begin
          done_here[port] = 1'b1;
          done_free[port][done_slot[engine]] = 1'b1;
        end
      end
    end
  end

  // A head may start when cut through, or ended with its descriptor in the
  // SRAM port's registers. An engine granted a head whose descriptor is
  // still being fetched would wait for it, while another port's head is ready.
  // The decision is registered to keep the grant path short; a new copy
  // into an empty port is taken at once, so cut-through grants lose no
  // cycle, and the registered choice is checked again before its grant.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic head_ended;
      logic head_overlong;
      logic head_cut;
      logic head_described;
      logic fresh;
      head_ended = |(head_onehot[port] & slot_ended[port]);
      head_overlong = |(head_onehot[port] & slot_overlong[port]);
      head_cut = |(head_onehot[port] & cut_through[port]);
      head_described = desc_valid[port] & (desc_slot[port] == head_index[port]);
      fresh = ~head_any[port] & (|alloc_new[port]);
      if (fresh) begin
        candidate_next[port] = alloc_new[port];
        eligible_next[port] = |alloc_cut[port];
        receiving_next[port] = 1'b1;
      end else begin
        candidate_next[port] = head_onehot[port];
        eligible_next[port] = head_any[port] & ~(head_ended & head_overlong)
                            & (head_cut | (head_ended & head_described));
        receiving_next[port] = ~head_ended;
      end
      candidate_index_next[port] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (candidate_next[port][slot]) begin
          candidate_index_next[port] = candidate_index_next[port] | SLOT_W'(slot);
        end
      end
      ready[port] = eligible_q[port] & ~granted[port] & port_state[port]
                  & (|(candidate[port] & busy[port]))
                  & ~(|(candidate[port] & slot_ended[port] & slot_overlong[port]));
      receiving[port] = receiving_q[port] & ~(|(candidate[port] & slot_ended[port]));
    end

    // A copy whose frame is still arriving holds its engine at the ingress
    // line rate, so it is granted only while no copy that can move a word
    // per cycle waits for an engine, and only to an idle engine.
    streaming = |(ready & ~receiving);
    for (int port = 0; port < PORTS; port++) begin
      eligible[port] = ready[port] & ~(receiving[port] & streaming);
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      available[engine] = grant_ready[engine] & ~grant_valid[engine];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= '0;
      receiving_q <= '0;
      candidate <= '0;
      candidate_index <= '0;
    end else begin
      eligible_q <= eligible_next;
      receiving_q <= receiving_next;
      candidate <= candidate_next;
      candidate_index <= candidate_index_next;
    end
  end

  // match the n-th eligible port from the pointer (upper marks the ports
  // at or above it) to the n-th free engine,
  // idle engines first: a second copy waits behind an engine's first, and
  // that one may be held by its MAC
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [9:0] ahead;
      ahead = '0;
      for (int other = 0; other < PORTS; other++) begin
        if (other != port) begin
          ahead[other] = eligible[other] & ((upper[other] & ~upper[port]) | ((upper[other] == upper[port]) & (other < port)));
        end
      end
      port_rank[port] = count_ones(ahead);
    end
    begin
      logic [9:0] idle;
      logic [9:0] loaded;
      idle = '0;
      loaded = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        idle[engine] = available[engine] & (engine_load[engine] == 2'd0);
        loaded[engine] = available[engine] & (engine_load[engine] != 2'd0);
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        logic [9:0] below;
        below = '0;
        for (int other = 0; other < engine; other++) begin
          below[other] = 1'b1;
        end
        if (engine_load[engine] == 2'd0) begin
          engine_rank[engine] = count_ones(idle & below);
        end else begin
          engine_rank[engine] = count_ones(idle) + count_ones(loaded & below);
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        match[port][engine] = eligible[port] & available[engine] & (streaming | (engine_load[engine] == 2'd0))
                            & (port_rank[port] == engine_rank[engine]);
      end
    end
  end

  // abort copies held by engines on ports that fell or of frames that were
  // abandoned, one port per engine and cycle
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      abort_need[port] = granted[port] & ~pending[port] & (~port_state[port] | fell[port] | abandoned[port])
                       & ~abort_sent[port] & ~done_here[port];
    end
    abort_issue = '0;
    abort_issue_port = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int port = PORTS - 1; port >= 0; port--) begin
        if (abort_need[port] && granted_engine[port] == ENGINE_W'(engine)) begin
          abort_issue[engine] = 1'b1;
          abort_issue_port[engine] = PORT_W'(port);
        end
      end
    end
    abort_here = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (abort_issue[engine] && abort_issue_port[engine] == PORT_W'(port)) begin
          abort_here[port] = 1'b1;
        end
      end
    end
  end

  // discard waiting copies of fallen ports, over-long frames and dropped frames
  always_comb begin
    release_held = '0;
    release_candidate = '0;
    for (int port = 0; port < PORTS; port++) begin
      release_candidate[port] = |(candidate[port] & slot_release[port]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic held;
        held = granted[port] & (granted_slot[port] == SLOT_W'(slot));
        release_held[port] = release_held[port] | (held & slot_release[port][slot]);
        fall_discard[port][slot] = busy[port][slot] & ~held & ~port_state[port];
        other_discard[port][slot] = busy[port][slot] & ~held
                                  & ((slot_ended[port][slot] & slot_overlong[port][slot]) | slot_release[port][slot]);
        free_now[port][slot] = fall_discard[port][slot] | other_discard[port][slot] | done_free[port][slot]
                             | (withdraw_here[port] & held);
      end
    end
  end

  // copy order and slot state; an order bit is set while its first slot
  // holds the older copy, and a new copy is younger than every held one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      cut_through <= '0;
      order <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        busy[port] <= (busy[port] & ~free_now[port]) | alloc_new[port];
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (alloc_new[port][slot]) begin
            cut_through[port][slot] <= alloc_cut[port][slot];
          end
          for (int other = slot + 1; other < SLOTS; other++) begin
            if (alloc_new[port][other]) begin
              order[port][pair(slot, other)] <= 1'b1;
            end else if (alloc_new[port][slot]) begin
              order[port][pair(slot, other)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // granted copy of every port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      granted_slot <= '0;
      granted_engine <= '0;
      abort_sent <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (done_here[port] || withdraw_here[port]) begin
          granted[port] <= 1'b0;
          abort_sent[port] <= 1'b0;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (abort_issue[engine] && abort_issue_port[engine] == PORT_W'(port)) begin
            abort_sent[port] <= 1'b1;
          end
          if (match[port][engine]) begin
            granted[port] <= 1'b1;
            granted_slot[port] <= candidate_index[port];
            granted_engine[port] <= ENGINE_W'(engine);
            abort_sent[port] <= 1'b0;
          end
        end
      end
    end
  end

  // A fall or a released slot can come while the grant waits or as the engine
  // takes it, when neither a withdrawal nor an abort can act. Keep it until
  // the abort is issued or the grant ends. A slot released as its candidate is
  // granted is kept as well, because the grant takes that slot a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fell <= '0;
      abandoned <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (done_here[port] || withdraw_here[port] || abort_here[port]) begin
          fell[port] <= 1'b0;
          abandoned[port] <= 1'b0;
        end else if (granted[port]) begin
          fell[port] <= fell[port] | ~port_state[port];
          abandoned[port] <= abandoned[port] | release_held[port];
        end else begin
          fell[port] <= 1'b0;
          abandoned[port] <= release_candidate[port];
        end
      end
    end
  end

  // copies each engine holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_load <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (grant_valid[engine] && grant_ready[engine] && !done_valid[engine]) begin
          engine_load[engine] <= engine_load[engine] + 2'd1;
        end else if (done_valid[engine] && !(grant_valid[engine] && grant_ready[engine])) begin
          engine_load[engine] <= engine_load[engine] - 2'd1;
        end
      end
    end
  end

  // grant and abort registers toward the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_port <= '0;
      grant_slot <= '0;
      abort_valid <= '0;
      abort_port <= '0;
      pointer <= '0;
      upper <= '1;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (grant_ready[engine] || withdraw[engine]) begin
          grant_valid[engine] <= 1'b0;
        end
        for (int port = 0; port < PORTS; port++) begin
          if (match[port][engine]) begin
            grant_valid[engine] <= 1'b1;
            grant_port[engine] <= PORT_W'(port);
            grant_slot[engine] <= candidate_index[port];
          end
        end
      end
      abort_valid <= abort_issue;
      abort_port <= abort_issue_port;
      if (|match) begin
        logic [PORT_W-1:0] turned;
        turned = (pointer == PORT_W'(PORTS - 1)) ? '0 : pointer + PORT_W'(1);
        pointer <= turned;
        for (int port = 0; port < PORTS; port++) begin
          upper[port] <= PORT_W'(port) >= turned;
        end
      end
    end
  end

  // head of each port for its SRAM port, freed slots, and cut copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_slot <= '0;
      slot_free <= '0;
      copy_cut <= 1'b0;
    end else begin
      head_valid <= head_any;
      head_slot <= head_index;
      slot_free <= free_now;
      copy_cut <= (|fall_discard) | (|withdraw_fall) | (|(abort_here & (~port_state | fell)));
    end
  end

endmodule
