module top_release #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       upd_valid,
  input  logic [31:0]      upd_slot,
  input  logic [55:0]      upd_bytes,

  input  logic             post_valid,
  input  logic [7:0]       post_slot,
  input  logic [1:0]       post_queue,
  input  logic [1:0]       post_home,
  input  logic             post_bank,
  input  logic [14:0]      post_remaining,
  input  logic             post_error,

  output logic [7:0]       refresh_slot,
  input  logic [SLOTS-1:0] refresh_select,
  input  logic [14:0]      refresh_remaining,
  input  logic             refresh_error,
  input  logic [1:0]       refresh_home,
  input  logic             refresh_bank,

  input  logic [3:2]       slice_down,
  input  logic [3:0]       queue_enable,
  input  logic             doorbell_space,
  input  logic [11:0]      command_space,

  input  logic [9:0]       release_row,
  input  logic [13:0]      release_bytes,

  output logic             release_valid,
  output logic [1:0]       release_queue,
  output logic [7:0]       release_slot,
  output logic             release_error,

  output logic             word_read_valid,
  output logic [1:0]       word_read_queue,
  output logic [7:0]       word_read_slot,
  output logic             word_read_bank,
  output logic [3:0]       head_from_post,

  output logic [3:0]       command_valid,
  output logic [7:0]       command_slot,
  output logic [9:0]       command_row,
  output logic [13:0]      command_bytes
);

  logic [3:0]  head_valid;
  logic [7:0]  head_slot      [4];
  logic [14:0] head_remaining [4];
  logic        head_error     [4];
  logic [1:0]  head_home      [4];
  logic        head_bank      [4];
  logic [3:0]  next_valid;
  logic [3:0]  next_stale;
  logic [7:0]  next_slot      [4];
  logic [3:0]  after_valid;
  logic [3:0]  after_pending;
  logic [7:0]  after_slot     [4];
  logic [7:0]  tail           [4];

  logic [1:0]  release_home;
  logic [3:0]  advanced;
  logic [3:0]  ahead [4];
  logic [3:0]  eligible;
  logic [3:0]  pick;
  logic [3:0]  credit_ok;

  // list links
  logic [7:0]       pointer_read;
  logic [7:0]       post_tail;
  logic             append;
  logic [8*SLOTS-1:0] slot_link;

  assign post_tail = tail[post_queue];
  assign append = post_valid & head_valid[post_queue];

  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic       link_clk;
    logic [7:0] link;

    tss_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (append & (post_tail == 8'(s))),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= post_slot;
    end

    assign slot_link[8*s +: 8] = link;
  end

  always_comb begin
    pointer_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pointer_read |= {8{refresh_select[s]}} & slot_link[8*s +: 8];
    end
  end

  // refresh slot of the stale next
  logic [7:0] stale_slot [4];

  always_ff @(posedge clk) begin
    refresh_slot <= stale_slot[0] | stale_slot[1] | stale_slot[2] | stale_slot[3];
  end

  // credits with commands in flight
  for (genvar h = 0; h < 4; h++) begin : g_credit
    logic in_release;

    assign in_release = release_valid & ~release_error & (release_home == 2'(h));

    always_comb begin
      case ({in_release, command_valid[h]})
        2'b00:   credit_ok[h] = command_space[3*h];
        2'b11:   credit_ok[h] = command_space[3*h+2];
        default: credit_ok[h] = command_space[3*h+1];
      endcase
    end
  end

  // queues
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [14:0] next_remaining;
    logic        next_error;
    logic [1:0]  next_home;
    logic        next_bank;

    logic        post_here;
    logic [3:0]  head_match;
    logic [3:0]  head_final;
    logic [3:0]  head_source;
    logic        head_good;
    logic        head_bad;
    logic [13:0] head_bytes;
    logic [14:0] head_left;
    logic        head_error_new;

    logic [14:0] next_base_remaining;
    logic        next_base_error;
    logic [1:0]  next_base_home;
    logic        next_base_bank;
    logic [3:0]  next_match;
    logic [3:0]  next_source;
    logic [13:0] next_bytes;
    logic [14:0] next_left;
    logic        next_error_new;

    logic [7:0]  after_now;
    logic        after_is_tail;

    assign post_here = post_valid & (post_queue == 2'(q));

    // wakeup compare on the head
    always_comb begin
      head_bytes = '0;
      for (int p = 0; p < 4; p++) begin
        head_match[p] = upd_valid[p] & (upd_slot[8*p +: 8] == head_slot[q]);
        head_final[p] = upd_bytes[14*p +: 14] == head_remaining[q][13:0];
        head_source[p] = head_home[q] == 2'(p);
        head_bytes |= {14{head_match[p]}} & upd_bytes[14*p +: 14];
      end
    end

    // eligibility
    logic head_open;
    logic head_credit;
    logic head_failed;
    logic head_now;

    assign head_open = head_valid[q] & queue_enable[q] & doorbell_space;
    assign head_credit = credit_ok[head_home[q]];
    assign head_failed = head_error[q] | head_remaining[q][14];
    assign head_now = head_failed | ((head_remaining[q] == '0) & head_credit);
    assign head_good = |(head_match & head_final & head_source);
    assign head_bad = |(head_match & ~head_source);
    assign eligible[q] = head_open & (head_now | (head_credit & head_good & ~head_bad));

    assign head_left = head_remaining[q] - {1'b0, head_bytes};
    // a negative remainder is kept as an error, since later updates can wrap it back
    assign head_error_new = head_error[q] | head_remaining[q][14] | head_bad | (head_home[q][1] & slice_down[{1'b1, head_home[q][0]}]);

    // next, refreshed in the cycle after it was loaded from the list
    assign next_base_remaining = next_stale[q] ? refresh_remaining : next_remaining;
    assign next_base_error = next_stale[q] ? refresh_error : next_error | next_remaining[14];
    assign next_base_home = next_stale[q] ? refresh_home : next_home;
    assign next_base_bank = next_stale[q] ? refresh_bank : next_bank;

    always_comb begin
      next_bytes = '0;
      for (int p = 0; p < 4; p++) begin
        next_match[p] = upd_valid[p] & (upd_slot[8*p +: 8] == next_slot[q]);
        next_source[p] = next_base_home == 2'(p);
        next_bytes |= {14{next_match[p]}} & upd_bytes[14*p +: 14];
      end
    end

    assign next_left = next_base_remaining - {1'b0, next_bytes};
    assign next_error_new = next_base_error | |(next_match & ~next_source) | (next_base_home[1] & slice_down[{1'b1, next_base_home[0]}]);

    assign after_now = after_pending[q] ? pointer_read : after_slot[q];
    assign after_is_tail = after_now == tail[q];
    assign stale_slot[q] = {8{pick[q] & next_valid[q] & after_valid[q]}} & after_now;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[q] <= 1'b0;
        next_valid[q] <= 1'b0;
        next_stale[q] <= 1'b0;
        after_valid[q] <= 1'b0;
        after_pending[q] <= 1'b0;
      end else if (pick[q]) begin
        head_valid[q] <= next_valid[q] | post_here;
        next_valid[q] <= next_valid[q] & (after_valid[q] | post_here);
        next_stale[q] <= next_valid[q] & after_valid[q];
        after_valid[q] <= next_valid[q] & after_valid[q] & (~after_is_tail | post_here);
        after_pending[q] <= next_valid[q] & after_valid[q] & ~after_is_tail;
      end else if (!head_valid[q]) begin
        head_valid[q] <= post_here;
      end else begin
        next_valid[q] <= next_valid[q] | post_here;
        next_stale[q] <= 1'b0;
        after_valid[q] <= after_valid[q] | (next_valid[q] & post_here);
        after_pending[q] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pick[q]) begin
        if (next_valid[q]) begin
          head_slot[q] <= next_slot[q];
          head_remaining[q] <= next_left;
          head_error[q] <= next_error_new;
          head_home[q] <= next_base_home;
          head_bank[q] <= next_base_bank;
        end else begin
          head_slot[q] <= post_slot;
          head_remaining[q] <= post_remaining;
          head_error[q] <= post_error;
          head_home[q] <= post_home;
          head_bank[q] <= post_bank;
        end
        if (after_valid[q]) begin
          next_slot[q] <= after_now;
        end else begin
          next_slot[q] <= post_slot;
          next_remaining <= post_remaining;
          next_error <= post_error;
          next_home <= post_home;
          next_bank <= post_bank;
        end
        if (after_is_tail) begin
          after_slot[q] <= post_slot;
        end
      end else if (!head_valid[q]) begin
        head_slot[q] <= post_slot;
        head_remaining[q] <= post_remaining;
        head_error[q] <= post_error;
        head_home[q] <= post_home;
        head_bank[q] <= post_bank;
      end else begin
        head_remaining[q] <= head_left;
        head_error[q] <= head_error_new;
        if (next_valid[q]) begin
          next_remaining <= next_left;
          next_error <= next_error_new;
          next_home <= next_base_home;
          next_bank <= next_base_bank;
          after_slot[q] <= after_valid[q] ? after_now : post_slot;
        end else begin
          next_slot[q] <= post_slot;
          next_remaining <= post_remaining;
          next_error <= post_error;
          next_home <= post_home;
          next_bank <= post_bank;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (post_here) begin
        tail[q] <= post_slot;
      end
    end

    assign head_from_post[q] = post_here & ~head_valid[q];
  end

  // round robin; ahead[q] holds the queues that come before q
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pick[q] = eligible[q] & ~|(eligible & ahead[q]);
    end
  end

  // release register
  logic       pick_any;
  logic [1:0] pick_queue;
  logic [7:0] pick_slot;
  logic       pick_error;
  logic [1:0] pick_home;

  always_comb begin
    pick_slot = '0;
    pick_error = 1'b0;
    pick_home = '0;
    pick_queue = '0;
    for (int q = 0; q < 4; q++) begin
      pick_slot |= {8{pick[q]}} & head_slot[q];
      pick_error |= pick[q] & (head_error[q] | head_remaining[q][14]);
      pick_home |= {2{pick[q]}} & head_home[q];
      pick_queue |= {2{pick[q]}} & 2'(q);
    end
  end

  assign pick_any = |pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      advanced <= '0;
      for (int q = 0; q < 4; q++) begin
        ahead[q] <= (4'b0001 << q) - 4'd1;
      end
    end else begin
      release_valid <= pick_any;
      advanced <= pick;
      if (pick_any) begin
        for (int q = 0; q < 4; q++) begin
          for (int r = 0; r < 4; r++) begin
            ahead[q][r] <= 2'(r - 1 - pick_queue) < 2'(q - 1 - pick_queue);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    release_queue <= pick_queue;
    release_slot <= pick_slot;
    release_error <= pick_error;
    release_home <= pick_home;
  end

  // head word read
  always_comb begin
    word_read_valid = 1'b0;
    word_read_queue = '0;
    word_read_slot = '0;
    word_read_bank = 1'b0;
    for (int q = 0; q < 4; q++) begin
      word_read_valid |= advanced[q] & head_valid[q];
      word_read_queue |= {2{advanced[q]}} & 2'(q);
      word_read_slot |= {8{advanced[q]}} & head_slot[q];
      word_read_bank |= advanced[q] & head_bank[q];
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
    end else begin
      command_valid <= {4{release_valid & ~release_error}} & (4'b0001 << release_home);
    end
  end

  always_ff @(posedge clk) begin
    command_slot <= release_slot;
    command_row <= release_row;
    command_bytes <= release_bytes;
  end

endmodule
