module top_port #(
  parameter bit SWITCHED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         pwr_iso_en,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic         mbist_busy,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic         frag_last,

  output logic         rdo_valid,
  input  logic         rdo_ready,
  output logic [255:0] rdo_data,
  output logic         rdo_last,
  output logic [7:0]   rdo_slot,
  output logic [5:0]   rdo_bytes,
  output logic         rdo_abort,

  output logic         slice_frag_valid,
  input  logic         slice_frag_ready,
  output logic [255:0] slice_frag_data,
  output logic         slice_frag_last,
  input  logic         slice_upd_valid,
  input  logic [7:0]   slice_upd_slot,
  input  logic [13:0]  slice_upd_bytes,
  output logic         slice_cmd_valid,
  output logic [7:0]   slice_cmd_slot,
  output logic [9:0]   slice_cmd_row,
  output logic [13:0]  slice_cmd_bytes,
  input  logic         slice_cmd_credit,
  input  logic         slice_done_valid,
  input  logic [7:0]   slice_done_slot,
  input  logic         slice_rdo_valid,
  output logic         slice_rdo_ready,
  input  logic [255:0] slice_rdo_data,
  input  logic         slice_rdo_last,
  input  logic [7:0]   slice_rdo_slot,
  input  logic [5:0]   slice_rdo_bytes,
  input  logic [7:0]   slice_scan_out,
  output logic [7:0]   scan_out,

  input  logic         command_valid,
  input  logic [7:0]   command_slot,
  input  logic [9:0]   command_row,
  input  logic [13:0]  command_bytes,
  output logic [2:0]   command_space,
  output logic         upd_valid,
  output logic [7:0]   upd_slot,
  output logic [13:0]  upd_bytes,
  output logic         done_valid,
  output logic [7:0]   done_slot,
  output logic         header_valid,
  output logic [7:0]   header_slot,

  input  logic         bist_frag_valid,
  input  logic [255:0] bist_frag_data,
  input  logic         bist_frag_last,
  output logic         bist_frag_ready,
  input  logic         bist_cmd_valid,
  input  logic [9:0]   bist_cmd_row,
  input  logic [13:0]  bist_cmd_bytes,
  output logic         bist_cmd_ready,
  output logic         bist_rdo_valid,
  output logic [255:0] bist_rdo_data,
  output logic         bist_rdo_last,
  input  logic         bist_rdo_ready
);

  localparam int CLAMP_WIDTH = 314;
  localparam int LIST_DEPTH = 8;

  // clamps on every slice output
  logic [CLAMP_WIDTH-1:0] slice_out;
  logic [CLAMP_WIDTH-1:0] clamped;
  logic                   c_frag_ready;
  logic                   c_upd_valid;
  logic [7:0]             c_upd_slot;
  logic [13:0]            c_upd_bytes;
  logic                   c_cmd_credit;
  logic                   c_done_valid;
  logic [7:0]             c_done_slot;
  logic                   c_rdo_valid;
  logic [255:0]           c_rdo_data;
  logic                   c_rdo_last;
  logic [7:0]             c_rdo_slot;
  logic [5:0]             c_rdo_bytes;

  assign slice_out = {slice_frag_ready, slice_upd_valid, slice_upd_slot, slice_upd_bytes, slice_cmd_credit,
                      slice_done_valid, slice_done_slot, slice_rdo_valid, slice_rdo_data, slice_rdo_last,
                      slice_rdo_slot, slice_rdo_bytes, slice_scan_out};

  if (SWITCHED) begin : g_clamp
    tss_iso_clamp #(
      .WIDTH (CLAMP_WIDTH)
    ) u_clamp (
      .in     (slice_out),
      .iso_en (pwr_iso_en),
      .out    (clamped)
    );
  end else begin : g_through
    assign clamped = slice_out;
  end

  assign {c_frag_ready, c_upd_valid, c_upd_slot, c_upd_bytes, c_cmd_credit,
          c_done_valid, c_done_slot, c_rdo_valid, c_rdo_data, c_rdo_last,
          c_rdo_slot, c_rdo_bytes, scan_out} = clamped;

  // the first registers take the clamped outputs with no gate in front, to keep within the slice's output budget
  logic        up;
  logic        mbist;
  logic        ready_raw;
  logic        upd_raw;
  logic        credit_raw;
  logic        done_raw;
  logic [7:0]  done_raw_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
      mbist <= 1'b0;
    end else begin
      up <= port_rst_n;
      mbist <= mbist_en;
    end
  end

  always_ff @(posedge clk) begin
    ready_raw <= c_frag_ready;
    upd_raw <= c_upd_valid;
    upd_slot <= c_upd_slot;
    upd_bytes <= c_upd_bytes;
    credit_raw <= c_cmd_credit;
    done_raw <= c_done_valid;
    done_raw_slot <= c_done_slot;
  end

  assign upd_valid = upd_raw & up;

  // fragments
  logic ready_force;
  logic flush;

  assign frag_ready = (ready_raw | ready_force) & up & ~mbist;
  assign bist_frag_ready = ready_raw & up;
  assign slice_frag_valid = mbist_busy ? bist_frag_valid : frag_valid & ~flush;
  assign slice_frag_data = mbist_busy ? bist_frag_data : frag_data;
  assign slice_frag_last = mbist_busy ? bist_frag_last : frag_last;

  if (SWITCHED) begin : g_packet
    localparam logic [7:0] TYPE_DATA = 8'h01;

    logic open;
    logic fire;
    logic flush_next;

    // a packet cut by the slice reset is discarded through its last beat
    assign fire = frag_valid & frag_ready;
    assign flush_next = (~up & open) | (flush & ~(fire & frag_last));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open <= 1'b0;
        flush <= 1'b0;
        ready_force <= 1'b0;
        header_valid <= 1'b0;
      end else begin
        if (fire) begin
          open <= ~frag_last;
        end
        flush <= flush_next;
        ready_force <= flush_next & up;
        header_valid <= fire & ~open & (frag_data[7:0] == TYPE_DATA);
      end
    end

    // header slot for the failed marks
    always_ff @(posedge clk) begin
      header_slot <= frag_data[15:8];
    end
  end else begin : g_no_packet
    assign flush = 1'b0;
    assign ready_force = 1'b0;
    assign header_valid = 1'b0;
    assign header_slot = '0;
  end

  // commands and credits
  logic       command_take;
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic [3:0] list_count_next;

  assign command_take = mbist_busy ? bist_cmd_valid & bist_cmd_ready : command_valid;
  assign bist_cmd_ready = command_space[0];
  assign credits_next = credits - {2'b00, command_take} + {2'b00, credit_raw & up};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      slice_cmd_valid <= 1'b0;
      credits <= 3'd4;
      command_space <= '0;
    end else begin
      slice_cmd_valid <= command_take;
      credits <= credits_next;
      for (int k = 1; k <= 3; k++) begin
        command_space[k-1] <= (credits_next >= 3'(k)) & (4'(LIST_DEPTH) - list_count_next >= 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_cmd_slot <= mbist_busy ? 8'd0 : command_slot;
    slice_cmd_row <= mbist_busy ? bist_cmd_row : command_row;
    slice_cmd_bytes <= mbist_busy ? bist_cmd_bytes : command_bytes;
  end

  // read-out buffer; entries are written in turn while ready is high, and one that took no beat stays empty
  logic       write_index;
  logic       ready_q;
  logic [1:0] entry_valid;
  logic [1:0] delivered;
  logic [1:0] occupied;
  logic       read_index;
  logic       read_next;
  logic       head_full;
  logic       abort_show;
  logic       out_valid;
  logic       out_fire;
  logic       aborting_next;
  logic       write_next;
  logic [7:0] abort_slot;
  logic [511:0] entry_data;
  logic [1:0]   entry_last;
  logic [15:0]  entry_slot;
  logic [11:0]  entry_bytes;

  assign slice_rdo_ready = ready_q;
  assign occupied = entry_valid & ~delivered;
  assign head_full = occupied[read_index];
  assign out_valid = head_full | abort_show;
  assign out_fire = out_valid & (mbist_busy ? bist_rdo_ready : rdo_ready);
  assign write_next = write_index ^ ready_q;

  // the next head is chosen without the beat the slice may hand over now, which is known only after the edge
  always_comb begin
    if (ready_q) begin
      read_next = (occupied[~write_index] & ~(out_fire & read_index == ~write_index)) ? ~write_index : write_index;
    end else begin
      read_next = (head_full & ~out_fire) ? read_index : ~read_index;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_last;
    logic [7:0]   beat_slot;
    logic [5:0]   beat_bytes;

    tss_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ready_q & (write_index == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_valid <= c_rdo_valid;
      beat_data <= c_rdo_data;
      beat_last <= c_rdo_last;
      beat_slot <= c_rdo_slot;
      beat_bytes <= c_rdo_bytes;
    end

    assign entry_valid[e] = beat_valid;
    assign entry_data[256*e +: 256] = beat_data;
    assign entry_last[e] = beat_last;
    assign entry_slot[8*e +: 8] = beat_slot;
    assign entry_bytes[6*e +: 6] = beat_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      ready_q <= 1'b0;
      delivered <= 2'b11;
    end else begin
      write_index <= write_next;
      read_index <= read_next;
      ready_q <= ~(occupied[write_next] & ~(out_fire & read_index == write_next)) & up & ~aborting_next;
      for (int e = 0; e < 2; e++) begin
        if (ready_q && write_index == 1'(e)) begin
          delivered[e] <= 1'b0;
        end else if (out_fire && head_full && read_index == 1'(e)) begin
          delivered[e] <= 1'b1;
        end
      end
    end
  end

  assign rdo_valid = out_valid & ~mbist;
  // an aborted beat carries no bytes, so its data is left as the entry holds it
  assign rdo_data = read_index ? entry_data[511:256] : entry_data[255:0];
  assign rdo_last = abort_show | (entry_last[read_index] & entry_valid[read_index]);
  assign rdo_slot = abort_show ? abort_slot : entry_slot[8*read_index +: 8];
  assign rdo_bytes = abort_show ? 6'd0 : entry_bytes[6*read_index +: 6];
  assign rdo_abort = abort_show;
  assign bist_rdo_valid = out_valid;
  assign bist_rdo_data = rdo_data;
  assign bist_rdo_last = rdo_last;

  // completions
  logic       done_real;
  logic       done_made;
  logic [7:0] done_made_slot;

  assign done_real = done_raw & up;
  assign done_valid = done_real | done_made;
  assign done_slot = done_real ? done_raw_slot : done_made_slot;

  // outstanding tiles, outside the slice reset
  if (SWITCHED) begin : g_list
    logic [7:0] tile [LIST_DEPTH];
    logic [3:0] push_index;
    logic [3:0] pop_index;
    logic [3:0] done_index;
    logic [3:0] abort_end;
    logic [3:0] abort_end_next;
    logic [3:0] push_next;
    logic [3:0] pop_next;
    logic [3:0] done_ahead;
    logic [3:0] abort_ahead;
    logic [3:0] done_next;
    logic [1:0] kept;
    logic       abort_show_next;
    logic       push;
    logic       pop;
    logic       aborting;

    assign push = command_valid & ~mbist_busy;
    assign pop = out_fire & rdo_last & ~mbist;
    assign push_next = push_index + {3'd0, push};
    assign pop_next = pop_index + {3'd0, pop};
    assign list_count_next = push_next - pop_next;
    assign done_ahead = done_index - pop_index;
    assign abort_ahead = abort_end - pop_index;
    assign aborting = abort_ahead != '0;
    assign abort_end_next = !up ? push_next : aborting ? abort_end : pop_next;
    assign aborting_next = abort_end_next != pop_next;
    assign done_made = ~done_real & (done_ahead < abort_ahead);
    assign done_made_slot = tile[done_index[2:0]];
    assign done_next = done_index + {3'd0, (done_real & ~mbist) | done_made};

    // shown one cycle after the buffer empties with no beat arriving, so that the output leaves registers
    assign kept[0] = occupied[0] & ~(out_fire & head_full & ~read_index);
    assign kept[1] = occupied[1] & ~(out_fire & head_full & read_index);
    assign abort_show_next = aborting_next & (done_next != pop_next) & ~ready_q & ~|kept;

    always_ff @(posedge clk) begin
      if (push) begin
        tile[push_index[2:0]] <= command_slot;
      end
    end

    // slot of the aborted beat
    always_ff @(posedge clk) begin
      if (push && push_index == pop_next) begin
        abort_slot <= command_slot;
      end else begin
        abort_slot <= tile[pop_next[2:0]];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_index <= '0;
        pop_index <= '0;
        done_index <= '0;
        abort_end <= '0;
        abort_show <= 1'b0;
      end else begin
        push_index <= push_next;
        pop_index <= pop_next;
        done_index <= done_next;
        abort_end <= abort_end_next;
        abort_show <= abort_show_next;
      end
    end
  end else begin : g_no_list
    assign list_count_next = '0;
    assign aborting_next = 1'b0;
    assign done_made = 1'b0;
    assign done_made_slot = '0;
    assign abort_show = 1'b0;
    assign abort_slot = '0;
  end

endmodule
