module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic         frag_last,

  input  logic         admit,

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

  mode_t        mode_q;
  mode_t        mode_next;
  logic [7:0]   slot_q;
  logic [13:0]  bytes_q;
  logic [4:0]   offset_q;
  logic [9:0]   row_q;
  logic [9:0]   beats_left_q;
  logic [5:0]   tail_q;
  logic         flush_due_q;

  logic [15:0]  header_end;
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

  // every beat taken moves on in the next cycle, so the beat that arrives after
  // ready falls needs no skid register. ready is decided two cycles ahead of the
  // beats it admits, from the queue space that the combiner reports.
  assign ready_next = admit;

  // header decode
  assign header_length   = pin_data_q[45:32];
  assign header_end      = {1'b0, pin_data_q[30:16]} + {2'b00, header_length};
  assign header_fragment = (pin_data_q[7:0] == 8'h01) & (pin_data_q[47:32] != 16'd0) & (pin_data_q[47:32] <= 16'd8192) & (header_end <= 16'd32768);
  assign header_beats    = 10'((15'(header_length) + 15'd31) >> 5);
  assign header_tail     = (header_length[4:0] == 5'd0) ? 6'd32 : {1'b0, header_length[4:0]};

  assign final_beat = beats_left_q == 10'd1;
  assign data_end   = pin_last_q | final_beat;
  assign spill      = ({1'b0, offset_q} + beat_count) > 6'd32;

  // slot to the rotator
  assign beat_data    = pin_data_q;
  assign beat_row     = row_q;
  assign beat_offset  = offset_q;
  assign beat_count   = final_beat ? tail_q : 6'd32;
  assign beat_flush   = flush_due_q;
  assign beat_payload = pin_valid_q & (mode_q == IN_DATA);
  assign beat_slot    = (mode_q == WAIT_HEADER) ? pin_data_q[15:8] : slot_q;
  assign beat_bytes   = (mode_q == WAIT_HEADER) ? header_length : bytes_q;

  always_comb begin
    beat_end  = 1'b0;
    mode_next = mode_q;
    case (mode_q)
      WAIT_HEADER: begin
        beat_end = header_fragment & pin_last_q;
        if (pin_last_q) begin
          mode_next = WAIT_HEADER;
        end else if (header_fragment) begin
          mode_next = IN_DATA;
        end else begin
          mode_next = DISCARD;
        end
      end
      IN_DATA: begin
        beat_end = data_end;
        if (pin_last_q) begin
          mode_next = WAIT_HEADER;
        end else if (final_beat) begin
          mode_next = DISCARD;
        end
      end
      default: begin
        if (pin_last_q) begin
          mode_next = WAIT_HEADER;
        end
      end
    endcase
    beat_end = beat_end & pin_valid_q;
  end

  // fragment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q      <= WAIT_HEADER;
      flush_due_q <= 1'b0;
    end else begin
      flush_due_q <= beat_payload & data_end & spill;
      if (pin_valid_q) begin
        mode_q <= mode_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid_q & (mode_q == WAIT_HEADER) & header_fragment) begin
      slot_q       <= pin_data_q[15:8];
      bytes_q      <= header_length;
      offset_q     <= pin_data_q[20:16];
      row_q        <= pin_data_q[30:21];
      beats_left_q <= header_beats;
      tail_q       <= header_tail;
    end else if (beat_payload) begin
      row_q        <= row_q + 10'd1;
      beats_left_q <= beats_left_q - 10'd1;
    end
  end

endmodule
