module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic         frag_last,

  input  logic         hold,
  input  logic         hold_ahead,

  output logic [255:0] beat_data,
  output logic         beat_payload,
  output logic         beat_end,
  output logic         beat_flush,
  output logic [9:0]   beat_row,
  output logic [4:0]   beat_offset,
  output logic [5:0]   beat_count,
  output logic [7:0]   beat_slot,
  output logic [13:0]  beat_bytes
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    IN_DATA,
    DISCARD
  } mode_t;

  logic         ready_q;
  logic         ready_prev_q;
  logic         ready_next;

  logic         pin_valid_q;
  logic [255:0] pin_data_q;
  logic         pin_last_q;
  logic         pin_clk;

  logic         skid_valid_q;
  logic         skid_valid_next;
  logic [255:0] skid_data_q;
  logic         skid_last_q;
  logic         skid_fragment_q;
  logic [9:0]   skid_beats_q;
  logic [5:0]   skid_tail_q;
  logic         skid_load;
  logic         skid_clk;

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         pop;

  mode_t        mode_q;
  mode_t        mode_next;
  logic [7:0]   slot_q;
  logic [13:0]  bytes_q;
  logic [4:0]   offset_q;
  logic [9:0]   row_q;
  logic [9:0]   beats_left_q;
  logic [5:0]   tail_q;
  logic         flush_due_q;

  logic [13:0]  pin_length;
  logic [15:0]  pin_end;
  logic         pin_fragment;
  logic [9:0]   pin_beats;
  logic [5:0]   pin_tail;
  logic         header_fragment;
  logic [13:0]  header_length;
  logic [9:0]   header_beats;
  logic [5:0]   header_tail;
  logic         final_beat;
  logic         data_end;
  logic         spill;

  // pin register, loaded only when a beat can transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      ready_prev_q <= 1'b0;
      pin_valid_q  <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      ready_prev_q <= ready_q;
      pin_valid_q  <= frag_valid & ready_prev_q;
    end
  end

  tss_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ready_prev_q),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_q <= frag_data;
    pin_last_q <= frag_last;
  end

  assign frag_ready = ready_q;

  // skid
  assign head_valid = skid_valid_q | pin_valid_q;
  assign head_data  = skid_valid_q ? skid_data_q : pin_data_q;
  assign head_last  = skid_valid_q ? skid_last_q : pin_last_q;
  assign pop        = head_valid & ~hold;

  assign skid_load       = pin_valid_q & (skid_valid_q ? pop : ~pop);
  assign skid_valid_next = skid_valid_q ? (~pop | pin_valid_q) : (pin_valid_q & ~pop);

  // a beat can still arrive two cycles after ready is decided, so ready follows
  // the hold predicted two cycles ahead and the state of the one skid entry
  assign ready_next = ~hold_ahead & ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  tss_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q     <= pin_data_q;
    skid_last_q     <= pin_last_q;
    skid_fragment_q <= pin_fragment;
    skid_beats_q    <= pin_beats;
    skid_tail_q     <= pin_tail;
  end

  // header decode, from the pin register and kept with the skid entry, so the
  // head select comes after it
  assign pin_length   = pin_data_q[45:32];
  assign pin_end      = {1'b0, pin_data_q[30:16]} + {2'b00, pin_length};
  assign pin_fragment = (pin_data_q[7:0] == 8'h01) & (pin_data_q[47:32] != 16'd0) & (pin_data_q[47:32] <= 16'd8192) & (pin_end <= 16'd32768);
  assign pin_beats    = 10'((15'(pin_length) + 15'd31) >> 5);
  assign pin_tail     = (pin_length[4:0] == 5'd0) ? 6'd32 : {1'b0, pin_length[4:0]};

  assign header_length   = head_data[45:32];
  assign header_fragment = skid_valid_q ? skid_fragment_q : pin_fragment;
  assign header_beats    = skid_valid_q ? skid_beats_q : pin_beats;
  assign header_tail     = skid_valid_q ? skid_tail_q : pin_tail;

  assign final_beat = beats_left_q == 10'd1;
  assign data_end   = head_last | final_beat;
  assign spill      = ({1'b0, offset_q} + beat_count) > 6'd32;

  // slot to the rotator
  assign beat_data    = head_data;
  assign beat_row     = row_q;
  assign beat_offset  = offset_q;
  assign beat_count   = final_beat ? tail_q : 6'd32;
  assign beat_flush   = flush_due_q;
  assign beat_payload = pop & (mode_q == IN_DATA);
  assign beat_slot    = (mode_q == WAIT_HEADER) ? head_data[15:8] : slot_q;
  assign beat_bytes   = (mode_q == WAIT_HEADER) ? header_length : bytes_q;

  always_comb begin
    beat_end  = 1'b0;
    mode_next = mode_q;
    case (mode_q)
      WAIT_HEADER: begin
        beat_end = header_fragment & head_last;
        if (head_last) begin
          mode_next = WAIT_HEADER;
        end else if (header_fragment) begin
          mode_next = IN_DATA;
        end else begin
          mode_next = DISCARD;
        end
      end
      IN_DATA: begin
        beat_end = data_end;
        if (head_last) begin
          mode_next = WAIT_HEADER;
        end else if (final_beat) begin
          mode_next = DISCARD;
        end
      end
      default: begin
        if (head_last) begin
          mode_next = WAIT_HEADER;
        end
      end
    endcase
    beat_end = beat_end & pop;
  end

  // fragment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q      <= WAIT_HEADER;
      flush_due_q <= 1'b0;
    end else if (!hold) begin
      flush_due_q <= beat_payload & data_end & spill;
      if (pop) begin
        mode_q <= mode_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (mode_q == WAIT_HEADER) & header_fragment) begin
      slot_q       <= head_data[15:8];
      bytes_q      <= header_length;
      offset_q     <= head_data[20:16];
      row_q        <= head_data[30:21];
      beats_left_q <= header_beats;
      tail_q       <= header_tail;
    end else if (beat_payload) begin
      row_q        <= row_q + 10'd1;
      beats_left_q <= beats_left_q - 10'd1;
    end
  end

endmodule
