// SRAM port
module tc_sram_port
  import tc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  write_bus_t                   bus,
  input  logic [PORTS-1:0]             push_tap,
  input  logic [PORTS-1:0]             push_here,
  input  logic [PORTS-1:0][SLOT_W-1:0] push_slot,
  input  logic [PORTS-1:0]             finish_tap,
  input  logic [PORTS-1:0]             finish_drop,
  input  logic [PORTS-1:0]             cancel_tap,
  input  logic [SLOTS-1:0]             slot_free,
  input  logic                         head_valid,
  input  logic [SLOT_W-1:0]            head_slot,
  input  logic                         read_enable,
  input  logic [ADDR_W-1:0]            read_address,
  output logic [31:0]                  read_data,
  output logic [SLOTS-1:0]             slot_ended,
  output logic [SLOTS-1:0]             slot_overlong,
  output logic [SLOTS-1:0]             slot_release,
  output slot_status_t                 status,
  output logic                         status_valid,
  output logic [SLOT_W-1:0]            status_slot,
  output logic                         write_fire,
  output logic [SLOT_W-1:0]            write_slot
);

  // slots held here by each tap's classified frames, oldest first
  logic [PORTS-1:0][1:0]                    tap_count;
  logic [PORTS-1:0][1:0]                    tap_valid;
  logic [PORTS-1:0][1:0][SLOT_W-1:0]        tap_slot;

  // per-slot status
  logic [SLOTS-1:0][5:0]                    slot_written;
  logic [SLOTS-1:0]                         slot_error;
  logic [SLOTS-1:0][3:0]                    slot_end_be;
  logic [SLOTS-1:0]                         slot_desc_written;

  // head copy and its descriptor
  logic                                     head_valid_q;
  logic [SLOT_W-1:0]                        head_slot_q;
  logic [3:0][31:0]                         desc_word;
  logic [3:0]                               desc_have;
  logic [SLOT_W-1:0]                        desc_tag;
  logic [3:0]                               fill_pending;
  logic [2:0]                               fill_tag_valid;
  logic [2:0]                               fill_tag_b;
  logic [2:0][1:0]                          fill_tag_word;

  // SRAM pin registers
  logic                                     a_enable;
  logic                                     a_write;
  logic                                     a_read;
  logic [ADDR_W-1:0]                        a_address;
  logic [31:0]                              a_write_data;
  logic [31:0]                              a_read_data;
  logic [31:0]                              a_dout;
  logic                                     b_enable;
  logic [ADDR_W-1:0]                        b_address;
  logic [31:0]                              b_dout;

  logic                                     write_hit;
  logic [SLOTS-1:0]                         write_select;
  logic [SLOTS-1:0]                         head_select;
  logic [ADDR_W-1:0]                        write_address;
  logic                                     head_desc_done;
  logic                                     head_change;
  logic [SLOT_W-1:0]                        snoop_slot;
  logic                                     snoop_fire;
  logic                                     desc_lost;
  logic [SLOTS-1:0]                         tag_select;
  logic [3:0]                               fill_need;
  logic                                     fill_fire;
  logic                                     fill_b;
  logic [1:0]                               fill_word;
  logic [ADDR_W-1:0]                        fill_address;
  logic [SLOTS-1:0]                         release_next;
  logic                                     table_enable;
  logic                                     table_clk;

  // slot of the word on the bus
  always_comb begin
    write_hit = 1'b0;
    write_slot = '0;
    for (int tap = 0; tap < PORTS; tap++) begin
      if (bus.tap == PORT_W'(tap)) begin
        write_hit = tap_valid[tap][0];
        write_slot = tap_slot[tap][0];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_select[slot] = write_slot == SLOT_W'(slot);
      head_select[slot] = head_slot_q == SLOT_W'(slot);
    end
    write_fire = bus.valid & bus.mask[PORT] & write_hit & ~(|(write_select & slot_free));
    write_address = {write_slot, 5'd0} + {2'd0, write_slot, 3'd0} + {3'd0, bus.offset};
  end

  // release the slot of a dropped frame, and of a cancelled one, the tap's youngest
  always_comb begin
    release_next = '0;
    for (int tap = 0; tap < PORTS; tap++) begin
      logic       youngest;
      youngest = tap_count[tap] == 2'd2;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (finish_drop[tap] && tap_valid[tap][0] && tap_slot[tap][0] == SLOT_W'(slot)) begin
          release_next[slot] = 1'b1;
        end
        if (cancel_tap[tap] && tap_valid[tap][youngest] && tap_slot[tap][youngest] == SLOT_W'(slot)) begin
          release_next[slot] = 1'b1;
        end
      end
    end
  end

  // gate the slot tables
  assign table_enable = write_fire | (|slot_free) | (|push_tap) | (|finish_tap) | (|cancel_tap);

  tc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  // follow each tap's frames; a freed slot takes no more words
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= '0;
      tap_valid <= '0;
      tap_slot <= '0;
    end else begin
      for (int tap = 0; tap < PORTS; tap++) begin
        logic                   pop;
        logic                   cancel;
        logic [1:0]             kept;
        logic [1:0]             valid;
        logic [1:0][SLOT_W-1:0] slot_of;
        pop = finish_tap[tap] & (tap_count[tap] != 2'd0);
        cancel = cancel_tap[tap] & (tap_count[tap] != {1'b0, pop});
        kept = tap_count[tap] - {1'b0, pop} - {1'b0, cancel};
        valid = tap_valid[tap];
        slot_of = tap_slot[tap];
        if (pop) begin
          valid = {1'b0, valid[1]};
          slot_of[0] = slot_of[1];
        end
        if (cancel) begin
          valid[kept[0]] = 1'b0;
        end
        if (push_tap[tap]) begin
          valid[kept[0]] = push_here[tap];
          slot_of[kept[0]] = push_slot[tap];
        end
        for (int entry = 0; entry < 2; entry++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_free[slot] && slot_of[entry] == SLOT_W'(slot)) begin
              valid[entry] = 1'b0;
            end
          end
        end
        tap_count[tap] <= kept + {1'b0, push_tap[tap]};
        tap_valid[tap] <= valid;
        tap_slot[tap] <= slot_of;
      end
    end
  end

  // record what each slot holds
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
      slot_ended <= '0;
      slot_error <= '0;
      slot_overlong <= '0;
      slot_end_be <= '0;
      slot_desc_written <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_free[slot]) begin
          slot_written[slot] <= '0;
          slot_ended[slot] <= 1'b0;
          slot_error[slot] <= 1'b0;
          slot_overlong[slot] <= 1'b0;
          slot_end_be[slot] <= '0;
          slot_desc_written[slot] <= 1'b0;
        end else if (write_fire && write_select[slot]) begin
          if (bus.offset < OFFSET_W'(DESC_WORDS)) begin
            if (bus.offset == OFFSET_W'(DESC_WORDS - 1)) begin
              slot_desc_written[slot] <= 1'b1;
            end
          end else begin
            slot_written[slot] <= bus.offset - OFFSET_W'(DESC_WORDS - 1);
          end
          if (bus.last) begin
            slot_ended[slot] <= 1'b1;
            slot_error[slot] <= bus.error;
            slot_overlong[slot] <= bus.overlong;
            slot_end_be[slot] <= bus.be;
          end
        end
      end
    end
  end

  // fetch descriptor words of the head that the snoop missed
  assign head_desc_done = |(head_select & slot_desc_written);
  assign head_change = (head_valid != head_valid_q) | (head_slot != head_slot_q) | (|(head_select & slot_free));

  // Snoop the descriptor of the head, or with no head yet of the slot that the
  // scheduler is about to name, since a new frame's first descriptor words are
  // written before its slot reaches the head registers. The words are kept
  // while the head is the slot they belong to.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      tag_select[slot] = desc_tag == SLOT_W'(slot);
    end
    if (head_valid_q) begin
      snoop_slot = head_slot_q;
    end else if (head_valid) begin
      snoop_slot = head_slot;
    end else begin
      snoop_slot = write_slot;
    end
    snoop_fire = write_fire & (write_slot == snoop_slot) & (bus.offset < OFFSET_W'(DESC_WORDS));
    desc_lost = (|(tag_select & slot_free))
              | (head_change & ~(head_valid & (head_slot == desc_tag)));
  end

  // A saturated write bus can keep port A busy for hundreds of cycles, so a
  // missed word is also read through port B in a cycle without an engine
  // read. Engine reads keep port B, because the crossbar returns their data
  // at a fixed delay.
  always_comb begin
    fill_need = ~desc_have & ~fill_pending & {4{head_valid_q & head_desc_done & ~head_change & (desc_tag == head_slot_q)}};
    fill_fire = (|fill_need) & (~write_fire | ~read_enable);
    fill_b = write_fire;
    fill_word = 2'd0;
    for (int word = DESC_WORDS - 1; word >= 0; word--) begin
      if (fill_need[word]) begin
        fill_word = 2'(word);
      end
    end
    fill_address = {head_slot_q, 5'd0} + {2'd0, head_slot_q, 3'd0} + {7'd0, fill_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_slot_q <= '0;
      desc_have <= '0;
      desc_tag <= '0;
      fill_pending <= '0;
      fill_tag_valid <= '0;
      fill_tag_b <= '0;
      fill_tag_word <= '0;
    end else begin
      head_valid_q <= head_valid;
      head_slot_q <= head_slot;
      fill_tag_valid <= {fill_tag_valid[1:0], fill_fire};
      fill_tag_b <= {fill_tag_b[1:0], fill_b};
      fill_tag_word <= {fill_tag_word[1:0], fill_word};

      // follow the snooped slot, and drop its words when the head moves elsewhere
      if (snoop_fire && (desc_lost || write_slot != desc_tag)) begin
        desc_tag <= write_slot;
        desc_have <= 4'b0001 << bus.offset[1:0];
      end else if (desc_lost) begin
        desc_tag <= head_slot;
        desc_have <= '0;
      end else begin
        if (fill_tag_valid[2] && !head_change) begin
          desc_have[fill_tag_word[2]] <= 1'b1;
        end
        if (snoop_fire) begin
          desc_have[bus.offset[1:0]] <= 1'b1;
        end
      end

      if (head_change) begin
        fill_pending <= '0;
        fill_tag_valid <= '0;
      end else begin
        if (fill_fire) begin
          fill_pending[fill_word] <= 1'b1;
        end
        if (fill_tag_valid[2]) begin
          fill_pending[fill_tag_word[2]] <= 1'b0;
        end
      end
    end
  end

  // descriptor words, from a snooped write or a read through either port
  always_ff @(posedge clk) begin
    for (int word = 0; word < DESC_WORDS; word++) begin
      if (fill_tag_valid[2] && fill_tag_word[2] == 2'(word)) begin
        desc_word[word] <= fill_tag_b[2] ? read_data : a_read_data;
      end
      if (snoop_fire && bus.offset == OFFSET_W'(word)) begin
        desc_word[word] <= bus.data;
      end
    end
  end

  // port A: bus writes first, descriptor reads in free cycles; port B: engine
  // reads first, descriptor reads while port A writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_read <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      a_enable <= write_fire | fill_fire;
      a_write <= write_fire;
      a_read <= fill_fire & ~fill_b;
      b_enable <= read_enable | (fill_fire & fill_b);
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      a_address <= write_address;
    end else begin
      a_address <= fill_address;
    end
    a_write_data <= bus.data;
    if (read_enable) begin
      b_address <= read_address;
    end else begin
      b_address <= fill_address;
    end
  end

  // read data registers take the SRAM outputs with no logic between
  always_ff @(posedge clk) begin
    a_read_data <= a_dout;
    read_data <= b_dout;
  end

  tc_sram_512x32 u_sram (
    .clk          (clk),
    .a_enable     (a_enable),
    .a_write      (a_write),
    .a_read       (a_read),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_read_data  (a_dout),
    .b_enable     (b_enable),
    .b_address    (b_address),
    .b_read_data  (b_dout)
  );

  // slots released by dropped frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= release_next;
    end
  end

  // head copy status for the engines and the scheduler
  always_comb begin
    status.written = '0;
    status.ended = 1'b0;
    status.error = 1'b0;
    status.overlong = 1'b0;
    status.end_be = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_select[slot]) begin
        status.written = status.written | slot_written[slot];
        status.ended = status.ended | slot_ended[slot];
        status.error = status.error | slot_error[slot];
        status.overlong = status.overlong | slot_overlong[slot];
        status.end_be = status.end_be | slot_end_be[slot];
      end
    end
    status.desc_valid = head_valid_q & (&desc_have[1:0]) & (desc_tag == head_slot_q);
    status.cf_valid = head_valid_q & (&desc_have[3:2]) & (desc_tag == head_slot_q);
    status.desc = {desc_word[0], desc_word[1], desc_word[2], desc_word[3]};
  end

  assign status_valid = head_valid_q;
  assign status_slot = head_slot_q;

endmodule
