module top_scoreboard #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist,

  input  logic [3:0]       port_upd_valid,
  input  logic [31:0]      port_upd_slot,
  input  logic [55:0]      port_upd_bytes,
  input  logic [3:0]       port_done_valid,
  input  logic [31:0]      port_done_slot,
  input  logic [3:2]       port_header_valid,
  input  logic [15:0]      port_header_slot,

  input  logic             config_post_valid,
  input  logic [7:0]       config_post_slot,
  input  logic [1:0]       config_post_queue,
  input  logic [1:0]       config_post_home,
  input  logic [9:0]       config_post_row,
  input  logic [13:0]      config_post_length,

  input  logic             post_bank,
  input  logic [3:2]       slice_down,

  input  logic             release_valid,
  input  logic [7:0]       release_slot,
  input  logic             release_error,
  input  logic [7:0]       refresh_slot,

  output logic [3:0]       upd_valid,
  output logic [31:0]      upd_slot,
  output logic [55:0]      upd_bytes,

  output logic             post_valid,
  output logic [7:0]       post_slot,
  output logic [1:0]       post_queue,
  output logic [1:0]       post_home,
  output logic [14:0]      post_remaining,
  output logic             post_error,

  output logic [SLOTS-1:0] refresh_select,
  output logic [14:0]      refresh_remaining,
  output logic             refresh_error,
  output logic [1:0]       refresh_home,
  output logic             refresh_bank,

  output logic [9:0]       command_row,
  output logic [13:0]      command_bytes
);

  // post and update collisions
  logic [3:0]  collide;
  logic [13:0] collide_bytes;
  logic [14:0] post_offset_next;
  logic        post_collide_bad_next;

  always_comb begin
    collide_bytes = '0;
    for (int p = 0; p < 4; p++) begin
      collide[p] = port_upd_valid[p] & ~mbist & (port_upd_slot[8*p +: 8] == config_post_slot);
      collide_bytes |= {14{collide[p]}} & port_upd_bytes[14*p +: 14];
    end
  end

  assign post_offset_next = {1'b0, config_post_length} - {1'b0, collide_bytes};
  assign post_collide_bad_next = |(collide & ~(4'b0001 << config_post_home));

  // input register
  logic [3:0]  done_valid;
  logic [31:0] done_slot;
  logic [3:2]  header_valid;
  logic [15:0] header_slot;
  logic [9:0]  post_row;
  logic [13:0] post_length;
  logic [14:0] post_offset;
  logic        post_collide_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
      done_valid <= '0;
      header_valid <= '0;
    end else begin
      upd_valid <= port_upd_valid & {4{~mbist}};
      done_valid <= port_done_valid & {4{~mbist}};
      header_valid <= port_header_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_slot <= port_upd_slot;
    upd_bytes <= port_upd_bytes;
    done_slot <= port_done_slot;
    header_slot <= port_header_slot;
    post_slot <= config_post_slot;
    post_queue <= config_post_queue;
    post_home <= config_post_home;
    post_row <= config_post_row;
    post_length <= config_post_length;
    post_offset <= post_offset_next;
    post_collide_bad <= post_collide_bad_next;
  end

  // slot numbers are split into two one-hot halves, before the input register for updates and posts, so that a slot matches with one gate
  localparam int GROUPS = (SLOTS + 15) / 16;

  logic [15:0]       upd_low      [4];
  logic [GROUPS-1:0] upd_high     [4];
  logic [15:0]       done_low     [4];
  logic [GROUPS-1:0] done_high    [4];
  logic [15:0]       header_low   [2];
  logic [GROUPS-1:0] header_high  [2];
  logic [15:0]       post_low;
  logic [GROUPS-1:0] post_high;
  logic [15:0]       release_low;
  logic [GROUPS-1:0] release_high;
  logic [15:0]       refresh_low;
  logic [GROUPS-1:0] refresh_high;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 4; p++) begin
        upd_low[p][i] <= rst_n & port_upd_valid[p] & ~mbist & (port_upd_slot[8*p +: 4] == 4'(i));
      end
      post_low[i] <= rst_n & config_post_valid & (config_post_slot[3:0] == 4'(i));
    end
    for (int i = 0; i < GROUPS; i++) begin
      for (int p = 0; p < 4; p++) begin
        upd_high[p][i] <= port_upd_slot[8*p+4 +: 4] == 4'(i);
      end
      post_high[i] <= config_post_slot[7:4] == 4'(i);
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 4; p++) begin
        done_low[p][i] = done_valid[p] & (done_slot[8*p +: 4] == 4'(i));
      end
      for (int k = 0; k < 2; k++) begin
        header_low[k][i] = header_valid[k+2] & (header_slot[8*k +: 4] == 4'(i));
      end
      release_low[i] = release_valid & (release_slot[3:0] == 4'(i));
      refresh_low[i] = refresh_slot[3:0] == 4'(i);
    end
    for (int i = 0; i < GROUPS; i++) begin
      for (int p = 0; p < 4; p++) begin
        done_high[p][i] = done_slot[8*p+4 +: 4] == 4'(i);
      end
      for (int k = 0; k < 2; k++) begin
        header_high[k][i] = header_slot[8*k+4 +: 4] == 4'(i);
      end
      release_high[i] = release_slot[7:4] == 4'(i);
      refresh_high[i] = refresh_slot[7:4] == 4'(i);
    end
  end

  // post operand
  logic [14:0] post_subtract;
  logic        post_down;

  assign post_subtract = 15'd0 - post_offset;
  assign post_down = post_home[1] & slice_down[{1'b1, post_home[0]}];

  // per-slot state
  logic [SLOTS-1:0]    post_select;
  logic [SLOTS-1:0]    post_taken;
  logic [SLOTS-1:0]    release_select;
  logic [SLOTS-1:0]    slot_error;
  logic [SLOTS-1:0]    slot_bank;
  logic [15*SLOTS-1:0] slot_remaining;
  logic [2*SLOTS-1:0]  slot_home;
  logic [10*SLOTS-1:0] slot_row;
  logic [14*SLOTS-1:0] slot_length;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        posted;
    logic        released;
    logic        retired;
    logic        error;
    logic [1:0]  source;
    logic [14:0] remaining;
    logic [9:0]  row;
    logic [13:0] length;
    logic        bank;

    logic [3:2]  seen;
    logic [3:2]  header_hit;
    logic        marked;
    logic [3:0]  update_hit;
    logic [3:0]  done_hit;
    logic        arrived;
    logic        known;
    logic        take_post;
    logic        any_update;
    logic        several;
    logic [1:0]  first_source;
    logic [1:0]  expected;
    logic        bad_source;
    logic        bad_post;
    logic        down_hit;
    logic        free_now;
    logic [14:0] subtract;
    logic [14:0] sum;
    logic        wrapped;
    logic        release_hit;
    logic        remaining_enable;
    logic        descriptor_enable;
    logic        remaining_clk;
    logic        descriptor_clk;

    assign post_select[s] = post_low[s%16] & post_high[s/16];
    assign release_hit = release_low[s%16] & release_high[s/16];
    assign release_select[s] = release_hit;
    assign refresh_select[s] = refresh_low[s%16] & refresh_high[s/16];

    assign header_hit[2] = header_low[0][s%16] & header_high[0][s/16];
    assign header_hit[3] = header_low[1][s%16] & header_high[1][s/16];

    always_comb begin
      subtract = {15{take_post}} & post_subtract;
      for (int p = 0; p < 4; p++) begin
        update_hit[p] = upd_low[p][s%16] & upd_high[p][s/16] & ~released & ~retired;
        done_hit[p] = done_low[p][s%16] & done_high[p][s/16];
        subtract |= {15{update_hit[p] & ~take_post}} & {1'b0, upd_bytes[14*p +: 14]};
      end
    end

    // a free slot that has seen updates holds minus its count
    assign arrived = ~posted & remaining[14];
    assign take_post = post_select[s] & ~posted & ~released;
    assign known = posted | arrived | take_post;
    assign any_update = |update_hit;
    assign several = (update_hit[0] & |update_hit[3:1]) | (update_hit[1] & |update_hit[3:2]) | (update_hit[2] & update_hit[3]);
    assign first_source = update_hit[0] ? 2'd0 : update_hit[1] ? 2'd1 : update_hit[2] ? 2'd2 : 2'd3;
    assign expected = take_post ? post_home : source;
    assign bad_source = known ? |(update_hit & ~(4'b0001 << expected)) : several;
    assign bad_post = take_post & arrived & (source != post_home);
    assign down_hit = posted & source[1] & slice_down[{1'b1, source[0]}];
    assign marked = ~posted & ~released & |(seen & slice_down);
    assign free_now = release_hit | (released & |done_hit);
    assign sum = remaining - subtract;

    // a count that passes the remainder's range turns its sign back, so the wrap itself sets the error
    assign wrapped = remaining[14] & ~sum[14] & (~take_post | post_offset[14]);

    assign remaining_enable = ~rst_n | free_now | take_post | any_update;
    assign descriptor_enable = take_post;

    tss_clock_gate u_remaining_gate (
      .clk         (clk),
      .enable      (remaining_enable),
      .test_enable (scan_en),
      .gated_clk   (remaining_clk)
    );

    tss_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_enable),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge remaining_clk) begin
      if (!rst_n || free_now) begin
        remaining <= '0;
      end else begin
        remaining <= sum;
      end
    end

    always_ff @(posedge descriptor_clk) begin
      row <= post_row;
      length <= post_length;
      bank <= post_bank;
    end

    always_ff @(posedge clk) begin
      if (take_post) begin
        source <= post_home;
      end else if (~posted & ~arrived & any_update) begin
        source <= first_source;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        posted <= 1'b0;
        released <= 1'b0;
        error <= 1'b0;
      end else begin
        if (release_hit) begin
          posted <= 1'b0;
          released <= ~release_error;
          error <= 1'b0;
        end else begin
          posted <= posted | take_post;
          released <= released & ~|done_hit;
          error <= (error | bad_source | bad_post | down_hit | marked | wrapped | (take_post & (post_collide_bad | post_down))) & ~free_now;
        end
      end
    end

    // after an error doorbell the retired tile's fragments can still arrive, so the slot
    // ignores their updates and headers until its next post
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retired <= 1'b0;
      end else if (release_hit) begin
        retired <= release_error;
      end else if (take_post) begin
        retired <= 1'b0;
      end
    end

    // headers at ports 2 and 3 since the slot was last freed. The clear wins, because a header
    // taken in the last cycle before sw_rst_n arrives in the cycle that retires its slot.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen <= '0;
      end else begin
        seen <= (seen | (header_hit & ~{2{retired}})) & ~{2{free_now}};
      end
    end

    assign post_taken[s] = take_post;
    assign slot_error[s] = error | marked;
    assign slot_bank[s] = bank;
    assign slot_remaining[15*s +: 15] = remaining;
    assign slot_home[2*s +: 2] = source;
    assign slot_row[10*s +: 10] = row;
    assign slot_length[14*s +: 14] = length;
  end

  assign post_valid = |post_taken;

  // reads by one-hot select
  logic [14:0] post_base;
  logic        post_base_error;
  logic [1:0]  post_base_source;
  logic        post_arrived;
  logic        post_wrapped;

  always_comb begin
    post_base = '0;
    post_base_error = 1'b0;
    post_base_source = '0;
    refresh_remaining = '0;
    refresh_error = 1'b0;
    refresh_home = '0;
    refresh_bank = 1'b0;
    command_row = '0;
    command_bytes = '0;
    for (int s = 0; s < SLOTS; s++) begin
      post_base |= {15{post_select[s]}} & slot_remaining[15*s +: 15];
      post_base_error |= post_select[s] & slot_error[s];
      post_base_source |= {2{post_select[s]}} & slot_home[2*s +: 2];
      refresh_remaining |= {15{refresh_select[s]}} & slot_remaining[15*s +: 15];
      refresh_error |= refresh_select[s] & (slot_error[s] | slot_remaining[15*s+14]);
      refresh_home |= {2{refresh_select[s]}} & slot_home[2*s +: 2];
      refresh_bank |= refresh_select[s] & slot_bank[s];
      command_row |= {10{release_select[s]}} & slot_row[10*s +: 10];
      command_bytes |= {14{release_select[s]}} & slot_length[14*s +: 14];
    end
  end

  // entry state of the posted slot; a count past the posted length shows as a negative remainder
  assign post_arrived = post_base[14];
  assign post_remaining = post_base + post_offset;
  assign post_wrapped = post_arrived & post_offset[14] & ~post_remaining[14];
  assign post_error = post_base_error | post_collide_bad | post_wrapped | (post_arrived & (post_base_source != post_home)) | post_down;

endmodule
