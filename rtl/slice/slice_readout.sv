module slice_readout (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          cmd_valid,
  input  logic [7:0]    cmd_slot,
  input  logic [9:0]    cmd_row,
  input  logic [13:0]   cmd_bytes,
  output logic          cmd_credit,

  output logic          done_valid,
  output logic [7:0]    done_slot,

  output logic          rdo_valid,
  input  logic          rdo_ready,
  output logic [255:0]  rdo_data,
  output logic          rdo_last,
  output logic [7:0]    rdo_slot,
  output logic [5:0]    rdo_bytes,

  output logic          ro_valid,
  output logic [9:0]    ro_row,
  output logic          ro_start,
  input  logic          ro_grant,

  input  logic [1023:0] bank_data
);

  // in-flight reads: bank control, macro, capture, channel
  localparam int FLIGHT = 4;

  logic [7:0]   queue_slot_q [4];
  logic [9:0]   queue_row_q [4];
  logic [9:0]   queue_beats_q [4];
  logic [5:0]   queue_tail_q [4];
  logic [2:0]   queue_count_q;
  logic [1:0]   queue_read_q;
  logic [1:0]   queue_write_q;
  logic         queue_push;
  logic [9:0]   start_beats;
  logic [5:0]   start_tail;

  logic [1:0]   tile_valid_q;
  logic [7:0]   tile_slot_q [2];
  logic [9:0]   tile_row_q [2];
  logic [9:0]   tile_beats_q [2];
  logic [5:0]   tile_tail_q [2];
  logic [1:0]   tile_done_q;

  logic [9:0]   deliver_row_q;
  logic [9:0]   deliver_left_q;
  logic [2:0]   deliver_tag_q;

  logic         issue_second_q;
  logic [9:0]   issue_row_q;
  logic [9:0]   issue_left_q;
  logic [9:0]   issue_left_next;
  logic         issue_active_next;
  logic         issue_last_next;
  logic         issue_active_q;
  logic         issue_last_q;
  logic [2:0]   issue_tag_q;
  logic         pause_q;

  logic         start;
  logic         resume;
  logic         promote;
  logic         finish_issue;
  logic         fire_done;
  logic         accept;
  logic         rewind;
  logic         rewind_q;
  logic         last_waiting;
  logic         arrive_match;
  logic         out_free;

  logic [FLIGHT-1:0]      flight_valid_q;
  logic [FLIGHT-1:0][1:0] flight_bank_q;
  logic [FLIGHT-1:0][2:0] flight_tag_q;

  logic [255:0] west_q;
  logic [255:0] east_q;
  logic [255:0] south_q;
  logic         south_valid_q;
  logic         south_last_q;
  logic [7:0]   south_slot_q;
  logic [5:0]   south_bytes_q;
  logic         south_move;
  logic         south_space;
  logic         west_clk;
  logic         east_clk;
  logic         south_clk;

  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic [7:0]   out_slot_q;
  logic [5:0]   out_bytes_q;
  logic         out_clk;

  logic         credit_q;
  logic         done_q;
  logic [7:0]   done_slot_q;

  // command queue
  assign queue_push = cmd_valid & (queue_count_q != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 3'd0;
      queue_read_q  <= 2'd0;
      queue_write_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, start};
      if (queue_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (start) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot_q[queue_write_q]  <= cmd_slot;
      queue_row_q[queue_write_q]   <= cmd_row;
      queue_beats_q[queue_write_q] <= 10'((15'(cmd_bytes) + 15'd31) >> 5);
      queue_tail_q[queue_write_q]  <= (cmd_bytes[4:0] == 5'd0) ? 6'd32 : {1'b0, cmd_bytes[4:0]};
    end
  end

  assign start_beats = queue_beats_q[queue_read_q];
  assign start_tail  = queue_tail_q[queue_read_q];

  // output stage, where the south register and the output register form a two-beat buffer
  assign out_free     = ~out_valid_q | rdo_ready;
  assign south_move   = south_valid_q & out_free;
  assign south_space  = ~south_valid_q | out_free;
  assign arrive_match = flight_valid_q[FLIGHT-1] & tile_valid_q[0] & (flight_tag_q[FLIGHT-1] == deliver_tag_q);
  assign accept       = arrive_match & south_space;
  assign rewind       = arrive_match & ~south_space;
  assign last_waiting = arrive_match & (deliver_left_q == 10'd1);
  assign promote      = last_waiting & south_space;

  // the window holds the tile being delivered and at most one tile behind it.
  // a beat that finds both output registers held is dropped, and one cycle later issue
  // starts again from the oldest beat not delivered. issue moves on to another
  // tile only while no promotion can happen, which keeps rdo_ready off this path.
  assign finish_issue = ~issue_active_q;
  assign resume       = finish_issue & ~issue_second_q & tile_valid_q[1] & ~last_waiting;
  assign start        = (queue_count_q != 3'd0) & finish_issue & ~tile_valid_q[1] & ~last_waiting;
  assign fire_done    = ro_grant & issue_last_q & ~tile_done_q[issue_second_q];

  assign ro_valid = issue_active_q & ~pause_q;
  assign ro_row   = issue_row_q;
  assign ro_start = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid_q   <= 2'b00;
      tile_done_q    <= 2'b00;
      issue_second_q <= 1'b0;
      issue_left_q   <= 10'd0;
      issue_active_q <= 1'b0;
      issue_last_q   <= 1'b0;
      issue_tag_q    <= 3'd0;
      deliver_left_q <= 10'd0;
      deliver_tag_q  <= 3'd0;
      pause_q        <= 1'b0;
      rewind_q       <= 1'b0;
    end else begin
      pause_q  <= south_valid_q & ~out_free;
      rewind_q <= rewind;

      if (fire_done) begin
        tile_done_q[issue_second_q] <= 1'b1;
      end

      if (accept) begin
        deliver_tag_q  <= deliver_tag_q + 3'd1;
        deliver_left_q <= deliver_left_q - 10'd1;
      end

      if (promote) begin
        tile_valid_q   <= {1'b0, tile_valid_q[1]};
        tile_done_q    <= {1'b0, tile_done_q[1] | (fire_done & issue_second_q)};
        deliver_left_q <= tile_beats_q[1];
        issue_second_q <= 1'b0;
      end

      issue_left_q   <= issue_left_next;
      issue_active_q <= issue_active_next;
      issue_last_q   <= issue_last_next;
      if (rewind_q) begin
        issue_second_q <= 1'b0;
        issue_tag_q    <= deliver_tag_q;
      end else if (ro_grant) begin
        issue_tag_q <= issue_tag_q + 3'd1;
      end else if (resume) begin
        issue_second_q <= 1'b1;
      end else if (start) begin
        issue_second_q <= tile_valid_q[0];
      end

      if (start) begin
        if (!tile_valid_q[0]) begin
          tile_valid_q[0] <= 1'b1;
          tile_done_q[0]  <= 1'b0;
          deliver_left_q  <= start_beats;
        end else begin
          tile_valid_q[1] <= 1'b1;
          tile_done_q[1]  <= 1'b0;
        end
      end
    end
  end

  // the grant arrives last, so the flags for each case are formed ahead of it
  always_comb begin
    if (rewind_q) begin
      issue_left_next   = deliver_left_q;
      issue_active_next = deliver_left_q != 10'd0;
      issue_last_next   = deliver_left_q == 10'd1;
    end else if (ro_grant) begin
      issue_left_next   = issue_left_q - 10'd1;
      issue_active_next = ~issue_last_q;
      issue_last_next   = issue_left_q == 10'd2;
    end else if (resume) begin
      issue_left_next   = tile_beats_q[1];
      issue_active_next = 1'b1;
      issue_last_next   = tile_beats_q[1] == 10'd1;
    end else if (start) begin
      issue_left_next   = start_beats;
      issue_active_next = 1'b1;
      issue_last_next   = start_beats == 10'd1;
    end else begin
      issue_left_next   = issue_left_q;
      issue_active_next = issue_active_q;
      issue_last_next   = issue_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      deliver_row_q <= deliver_row_q + 10'd1;
    end
    if (promote) begin
      tile_slot_q[0]  <= tile_slot_q[1];
      tile_row_q[0]   <= tile_row_q[1];
      tile_beats_q[0] <= tile_beats_q[1];
      tile_tail_q[0]  <= tile_tail_q[1];
      deliver_row_q   <= tile_row_q[1];
    end
    if (rewind_q) begin
      issue_row_q <= deliver_row_q;
    end else if (ro_grant) begin
      issue_row_q <= issue_row_q + 10'd1;
    end else if (resume) begin
      issue_row_q <= tile_row_q[1];
    end else if (start) begin
      issue_row_q <= queue_row_q[queue_read_q];
    end
    if (start) begin
      if (!tile_valid_q[0]) begin
        tile_slot_q[0]  <= queue_slot_q[queue_read_q];
        tile_row_q[0]   <= queue_row_q[queue_read_q];
        tile_beats_q[0] <= start_beats;
        tile_tail_q[0]  <= start_tail;
        deliver_row_q   <= queue_row_q[queue_read_q];
      end else begin
        tile_slot_q[1]  <= queue_slot_q[queue_read_q];
        tile_row_q[1]   <= queue_row_q[queue_read_q];
        tile_beats_q[1] <= start_beats;
        tile_tail_q[1]  <= start_tail;
      end
    end
  end

  // credit and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      credit_q <= start;
      done_q   <= fire_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_done) begin
      done_slot_q <= tile_slot_q[issue_second_q];
    end
  end

  assign cmd_credit = credit_q;
  assign done_valid = done_q;
  assign done_slot  = done_slot_q;

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[FLIGHT-2:0], ro_grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank_q <= {flight_bank_q[FLIGHT-2:0], issue_row_q[1:0]};
    flight_tag_q  <= {flight_tag_q[FLIGHT-2:0], issue_tag_q};
  end

  // channel registers, west for banks 0 and 1, east for banks 2 and 3
  tss_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (flight_valid_q[FLIGHT-2] & ~flight_bank_q[FLIGHT-2][1]),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  tss_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (flight_valid_q[FLIGHT-2] & flight_bank_q[FLIGHT-2][1]),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_q <= flight_bank_q[FLIGHT-2][0] ? bank_data[256 +: 256] : bank_data[0 +: 256];
  end

  always_ff @(posedge east_clk) begin
    east_q <= flight_bank_q[FLIGHT-2][0] ? bank_data[768 +: 256] : bank_data[512 +: 256];
  end

  // south edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid_q <= 1'b0;
      out_valid_q   <= 1'b0;
    end else begin
      south_valid_q <= accept | (south_valid_q & ~out_free);
      out_valid_q   <= south_move | (out_valid_q & ~rdo_ready);
    end
  end

  tss_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_q       <= flight_bank_q[FLIGHT-1][1] ? east_q : west_q;
    south_last_q  <= deliver_left_q == 10'd1;
    south_slot_q  <= tile_slot_q[0];
    south_bytes_q <= (deliver_left_q == 10'd1) ? tile_tail_q[0] : 6'd32;
  end

  // output register
  tss_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (south_move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q  <= south_q;
    out_last_q  <= south_last_q;
    out_slot_q  <= south_slot_q;
    out_bytes_q <= south_bytes_q;
  end

  assign rdo_valid = out_valid_q;
  assign rdo_data  = out_data_q;
  assign rdo_last  = out_last_q;
  assign rdo_slot  = out_slot_q;
  assign rdo_bytes = out_bytes_q;

endmodule
