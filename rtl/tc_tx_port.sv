// Transmit port
module tc_tx_port (
  input  logic        clk,
  input  logic        rst_int_n,
  input  logic        tx_hold,
  input  logic        port_up,

  // words from the transmit crossbar
  input  logic        in_valid,
  input  logic        in_abort,
  input  logic [31:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [3:0]  in_be,
  output logic [2:0]  fill,
  output logic        start,
  output logic        cut,

  // MAC pins
  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sop,
  output logic        tx_eop,
  output logic [3:0]  tx_be,
  input  logic        tx_ready
);

  localparam int SKID = 3;

  typedef struct packed {
    logic [31:0] data;
    logic        sop;
    logic        eop;
    logic [3:0]  be;
  } word_t;

  word_t       skid [SKID];
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic        read_lap;
  logic        write_lap;
  logic [1:0]  skid_count;
  logic        stale;
  logic        frame_open;
  logic        abort_due;
  logic [1:0]  abort_ahead;
  logic        discard;
  logic [1:0]  up_count;

  logic        flush;
  logic        close;
  logic        settled;
  logic        take;
  logic        ring_send;
  logic        free;
  logic        open_after;
  logic        send_abort;
  logic        send_word;
  word_t       in_word;
  word_t       next_word;

  // count entries from the pointers, so that ready reaches only the read pointer's enable
  assign skid_count = 2'({1'b0, skid_write} - {1'b0, skid_read} + ((write_lap != read_lap) ? 3'd3 : 3'd0));

  // Sort the incoming word: a fallen port flushes, a token closes the copy behind the words
  // already held, and stray words are dropped. An engine learns of a fall a few cycles after
  // this port does, so after a fall a start word is taken only once the port has been up for
  // three cycles. Until then it can only belong to a copy that the scheduler aborts.
  assign flush = ~port_up;
  assign close = in_valid & in_abort & port_up;
  assign settled = up_count == 2'd3;
  assign take = in_valid & ~in_abort & port_up & (~discard | (in_sop & settled));
  assign in_word = '{data: in_data, sop: in_sop, eop: in_eop, be: in_be};

  // choose the next word from registers alone; ready only enables the load
  assign free = (~tx_valid | tx_ready) & ~tx_hold;
  assign open_after = tx_valid ? ~tx_eop : frame_open;
  assign send_abort = abort_due & (abort_ahead == 2'd0) & open_after;
  assign send_word = ~send_abort & ~flush & ((skid_count != 2'd0) | take);
  assign ring_send = free & send_word & (skid_count != 2'd0);
  always_comb begin
    case (skid_read)
      2'd0: next_word = skid[0];
      2'd1: next_word = skid[1];
      default: next_word = skid[2];
    endcase
    if (skid_count == 2'd0) begin
      next_word = in_word;
    end
  end

  // output register at the pins
  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_be <= '0;
      stale <= 1'b0;
    end else begin
      if (tx_hold) begin
        tx_valid <= 1'b0;
      end else if (free) begin
        tx_valid <= send_abort | send_word;
      end
      if (free && send_abort) begin
        tx_data <= '0;
        tx_sop <= 1'b1;
        tx_eop <= 1'b1;
        tx_be <= '0;
      end else if (free && send_word) begin
        tx_data <= next_word.data;
        tx_sop <= next_word.sop;
        tx_eop <= next_word.eop;
        tx_be <= next_word.be;
      end
      if (free) begin
        stale <= 1'b0;
      end else if (flush) begin
        stale <= tx_valid;
      end
    end
  end

  // skid ring: every taken word is written, and read at once when the output is free
  always_ff @(posedge clk) begin
    if (take) begin
      skid[skid_write] <= in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      skid_read <= '0;
      skid_write <= '0;
      read_lap <= 1'b0;
      write_lap <= 1'b0;
    end else if (flush) begin
      skid_read <= '0;
      skid_write <= '0;
      read_lap <= 1'b0;
      write_lap <= 1'b0;
    end else begin
      if (take) begin
        skid_write <= (skid_write == 2'(SKID - 1)) ? 2'd0 : skid_write + 2'd1;
        write_lap <= write_lap ^ (skid_write == 2'(SKID - 1));
      end
      if (free && send_word) begin
        skid_read <= (skid_read == 2'(SKID - 1)) ? 2'd0 : skid_read + 2'd1;
        read_lap <= read_lap ^ (skid_read == 2'(SKID - 1));
      end
    end
  end

  // MAC frame state; a reset leaves a frame possibly open, so it is closed first
  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      frame_open <= 1'b1;
      abort_due <= 1'b1;
      abort_ahead <= '0;
      discard <= 1'b0;
      up_count <= '0;
      start <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (tx_valid && tx_ready) begin
        frame_open <= ~tx_eop;
      end

      // owe an abort word after the words ahead of it
      if (flush) begin
        abort_due <= 1'b1;
        abort_ahead <= '0;
      end else if (close) begin
        abort_due <= 1'b1;
        abort_ahead <= skid_count - {1'b0, ring_send};
      end else if (abort_ahead != 2'd0) begin
        abort_ahead <= abort_ahead - {1'b0, ring_send};
      end else if (free) begin
        abort_due <= 1'b0;
      end

      discard <= ~port_up | (discard & ~(in_valid & (in_abort | (in_sop & settled))));
      if (!port_up) begin
        up_count <= '0;
      end else if (!settled) begin
        up_count <= up_count + 2'd1;
      end

      // Words accepted ahead of an owed abort word belong to the closed copy, so their start
      // word must not freeze the residence of the copy behind it.
      start <= tx_valid & tx_ready & tx_sop & ~tx_eop & ~stale & ~abort_due;

      // report a copy that loses words to a fall
      cut <= (~port_up & ((skid_count != 2'd0) | (tx_valid & ~tx_eop))) | (in_valid & ~in_abort & ~take);
    end
  end

  // Report the port full while an abort word is owed, so that the next copy's words wait behind
  // it. A later token can then only close the copy that the owed abort word already closes.
  assign fill = abort_due ? 3'd4 : {1'b0, skid_count} + {2'd0, tx_valid};

endmodule
