// Write arbiter
module tc_write_arbiter
  import tc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0][PORTS-1:0]                   forward_mask,
  input  logic [PORTS-1:0]                        port_state,
  input  logic [PORTS-1:0]                        cls_valid,
  input  logic [PORTS-1:0]                        cls_domain,
  input  logic [PORTS-1:0]                        stage_valid,
  input  stage_word_t [PORTS-1:0]                 stage_word,
  output logic [PORTS-1:0]                        stage_take,
  input  logic [PORTS-1:0]                        frame_drop,
  input  logic [PORTS-1:0]                        frame_cancel,
  input  logic [PORTS-1:0][SLOTS-1:0]             slot_free,
  output logic [PORTS-1:0][SLOTS-1:0]             alloc_new,
  output logic [PORTS-1:0][SLOTS-1:0]             alloc_cut,
  output write_bus_t                              bus,
  output logic [PORTS-1:0]                        push_tap,
  output logic [PORTS-1:0][PORTS-1:0]             push_mask,
  output logic [PORTS-1:0][PORTS-1:0][SLOT_W-1:0] push_slot,
  output logic [PORTS-1:0]                        finish_tap,
  output logic [PORTS-1:0]                        finish_drop,
  output logic [PORTS-1:0]                        cancel_tap,
  output logic                                    copy_dropped
);

  // the classified frames of each tap with their slots, until the last
  // word is taken: the one being written and the one after it. A frame
  // picked while its tap holds an earlier frame is not admitted, also when
  // that frame's last word is taken in the same cycle, and it stays
  // unadmitted when it moves up.
  logic [PORTS-1:0]                        frame_active;
  logic [PORTS-1:0][PORTS-1:0]             frame_mask;
  logic [PORTS-1:0]                        frame_admit;
  logic [PORTS-1:0]                        after_active;
  logic [PORTS-1:0][PORTS-1:0]             after_mask;
  logic [PORTS-1:0][SLOTS-1:0]             slot_used;

  // classification order of the held frames, entry tap for the frame being
  // written and PORTS + tap for the one after it: one bit per pair of
  // entries, set while the lower entry was picked first
  localparam int ENTRIES = 2 * PORTS;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  logic [PAIRS-1:0]                        order;
  logic [PAIRS-1:0]                        order_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]         older;
  logic [ENTRIES-1:0][ENTRIES-1:0]         older_next;
  logic [PORTS-1:0]                        move_up;
  logic [PORTS-1:0]                        pick_after;

  // frames classified in one cycle take their slots one per cycle, lower
  // taps first; those still waiting go before later frames
  logic [PORTS-1:0]                        waiting;
  logic [PORTS-1:0]                        waiting_domain;
  logic [PORTS-1:0][PORTS-1:0]             waiting_before;

  logic [PORTS-1:0]                        finish;
  logic [PORTS-1:0]                        cancel_wait;
  logic [PORTS-1:0]                        cancel_held;
  logic [PORTS-1:0]                        waiting_live;
  logic [PORTS-1:0]                        room;
  logic [PORTS-1:0]                        pick;
  logic [PORTS-1:0]                        pick_domain;
  logic [PORTS-1:0]                        pick_want;
  logic [PORTS-1:0]                        slot_open;
  logic [PORTS-1:0][SLOTS-1:0]             slot_first;
  logic [PORTS-1:0][SLOT_W-1:0]            slot_first_index;
  logic [PORTS-1:0]                        got;
  logic                                    admit_new;
  logic [PORTS-1:0]                        bus_request;
  logic [PORTS-1:0]                        sink_take;
  logic [PORTS-1:0]                        older_request;
  logic [PORTS-1:0]                        grant;
  write_bus_t                              bus_next;

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // a frame ends when its last word is taken or its tap drops it
  always_comb begin
    for (int tap = 0; tap < PORTS; tap++) begin
      finish[tap] = frame_active[tap] & ((stage_take[tap] & stage_word[tap].last) | frame_drop[tap]);
      room[tap] = ~(frame_active[tap] & after_active[tap]);
    end
  end

  // a cancel takes the tap's youngest frame: the waiting one, else the one held
  assign cancel_wait = frame_cancel & waiting;
  assign cancel_held = frame_cancel & ~waiting & (frame_active | after_active);
  assign waiting_live = waiting & ~frame_cancel;

  // take the oldest waiting frame, else the lowest new one; a frame whose
  // tap holds two frames already waits, and so do all frames after it
  always_comb begin
    pick = '0;
    if (|waiting) begin
      for (int tap = 0; tap < PORTS; tap++) begin
        pick[tap] = waiting_live[tap] & room[tap];
        for (int other = 0; other < PORTS; other++) begin
          if (waiting[other] && waiting_before[other][tap]) begin
            pick[tap] = 1'b0;
          end
        end
      end
    end else begin
      for (int tap = PORTS - 1; tap >= 0; tap--) begin
        if (cls_valid[tap]) begin
          pick = '0;
          pick[tap] = room[tap];
        end
      end
    end
    pick_domain = (|waiting) ? waiting_domain : cls_domain;
  end

  // lowest open slot of every port
  always_comb begin
    for (int dest = 0; dest < PORTS; dest++) begin
      slot_open[dest] = ~(&slot_used[dest]);
      slot_first[dest] = '0;
      slot_first_index[dest] = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (!slot_used[dest][slot]) begin
          slot_first[dest] = '0;
          slot_first[dest][slot] = 1'b1;
          slot_first_index[dest] = SLOT_W'(slot);
        end
      end
    end
  end

  // destinations of the picked frame, and a slot in each
  always_comb begin
    pick_want = '0;
    for (int tap = 0; tap < PORTS; tap++) begin
      for (int dest = 0; dest < PORTS; dest++) begin
        if (pick[tap] && tap != dest) begin
          pick_want[dest] = forward_mask[pick_domain[tap]][dest] & port_state[dest];
        end
      end
    end
    got = pick_want & slot_open;
    admit_new = (|got) & ~(|(pick & frame_active)) & ~(|frame_admit);
    for (int dest = 0; dest < PORTS; dest++) begin
      alloc_new[dest] = got[dest] ? slot_first[dest] : '0;
      alloc_cut[dest] = '0;
      for (int tap = 0; tap < PORTS; tap++) begin
        if (pick[tap] && !(tap < FIRST_UPLINK && dest >= FIRST_UPLINK)) begin
          alloc_cut[dest] = admit_new & got[dest] ? slot_first[dest] : '0;
        end
      end
    end
  end

  // words of frames with no destination are taken without the bus
  always_comb begin
    for (int tap = 0; tap < PORTS; tap++) begin
      bus_request[tap] = stage_valid[tap] & ~frame_drop[tap] & frame_active[tap] & (|frame_mask[tap]);
      sink_take[tap] = stage_valid[tap] & ~frame_drop[tap] & frame_active[tap] & ~(|frame_mask[tap]);
    end
  end

  // expand the pair bits into both directions
  always_comb begin
    older = '0;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        older[first][second] = order[pair_index(first, second)];
        older[second][first] = ~order[pair_index(first, second)];
      end
    end
  end

  // the admitted frame first, then the oldest classified
  always_comb begin
    for (int tap = 0; tap < PORTS; tap++) begin
      older_request[tap] = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        if (other != tap && bus_request[other] && older[other][tap]) begin
          older_request[tap] = 1'b1;
        end
      end
    end
    if (|(bus_request & frame_admit)) begin
      grant = bus_request & frame_admit;
    end else begin
      grant = bus_request & ~older_request;
    end
  end

  // select the granted word
  always_comb begin
    bus_next = '0;
    for (int tap = 0; tap < PORTS; tap++) begin
      if (grant[tap]) begin
        bus_next.valid = 1'b1;
        bus_next.tap = bus_next.tap | PORT_W'(tap);
        bus_next.mask = bus_next.mask | frame_mask[tap];
        bus_next.offset = bus_next.offset | stage_word[tap].offset;
        bus_next.data = bus_next.data | stage_word[tap].data;
        bus_next.last = bus_next.last | stage_word[tap].last;
        bus_next.error = bus_next.error | stage_word[tap].error;
        bus_next.overlong = bus_next.overlong | stage_word[tap].overlong;
        bus_next.be = bus_next.be | stage_word[tap].be;
      end
    end
  end

  assign stage_take = grant | sink_take;

  // queue frames that could not take their slots in their own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      waiting_domain <= '0;
      waiting_before <= '0;
    end else begin
      for (int tap = 0; tap < PORTS; tap++) begin
        if (cls_valid[tap] && !pick[tap]) begin
          waiting[tap] <= 1'b1;
          waiting_domain[tap] <= cls_domain[tap];
          for (int other = 0; other < PORTS; other++) begin
            waiting_before[tap][other] <= cls_valid[other] && !pick[other] && other > tap;
            if (waiting[other] && !pick[other]) begin
              waiting_before[other][tap] <= 1'b1;
            end
          end
        end else if (pick[tap] || cancel_wait[tap] || (frame_drop[tap] && !frame_active[tap])) begin
          waiting[tap] <= 1'b0;
        end
      end
    end
  end

  // follow each tap's frames from their slots to their last words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= '0;
      frame_mask <= '0;
      frame_admit <= '0;
      after_active <= '0;
      after_mask <= '0;
    end else begin
      for (int tap = 0; tap < PORTS; tap++) begin
        if (finish[tap]) begin
          frame_active[tap] <= after_active[tap];
          frame_mask[tap] <= after_mask[tap];
          frame_admit[tap] <= 1'b0;
          after_active[tap] <= 1'b0;
          after_mask[tap] <= '0;
        end
        if (cancel_held[tap]) begin
          if (after_active[tap] && !finish[tap]) begin
            after_active[tap] <= 1'b0;
            after_mask[tap] <= '0;
          end else begin
            frame_active[tap] <= 1'b0;
            frame_mask[tap] <= '0;
            frame_admit[tap] <= 1'b0;
          end
        end
        if (pick[tap]) begin
          if (frame_active[tap] && !(finish[tap] && !after_active[tap])) begin
            after_active[tap] <= 1'b1;
            after_mask[tap] <= got;
          end else begin
            frame_active[tap] <= 1'b1;
            frame_mask[tap] <= got;
            frame_admit[tap] <= admit_new;
          end
        end
      end
    end
  end

  // A frame moving up from after takes over that entry's order, and a picked
  // frame is younger than every held one. Only one frame is picked per cycle.
  always_comb begin
    for (int tap = 0; tap < PORTS; tap++) begin
      move_up[tap] = finish[tap] & after_active[tap];
      pick_after[tap] = pick[tap] & frame_active[tap] & ~(finish[tap] & ~after_active[tap]);
    end
    older_next = older;
    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < ENTRIES; second++) begin
        if (move_up[first] && second != first && second != first + PORTS) begin
          older_next[first][second] = older[first + PORTS][second];
          older_next[second][first] = older[second][first + PORTS];
        end
      end
    end
    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < PORTS; second++) begin
        if (move_up[first] && move_up[second] && first != second) begin
          older_next[first][second] = older[first + PORTS][second + PORTS];
        end
      end
    end
    for (int tap = 0; tap < PORTS; tap++) begin
      older_next[tap][tap + PORTS] = 1'b1;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pick[tap] && pick_after[tap] && entry != tap + PORTS) begin
          older_next[entry][tap + PORTS] = 1'b1;
          older_next[tap + PORTS][entry] = 1'b0;
        end
        if (pick[tap] && !pick_after[tap] && entry != tap) begin
          older_next[entry][tap] = 1'b1;
          older_next[tap][entry] = 1'b0;
        end
      end
    end
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        order_next[pair_index(first, second)] = older_next[first][second];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // track slots in use in every port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
    end else begin
      slot_used <= (slot_used & ~slot_free) | alloc_new;
    end
  end

  // register the bus and the events for the scheduler and the SRAM ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus <= '0;
      push_tap <= '0;
      push_mask <= '0;
      push_slot <= '0;
      finish_tap <= '0;
      finish_drop <= '0;
      cancel_tap <= '0;
      copy_dropped <= 1'b0;
    end else begin
      bus <= bus_next;
      push_tap <= pick;
      for (int tap = 0; tap < PORTS; tap++) begin
        push_mask[tap] <= pick[tap] ? got : '0;
        push_slot[tap] <= slot_first_index;
      end
      finish_tap <= finish;
      finish_drop <= finish & frame_drop;
      cancel_tap <= cancel_held;
      copy_dropped <= |(pick_want & ~slot_open);
    end
  end

endmodule
