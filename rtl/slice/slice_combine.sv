module slice_combine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  output logic          admit,

  input  logic          ingress_valid,
  input  logic [1:0]    ingress_bank,
  input  logic          ahead_valid,
  input  logic [9:0]    ahead_row,

  input  logic [255:0]  in_data,
  input  logic          in_payload,
  input  logic          in_end,
  input  logic          in_flush,
  input  logic          in_spill,
  input  logic [9:0]    in_row,
  input  logic [31:0]   in_cover_high,
  input  logic [31:0]   in_cover_low,
  input  logic [7:0]    in_slot,
  input  logic [13:0]   in_bytes,

  output logic          upd_valid,
  output logic [7:0]    upd_slot,
  output logic [13:0]   upd_bytes,

  input  logic          ro_valid,
  input  logic [9:0]    ro_row,
  input  logic          ro_start,
  output logic          ro_grant,

  output logic [7:0]    bank_ce,
  output logic [3:0]    bank_we,
  output logic [31:0]   bank_addr,
  output logic [1023:0] bank_wdata,
  output logic [127:0]  bank_keep
);

  // three entries per bank. admission counts at most LIMIT rows queued or on their way to
  // a bank, which cannot overflow it because writes go ahead of read-out reads.
  localparam int DEPTH = 3;
  localparam int LIMIT = DEPTH - 1;

  typedef enum logic [1:0] {
    IDLE,
    GAP,
    WRITE
  } phase_t;

  logic [255:0]  carry_data_q;
  logic [31:0]   carry_mask_q;
  logic [9:0]    carry_row_q;
  logic          carry_valid_q;
  logic [9:0]    carry_row_next;
  logic          carry_hit_q;
  logic          carry_hit;
  logic          carry_whole_q;
  logic [31:0]   carry_load;

  logic [255:0]  row_data;
  logic [31:0]   row_mask;
  logic          row_merge;
  logic          row_whole;
  logic [1:0]    row_partial;
  logic [1:0]    row_halves;
  logic          row_enqueue;
  logic [1:0]    row_bank;

  logic          clear_valid_q;
  logic [9:0]    clear_row_q;
  logic [31:0]   written_word [32];
  logic [31:0]   lookup_word_q;
  logic [31:0]   lookup_forward;
  logic [31:0]   set_onehot_q;
  logic [31:0]   clear_onehot;
  logic          written_bit;

  logic          end_valid_q;
  logic [7:0]    end_slot_q;
  logic [13:0]   end_bytes_q;
  logic          upd_valid_q;
  logic [7:0]    upd_slot_q;
  logic [13:0]   upd_bytes_q;

  logic [3:0]    bank_admit;
  logic [3:0]    grant;

  // row merge
  assign carry_row_next = in_payload ? (in_spill ? in_row + 10'd1 : in_row) : carry_row_q;

  // the hit is compared one slot early, against the row that this slot leaves in the carry
  always_ff @(posedge clk) begin
    carry_hit_q <= carry_row_next == ahead_row;
  end

  assign carry_hit = carry_valid_q & carry_hit_q;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      row_data[8*c +: 8] = (in_payload & in_cover_high[c]) ? in_data[8*c +: 8] : carry_data_q[8*c +: 8];
    end
  end

  assign row_mask = (in_payload ? in_cover_high : 32'd0) | (carry_hit ? carry_mask_q : 32'd0);

  // each 16-byte half of a row is its own macro, so a write enables only the halves
  // that it touches and merges only a half that it covers in part, and only while the
  // row may hold live bytes outside the mask
  assign row_halves     = {|row_mask[31:16], |row_mask[15:0]};
  assign row_partial[0] = row_halves[0] & ~(&row_mask[15:0]);
  assign row_partial[1] = row_halves[1] & ~(&row_mask[31:16]);
  assign row_whole      = ~written_bit | (&row_mask) | (carry_hit & carry_whole_q);
  assign row_merge      = (|row_partial) & ~row_whole;
  assign row_enqueue    = in_payload | in_flush;
  assign row_bank       = in_row[1:0];

  // realignment carry, which is also the copy of the last row written
  for (genvar c = 0; c < 32; c++) begin : g_carry
    logic       byte_clk;
    logic [7:0] byte_q;

    assign carry_load[c] = in_payload & (in_spill | in_cover_high[c]);

    tss_clock_gate u_gate (
      .clk         (clk),
      .enable      (carry_load[c]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      byte_q <= in_data[8*c +: 8];
    end

    assign carry_data_q[8*c +: 8] = byte_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid_q <= 1'b0;
    end else if (in_payload) begin
      carry_valid_q <= 1'b1;
    end else if (clear_valid_q & (clear_row_q == carry_row_q)) begin
      carry_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_payload) begin
      carry_row_q  <= carry_row_next;
      carry_mask_q <= in_spill ? in_cover_low : row_mask;
    end
  end

  // set while the copy holds every live byte of its row, so that a hit needs no merge read.
  // a spill moves the copy to a row whose other bytes are not known.
  always_ff @(posedge clk) begin
    if (row_enqueue) begin
      carry_whole_q <= row_whole & ~(in_payload & in_spill);
    end
  end

  // read-out clears a row one cycle after its read is granted, to keep the clear
  // off the grant path. a late clear can only cost an extra merge read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= ro_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (ro_grant) begin
      clear_row_q <= ro_row;
    end
  end

  // written bits, with the bit of the next row decoded one slot early
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      set_onehot_q[k] <= ahead_row[4:0] == 5'(k);
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      clear_onehot[k] = clear_row_q[4:0] == 5'(k);
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_written
    logic        set_here;
    logic        clear_here;
    logic        word_clk;
    logic [31:0] word_q;

    assign set_here   = row_enqueue & (in_row[9:5] == 5'(w));
    assign clear_here = clear_valid_q & (clear_row_q[9:5] == 5'(w));

    tss_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_here | clear_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= 32'd0;
      end else begin
        word_q <= (word_q | (set_here ? set_onehot_q : 32'd0)) & ~(clear_here ? clear_onehot : 32'd0);
      end
    end

    assign written_word[w] = word_q;
  end

  // a row set in this cycle is not yet in the array when the next beat looks it up
  assign lookup_forward = (row_enqueue & (in_row[9:5] == ahead_row[9:5])) ? set_onehot_q : 32'd0;

  always_ff @(posedge clk) begin
    lookup_word_q <= written_word[ahead_row[9:5]] | lookup_forward;
  end

  assign written_bit = lookup_word_q[in_row[4:0]];

  // arrival update, one slot after the end so that a flush row goes with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= end_valid_q;
      end_valid_q <= in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_end) begin
      end_slot_q  <= in_slot;
      end_bytes_q <= in_bytes;
    end
    if (end_valid_q) begin
      upd_slot_q  <= end_slot_q;
      upd_bytes_q <= end_bytes_q;
    end
  end

  assign upd_valid = upd_valid_q;
  assign upd_slot  = upd_slot_q;
  assign upd_bytes = upd_bytes_q;

  // bank write queues and access scheduling
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0]              count_q;
    logic [2:0]              count_next;
    logic [2:0]              count_enqueued;
    logic [2:0]              count_coming;
    logic                    over;
    logic                    merge_alone;
    logic [DEPTH-1:0]        head_q;
    logic [DEPTH-1:0]        tail_q;
    logic [DEPTH-1:0]        second;
    logic [DEPTH-1:0]        third;
    logic [1:0]              retire;
    logic [1:0]              leaving;
    logic                    skip_q;
    logic [2:0]              older_q;
    phase_t                  phase_q;
    logic                    ahead_q;
    logic [DEPTH-1:0]        present_q;
    logic                    present_merge_q;

    logic [DEPTH-1:0][255:0] entry_data;
    logic [DEPTH-1:0][31:0]  entry_mask;
    logic [DEPTH-1:0][7:0]   entry_addr;
    logic [DEPTH-1:0]        entry_merge;
    logic [DEPTH-1:0][1:0]   entry_halves;
    logic [DEPTH-1:0]        entry_same;
    logic [DEPTH-1:0]        previous;
    logic [7:0]              previous_addr;
    logic                    same_previous;
    logic                    use_second;
    logic                    queue_using;

    logic                    enqueue;
    logic                    have_head;
    logic                    have_second;
    logic                    head_merge;
    logic                    second_merge;
    logic                    same_row;
    logic                    readout_ok;
    logic                    do_write;
    logic                    do_read_head;
    logic                    do_read_second;
    logic                    do_write_second;
    logic                    do_readout;
    logic                    second_plain;
    logic [255:0]            present_data;
    logic [31:0]             present_mask;
    logic [7:0]              head_addr;
    logic [7:0]              second_addr;
    logic [1:0]              head_halves;
    logic [1:0]              second_halves;

    assign enqueue = row_enqueue & (row_bank == 2'(b));

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         entry_clk;
      logic [255:0] data_q;
      logic [31:0]  mask_q;
      logic [7:0]   addr_q;
      logic         merge_q;
      logic [1:0]   halves_q;
      logic         same_q;

      tss_clock_gate u_gate (
        .clk         (clk),
        .enable      (enqueue & tail_q[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q   <= row_data;
        mask_q   <= row_mask;
        addr_q   <= in_row[9:2];
        merge_q  <= row_merge;
        halves_q <= row_halves;
        same_q   <= same_previous;
      end

      assign entry_data[e]   = data_q;
      assign entry_mask[e]   = mask_q;
      assign entry_addr[e]   = addr_q;
      assign entry_merge[e]  = merge_q;
      assign entry_halves[e] = halves_q;
      assign entry_same[e]   = same_q;
    end

    // each entry records whether it writes the same row as the entry before it,
    // so the scheduler needs no address compare
    assign previous = {tail_q[0], tail_q[DEPTH-1:1]};

    always_comb begin
      previous_addr = 8'd0;
      for (int e = 0; e < DEPTH; e++) begin
        previous_addr = previous_addr | (previous[e] ? entry_addr[e] : 8'd0);
      end
    end

    assign same_previous = previous_addr == in_row[9:2];

    // one-hot pointers
    assign second = {head_q[DEPTH-2:0], head_q[DEPTH-1]};
    assign third  = {second[DEPTH-2:0], second[DEPTH-1]};

    always_comb begin
      head_merge    = 1'b0;
      second_merge  = 1'b0;
      same_row      = 1'b0;
      head_addr     = 8'd0;
      second_addr   = 8'd0;
      head_halves   = 2'd0;
      second_halves = 2'd0;
      present_data  = 256'd0;
      present_mask  = 32'd0;
      for (int e = 0; e < DEPTH; e++) begin
        head_merge    = head_merge | (head_q[e] & entry_merge[e]);
        second_merge  = second_merge | (second[e] & entry_merge[e]);
        same_row      = same_row | (second[e] & entry_same[e]);
        head_addr     = head_addr | (head_q[e] ? entry_addr[e] : 8'd0);
        second_addr   = second_addr | (second[e] ? entry_addr[e] : 8'd0);
        head_halves   = head_halves | (head_q[e] ? entry_halves[e] : 2'd0);
        second_halves = second_halves | (second[e] ? entry_halves[e] : 2'd0);
        present_data  = present_data | (present_q[e] ? entry_data[e] : 256'd0);
        present_mask  = present_mask | (present_q[e] ? entry_mask[e] : 32'd0);
      end
    end

    assign have_head    = count_q != 3'd0;
    assign have_second  = count_q > 3'd1;
    assign second_plain = have_second & ~second_merge & ~same_row;
    assign readout_ok   = ro_valid & (ro_row[1:0] == 2'(b)) & (older_q == 3'd0);

    // writes and merges go ahead of read-out reads, so a bank with rows queued retires
    // one at least every three cycles, and the read-out takes the slots left idle. a merge
    // reads in one slot and writes two slots later, and the slot between carries the
    // plain write ahead of it or behind it, or a read-out read.
    always_comb begin
      do_write        = 1'b0;
      do_read_head    = 1'b0;
      do_read_second  = 1'b0;
      do_write_second = 1'b0;
      do_readout      = 1'b0;
      case (phase_q)
        WRITE: begin
          do_write = 1'b1;
        end
        GAP: begin
          if (ahead_q) begin
            do_write = 1'b1;
          end else if (second_plain) begin
            do_write_second = 1'b1;
          end else begin
            do_readout = readout_ok;
          end
        end
        default: begin
          if (have_head & ~head_merge & have_second & second_merge & ~same_row) begin
            do_read_second = 1'b1;
          end else if (have_head & ~head_merge) begin
            do_write = 1'b1;
          end else if (have_head) begin
            do_read_head = 1'b1;
          end else begin
            do_readout = readout_ok;
          end
        end
      endcase
    end

    assign retire = do_write ? ((phase_q == WRITE) & skip_q ? 2'd2 : 2'd1) : 2'd0;

    // admission counts the rows queued or in the two stages before the queue, less those
    // that retire now, and a merge in its gap slot, which writes in the next cycle for
    // certain. beats already admitted can add at most two rows in three slots.
    assign count_enqueued = count_q + {2'd0, enqueue};
    assign count_coming   = count_enqueued + {2'd0, ahead_valid & (ahead_row[1:0] == 2'(b))} + {2'd0, ingress_valid & (ingress_bank == 2'(b))};
    assign count_next     = count_enqueued - {1'b0, retire};

    // a merge read from a queue of one also counts as leaving, because it writes two cycles
    // on, unless a merge enters behind it. a search over the slot sequences that the ingress
    // can produce finds no overflow with this credit, and finds one when merges that follow
    // each other get it too.
    assign merge_alone = (count_q == 3'd1) & head_merge & ~(enqueue & row_merge);

    // only the idle bank's write decision comes late, so leaving is formed by phase
    always_comb begin
      case (phase_q)
        WRITE: begin
          leaving = skip_q ? 2'd2 : 2'd1;
        end
        GAP: begin
          leaving = ahead_q ? 2'd2 : 2'd1;
        end
        default: begin
          leaving = {1'b0, do_write | merge_alone};
        end
      endcase
    end

    always_comb begin
      case (leaving)
        2'd2: begin
          over = count_coming >= 3'(LIMIT + 3);
        end
        2'd1: begin
          over = count_coming >= 3'(LIMIT + 2);
        end
        default: begin
          over = count_coming >= 3'(LIMIT + 1);
        end
      endcase
    end

    assign bank_admit[b] = ~over;

    assign grant[b] = do_readout;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 3'd0;
        head_q  <= DEPTH'(1);
        tail_q  <= DEPTH'(1);
        older_q <= 3'd0;
        phase_q <= IDLE;
        ahead_q <= 1'b0;
        skip_q  <= 1'b0;
      end else begin
        count_q <= count_next;
        if (retire == 2'd2) begin
          head_q <= third;
        end else if (retire == 2'd1) begin
          head_q <= second;
        end
        if (enqueue) begin
          tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
        end
        if (ro_start) begin
          older_q <= count_q - {1'b0, retire};
        end else if (older_q > {1'b0, retire}) begin
          older_q <= older_q - {1'b0, retire};
        end else begin
          older_q <= 3'd0;
        end
        case (phase_q)
          WRITE: begin
            phase_q <= IDLE;
          end
          GAP: begin
            phase_q <= WRITE;
            skip_q  <= do_write_second;
          end
          default: begin
            if (do_read_head | do_read_second) begin
              phase_q <= GAP;
              ahead_q <= do_read_second;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (do_write | do_write_second) begin
        present_q       <= do_write_second ? second : head_q;
        present_merge_q <= phase_q == WRITE;
      end
    end

    // bank request
    assign use_second  = (phase_q == GAP) ? ~ahead_q : ((phase_q == IDLE) & have_head & ~head_merge & have_second & second_merge & ~same_row);
    assign queue_using = (phase_q == WRITE) | ((phase_q == GAP) & (ahead_q | second_plain)) | ((phase_q == IDLE) & have_head);

    assign bank_ce[2*b +: 2]        = {2{do_read_head | do_read_second | do_readout}} | (do_write ? head_halves : 2'd0) | (do_write_second ? second_halves : 2'd0);
    assign bank_we[b]               = do_write | do_write_second;
    assign bank_addr[8*b +: 8]      = queue_using ? (use_second ? second_addr : head_addr) : ro_row[9:2];
    assign bank_wdata[256*b +: 256] = present_data;
    assign bank_keep[32*b +: 32]    = present_merge_q ? ~present_mask : 32'd0;
  end

  assign ro_grant = |grant;

  assign admit = &bank_admit;

endmodule
