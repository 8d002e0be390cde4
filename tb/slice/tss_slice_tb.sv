`timescale 1ns/1ps

module tss_slice_tb;

  localparam int CREDITS = 4;
  localparam int ROWS = 1024;
  localparam int STAGING_BYTES = 32 * ROWS;
  localparam int MAX_LENGTH = 8192;
  localparam int SLOTS = 256;
  localparam int UPDATE_EDGES = 4;
  localparam int RESET_CYCLES = 16;
  // outputs may take three more edges to settle, for reset stages inside the slice
  localparam int RESET_STAGES = 3;
  localparam int STALL_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 10;

  typedef enum int {TILE_FREE, TILE_FILLING, TILE_FILLED, TILE_READING} tile_state_t;
  typedef enum int {PACKET_DATA, PACKET_TYPE, PACKET_LENGTH, PACKET_PAST_END} packet_kind_t;
  typedef enum int {VALID_ALWAYS, VALID_RANDOM, VALID_TOGGLE} valid_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_BURSTS} ready_mode_t;
  typedef enum int {ORDER_FORWARD, ORDER_REVERSE, ORDER_SHUFFLE} order_t;
  typedef enum int {TRAFFIC_RANDOM, TRAFFIC_SPLIT_ROW, TRAFFIC_SPLIT_TILE} traffic_t;

  typedef struct {
    packet_kind_t kind;
    int slot;
    int address;
    int length;
    int packet_type;
    int payload_beats;
    int phase;
  } packet_t;

  typedef struct {
    int accept_edge;
    int slot;
    int length;
    bit late;
    bit merged;
  } update_t;

  typedef struct {
    int slot;
    int row;
    int length;
    int beats;
    int beat;
    bit done;
    int done_cycle;
    bit checked;
  } readout_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         frag_valid = 1'b0;
  wire          frag_ready;
  logic [255:0] frag_data = '0;
  logic         frag_last = 1'b0;
  wire          upd_valid;
  wire  [7:0]   upd_slot;
  wire  [13:0]  upd_bytes;
  logic         cmd_valid = 1'b0;
  logic [7:0]   cmd_slot = '0;
  logic [9:0]   cmd_row = '0;
  logic [13:0]  cmd_bytes = '0;
  wire          cmd_credit;
  wire          done_valid;
  wire  [7:0]   done_slot;
  wire          rdo_valid;
  logic         rdo_ready = 1'b0;
  wire  [255:0] rdo_data;
  wire          rdo_last;
  wire  [7:0]   rdo_slot;
  wire  [5:0]   rdo_bytes;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  tss_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data),
    .frag_last  (frag_last),
    .upd_valid  (upd_valid),
    .upd_slot   (upd_slot),
    .upd_bytes  (upd_bytes),
    .cmd_valid  (cmd_valid),
    .cmd_slot   (cmd_slot),
    .cmd_row    (cmd_row),
    .cmd_bytes  (cmd_bytes),
    .cmd_credit (cmd_credit),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .rdo_valid  (rdo_valid),
    .rdo_ready  (rdo_ready),
    .rdo_data   (rdo_data),
    .rdo_last   (rdo_last),
    .rdo_slot   (rdo_slot),
    .rdo_bytes  (rdo_bytes),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real   period_ns;
  string test;
  int    seed;
  int    cycle;
  int    errors;
  bit    finished;

  // staging model
  logic [7:0] planned [STAGING_BYTES];
  logic [7:0] staged [STAGING_BYTES];
  bit         known [STAGING_BYTES];
  int         row_owner [ROWS];

  // tiles, one per live slot
  tile_state_t tile_state [SLOTS];
  int          tile_row [SLOTS];
  int          tile_length [SLOTS];
  int          tile_updates_due [SLOTS];
  int          tile_command_cycle [SLOTS];
  int          tile_update_cycle [SLOTS];
  bit          tile_last_merged [SLOTS];
  bit          tile_dummy [SLOTS];
  int          live_tiles;
  int          slot_cursor;

  packet_t  pool [$];
  update_t  updates [$];
  readout_t reads [$];
  int       command_queue [$];
  int       reads_done;
  int       credits;

  // sender
  logic [255:0] beats [$];
  packet_t      current;
  bit           sending;
  bit           offering;
  bit           ready_seen;

  // reset tracking
  bit rst_now;
  int low_run;
  int reset_release;
  bit dummy_due;

  // run settings
  valid_mode_t valid_mode;
  ready_mode_t ready_mode;
  traffic_t    traffic;
  int  valid_percent;
  int  ready_percent;
  int  burst_left;
  bit  burst_high;
  int  illegal_percent;
  int  target_live;
  int  tiles_wanted;
  int  tiles_started;
  int  command_delay_max;
  bit  generating;
  int  phase;
  int  split_base;

  // throughput windows of the boundary run
  int  phase_first [3];
  int  phase_last [3];
  bit  accepted [];
  bit  starved [];

  // statistics
  int last_progress;
  int beats_in;
  int packets_in;
  int fragments_in;
  int discarded [4];
  int updates_seen;
  int readouts_done;
  int readout_beats;
  int completions;
  int credits_seen;
  int merges_forward;
  int merges_reverse;
  int merge_reads;
  int max_outstanding;
  int ready_low_cycles;
  int toggle_beats;
  int resets_done;
  int second_cycle_beats;
  int dummy_reads;
  int update_latency [8];

  function automatic int pick(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finished = 1;
  endfunction

  // staging rows and slots

  function automatic bit rows_free(int row, int count);
    if (row < 0 || row + count > ROWS)
      return 0;
    for (int r = row; r < row + count; r++)
      if (row_owner[r] >= 0)
        return 0;
    return 1;
  endfunction

  function automatic int find_rows(int count, int align, bit at_end);
    int row;
    if (at_end) begin
      row = ((ROWS - count) / align) * align;
      for (int tries = 0; tries < 8 && row >= 0; tries++, row -= align)
        if (rows_free(row, count))
          return row;
    end
    for (int tries = 0; tries < 24; tries++) begin
      row = pick(0, (ROWS - count) / align) * align;
      if (rows_free(row, count))
        return row;
    end
    return -1;
  endfunction

  function automatic int find_slot();
    for (int i = 0; i < SLOTS; i++) begin
      slot_cursor = (slot_cursor + 1) % SLOTS;
      if (tile_state[slot_cursor] == TILE_FREE)
        return slot_cursor;
    end
    return -1;
  endfunction

  function automatic int claim_tile(int length, int align, bit at_end);
    int slot;
    int row;
    int rows;
    slot = find_slot();
    rows = (length + 31) / 32;
    row = find_rows(rows, align, at_end);
    if (slot < 0 || row < 0)
      return -1;
    for (int r = row; r < row + rows; r++)
      row_owner[r] = slot;
    for (int b = 0; b < length; b++)
      planned[32 * row + b] = 8'($urandom);
    tile_state[slot] = TILE_FILLING;
    tile_row[slot] = row;
    tile_length[slot] = length;
    tile_updates_due[slot] = 0;
    tile_last_merged[slot] = 0;
    tile_dummy[slot] = 0;
    live_tiles++;
    tiles_started++;
    return slot;
  endfunction

  function automatic void release_tile(int slot);
    int rows;
    rows = (tile_length[slot] + 31) / 32;
    for (int r = tile_row[slot]; r < tile_row[slot] + rows; r++) begin
      row_owner[r] = -1;
      for (int b = 0; b < 32; b++)
        known[32 * r + b] = 0;
    end
    tile_state[slot] = TILE_FREE;
    live_tiles--;
  endfunction

  function automatic void clear_model();
    for (int i = 0; i < STAGING_BYTES; i++)
      known[i] = 0;
    for (int r = 0; r < ROWS; r++)
      row_owner[r] = -1;
    for (int s = 0; s < SLOTS; s++)
      tile_state[s] = TILE_FREE;
    live_tiles = 0;
    pool.delete();
    updates.delete();
    reads.delete();
    command_queue.delete();
    reads_done = 0;
    credits = 0;
  endfunction

  // fragments of a tile

  function automatic void add_fragment(int slot, int offset, int length, int packet_phase);
    packet_t p;
    p.kind = PACKET_DATA;
    p.slot = slot;
    p.address = 32 * tile_row[slot] + offset;
    p.length = length;
    p.packet_type = 8'h01;
    p.payload_beats = (length + 31) / 32;
    p.phase = packet_phase;
    pool.push_back(p);
    tile_updates_due[slot]++;
  endfunction

  function automatic void split_tile(int slot, order_t order);
    int cuts [$];
    int offsets [$];
    int lengths [$];
    int count;
    int cut;
    int length;
    int index;
    length = tile_length[slot];
    count = pick(1, length < 6 ? length : 6);
    cuts.push_back(0);
    while (cuts.size() < count) begin
      cut = chance(50) ? pick(1, length - 1) : 32 * pick(0, (length - 1) / 32) + pick(1, 31);
      if (cut > 0 && cut < length && !(cut inside {cuts}))
        cuts.push_back(cut);
    end
    cuts.sort();
    cuts.push_back(length);
    for (int i = 0; i < count; i++) begin
      offsets.push_back(cuts[i]);
      lengths.push_back(cuts[i + 1] - cuts[i]);
    end
    while (offsets.size() > 0) begin
      case (order)
        ORDER_FORWARD: index = 0;
        ORDER_REVERSE: index = offsets.size() - 1;
        default:       index = pick(0, offsets.size() - 1);
      endcase
      add_fragment(slot, offsets[index], lengths[index], 0);
      offsets.delete(index);
      lengths.delete(index);
    end
  endfunction

  function automatic int random_length();
    int roll;
    roll = pick(0, 99);
    if (roll < 3)
      return MAX_LENGTH;
    if (roll < 6)
      return pick(1, 8);
    if (roll < 70)
      return pick(1, 320);
    if (roll < 95)
      return pick(321, 2048);
    return pick(2049, MAX_LENGTH);
  endfunction

  function automatic void start_random_tile();
    int slot;
    slot = claim_tile(random_length(), 1, chance(15));
    if (slot >= 0)
      split_tile(slot, order_t'(pick(0, 2)));
  endfunction

  // 144 bytes, then 128-byte fragments, every boundary row in bank 0
  function automatic void start_row_split_tile();
    int slot;
    int length;
    length = 144 + 128 * pick(6, 14);
    slot = claim_tile(length, 4, 0);
    if (slot < 0)
      return;
    add_fragment(slot, 0, 144, 1);
    for (int offset = 144; offset < length; offset += 128)
      add_fragment(slot, offset, 128, 1);
  endfunction

  // 144-byte tiles in two parts, another tile's first part in between
  function automatic void start_split_tile();
    int slot;
    slot = claim_tile(144, 4, 0);
    if (slot < 0)
      return;
    add_fragment(slot, 0, 16, 2);
    tile_updates_due[slot]++;
    if (split_base >= 0)
      add_second_part();
    split_base = slot;
  endfunction

  function automatic void add_second_part();
    add_fragment(split_base, 16, 128, 2);
    tile_updates_due[split_base]--;
    split_base = -1;
  endfunction

  function automatic void make_illegal(output packet_t p);
    int targets [$];
    int target;
    int start;
    int top;
    p.kind = packet_kind_t'(pick(1, 3));
    p.slot = pick(0, SLOTS - 1);
    p.phase = 0;
    for (int s = 0; s < SLOTS; s++)
      if (tile_state[s] inside {TILE_FILLING, TILE_FILLED} && !tile_dummy[s])
        targets.push_back(s);
    target = targets.size() > 0 ? targets[pick(0, targets.size() - 1)] : -1;
    start = target >= 0 ? 32 * tile_row[target] + pick(0, tile_length[target] - 1) : pick(0, STAGING_BYTES - 1);
    case (p.kind)
      PACKET_TYPE: begin
        p.packet_type = pick(0, 15) == 0 ? 8'h00 : (chance(50) ? pick(2, 3) : pick(4, 255));
        p.address = start;
        p.length = pick(1, 256);
        p.payload_beats = p.packet_type inside {2, 3} ? 0 : pick(0, 4);
      end
      PACKET_LENGTH: begin
        p.packet_type = 8'h01;
        p.address = start;
        p.length = chance(40) ? 0 : (chance(20) ? MAX_LENGTH + 1 : pick(MAX_LENGTH + 1, 16383));
        p.payload_beats = pick(0, 4);
      end
      default: begin
        p.packet_type = 8'h01;
        p.length = pick(2, 2048);
        top = STAGING_BYTES - p.length + 1;
        for (int s = 0; s < SLOTS; s++)
          if (tile_state[s] inside {TILE_FILLING, TILE_FILLED} && !tile_dummy[s]
              && 32 * tile_row[s] + tile_length[s] > top)
            target = s;
        if (target >= 0 && 32 * tile_row[target] + tile_length[target] > top)
          p.address = pick(32 * tile_row[target] > top ? 32 * tile_row[target] : top,
                           32 * tile_row[target] + tile_length[target] - 1);
        else
          p.address = pick(top, STAGING_BYTES - 1);
        p.payload_beats = (p.length + 31) / 32;
      end
    endcase
  endfunction

  function automatic bit next_packet(output packet_t p);
    int index;
    int slot;
    case (traffic)
      TRAFFIC_SPLIT_ROW: begin
        if (generating && pool.size() < 2 && tiles_started < tiles_wanted)
          start_row_split_tile();
      end
      TRAFFIC_SPLIT_TILE: begin
        if (generating && pool.size() < 3 && tiles_started < tiles_wanted)
          start_split_tile();
        if (pool.size() == 0 && split_base >= 0)
          add_second_part();
      end
      default: begin
        if (generating && tiles_started < tiles_wanted
            && (live_tiles < target_live && chance(30) || pool.size() == 0))
          start_random_tile();
        if (generating && illegal_percent > 0 && chance(illegal_percent)) begin
          make_illegal(p);
          return 1;
        end
      end
    endcase
    if (pool.size() == 0)
      return 0;
    index = 0;
    if (traffic == TRAFFIC_RANDOM) begin
      slot = pool[pick(0, pool.size() - 1)].slot;
      while (pool[index].slot != slot)
        index++;
    end
    p = pool[index];
    pool.delete(index);
    return 1;
  endfunction

  function automatic void build_beats(packet_t p);
    logic [255:0] header;
    logic [255:0] beat;
    int k;
    header = '0;
    header[7:0] = 8'(p.packet_type);
    header[15:8] = 8'(p.slot);
    header[30:16] = 15'(p.address);
    header[47:32] = 16'(p.length);
    if (p.packet_type == 2)
      header[126:64] = {$urandom, $urandom};
    beats.delete();
    beats.push_back(header);
    for (int j = 0; j < p.payload_beats; j++) begin
      for (int b = 0; b < 32; b++) begin
        k = 32 * j + b;
        if (p.kind == PACKET_DATA && k < p.length)
          beat[8 * b +: 8] = planned[p.address + k];
        else
          beat[8 * b +: 8] = 8'($urandom);
      end
      beats.push_back(beat);
    end
  endfunction

  // merges with bytes already staged in the row
  function automatic bit merges_before(packet_t p);
    return (p.address % 32 != 0) && known[p.address - 1];
  endfunction

  function automatic bit merges_after(packet_t p);
    int finish;
    int tile_end;
    finish = p.address + p.length;
    tile_end = 32 * tile_row[p.slot] + tile_length[p.slot];
    return (finish % 32 != 0) && finish < tile_end && known[finish];
  endfunction

  function automatic void packet_accepted(packet_t p);
    update_t u;
    bit earlier;
    bit later;
    packets_in++;
    if (p.kind != PACKET_DATA) begin
      discarded[p.kind]++;
      return;
    end
    fragments_in++;
    earlier = merges_before(p);
    later = merges_after(p);
    merges_forward += int'(earlier);
    merges_reverse += int'(later);
    for (int i = 0; i < p.length; i++) begin
      staged[p.address + i] = planned[p.address + i];
      known[p.address + i] = 1;
    end
    u.accept_edge = cycle + 1;
    u.slot = p.slot;
    u.length = p.length;
    u.late = 0;
    u.merged = earlier || later;
    updates.push_back(u);
  endfunction

  // patterns

  function automatic bit offer_now();
    case (valid_mode)
      VALID_ALWAYS: return 1;
      VALID_TOGGLE: return cycle % 2 == 0;
      default:      return chance(valid_percent);
    endcase
  endfunction

  function automatic bit ready_now();
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_TOGGLE: return cycle % 2 == 1;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? pick(10, 80) : pick(40, 300);
        end
        burst_left--;
        return burst_high && chance(80);
      end
      default:      return chance(ready_percent);
    endcase
  endfunction

  // cycle steps

  task automatic drive_reset(bit low);
    rst_now = low;
    rst_n = !low;
    if (low && low_run == 0) begin
      clear_model();
      sending = 0;
      offering = 0;
      beats.delete();
      split_base = -1;
      resets_done++;
    end
    if (!low && low_run > 0) begin
      reset_release = cycle;
      credits = CREDITS;
    end
  endtask

  task automatic check_quiet();
    bit quiet;
    quiet = low_run >= 1 + RESET_STAGES;
    if (!quiet)
      return;
    if (rdo_valid !== 1'b0 || upd_valid !== 1'b0 || done_valid !== 1'b0 || cmd_credit !== 1'b0)
      fail($sformatf("output active in reset (%0d cycles low): rdo_valid %b upd_valid %b done_valid %b cmd_credit %b",
                     low_run, rdo_valid, upd_valid, done_valid, cmd_credit));
    // ready in the first cycle after reset may let a beat through in the second
    if (rst_now && frag_ready !== 1'b0)
      fail($sformatf("frag_ready high in reset (%0d cycles low), so a beat would transfer in the next cycle", low_run));
  endtask

  task automatic take_updates();
    update_t u;
    if (upd_valid) begin
      updates_seen++;
      last_progress = cycle;
      if (updates.size() == 0) begin
        fail($sformatf("update slot %0d bytes %0d with no fragment outstanding", upd_slot, upd_bytes));
      end else begin
        u = updates.pop_front();
        update_latency[cycle - u.accept_edge > 7 ? 7 : cycle - u.accept_edge]++;
        if (upd_slot != 8'(u.slot) || upd_bytes != 14'(u.length))
          fail($sformatf("update slot %0d bytes %0d, expected slot %0d bytes %0d", upd_slot, upd_bytes, u.slot, u.length));
        if (u.late)
          $display("ERROR cycle %0d: the late update of slot %0d came %0d edges after the edge that took its last beat",
                   cycle, u.slot, cycle - u.accept_edge);
        note_update(u);
      end
    end
    if (updates.size() > 0 && !updates[0].late && cycle - updates[0].accept_edge >= UPDATE_EDGES) begin
      updates[0].late = 1;
      fail($sformatf("no update for slot %0d (%0d bytes) by the %0dth edge after edge %0d that took its last beat",
                     updates[0].slot, updates[0].length, UPDATE_EDGES, updates[0].accept_edge));
    end
  endtask

  function automatic void note_update(update_t u);
    int delay;
    if (tile_state[u.slot] != TILE_FILLING)
      return;
    tile_updates_due[u.slot]--;
    tile_last_merged[u.slot] = u.merged;
    if (tile_updates_due[u.slot] == 0) begin
      tile_state[u.slot] = TILE_FILLED;
      delay = chance(50) ? 1 : pick(1, command_delay_max);
      tile_command_cycle[u.slot] = cycle + delay;
      tile_update_cycle[u.slot] = cycle;
      command_queue.push_back(u.slot);
    end
  endfunction

  task automatic take_completions();
    if (done_valid) begin
      completions++;
      last_progress = cycle;
      if (reads_done >= reads.size()) begin
        fail($sformatf("completion for slot %0d with no read-out waiting for one", done_slot));
      end else begin
        if (done_slot != 8'(reads[reads_done].slot))
          fail($sformatf("completion for slot %0d, expected slot %0d", done_slot, reads[reads_done].slot));
        reads[reads_done].done = 1;
        reads[reads_done].done_cycle = cycle;
        reads_done++;
      end
    end
    if (cmd_credit) begin
      credits_seen++;
      credits++;
      if (credits > CREDITS)
        fail($sformatf("credit returned beyond %0d", CREDITS));
    end
  endtask

  task automatic drive_fragments();
    bit transfer;
    frag_valid = 1'b0;
    frag_last = 1'($urandom);
    frag_data = {8{$urandom}};
    if (rst_now) begin
      frag_valid = 1'($urandom);
      return;
    end
    if (!sending && next_packet(current)) begin
      build_beats(current);
      sending = 1;
    end
    if (sending && !offering)
      offering = cycle == reset_release || offer_now();
    if (offering) begin
      frag_valid = 1'b1;
      frag_data = beats[0];
      frag_last = beats.size() == 1;
    end
    if (traffic != TRAFFIC_RANDOM && generating && !sending && cycle < starved.size())
      starved[cycle] = 1;
    transfer = offering && ready_seen;
    if (!transfer)
      return;
    beats_in++;
    last_progress = cycle;
    if (cycle < accepted.size())
      accepted[cycle] = 1;
    if (current.phase > 0) begin
      if (phase_first[current.phase] < 0)
        phase_first[current.phase] = cycle;
      phase_last[current.phase] = cycle;
    end
    if (cycle == reset_release + 1 && resets_done > 1)
      second_cycle_beats++;
    void'(beats.pop_front());
    offering = 0;
    if (beats.size() == 0) begin
      sending = 0;
      packet_accepted(current);
    end
  endtask

  function automatic void issue(int slot);
    readout_t r;
    cmd_valid = 1'b1;
    cmd_slot = 8'(slot);
    cmd_row = 10'(tile_row[slot]);
    cmd_bytes = 14'(tile_length[slot]);
    credits--;
    r.slot = slot;
    r.row = tile_row[slot];
    r.length = tile_length[slot];
    r.beats = (tile_length[slot] + 31) / 32;
    r.beat = 0;
    r.done = 0;
    r.done_cycle = -1;
    r.checked = !tile_dummy[slot];
    reads.push_back(r);
    if (reads.size() > max_outstanding)
      max_outstanding = reads.size();
    if (!tile_dummy[slot] && tile_last_merged[slot] && cycle == tile_update_cycle[slot] + 1)
      merge_reads++;
    tile_state[slot] = TILE_READING;
  endfunction

  // a read-out of rows that hold nothing since reset, in the second cycle after it
  function automatic void issue_dummy();
    int slot;
    slot = claim_tile(pick(1, 256), 1, 0);
    if (slot < 0)
      return;
    tiles_started--;
    dummy_reads++;
    tile_dummy[slot] = 1;
    issue(slot);
  endfunction

  task automatic drive_commands(bit live);
    int slot;
    cmd_valid = 1'b0;
    cmd_slot = 8'($urandom);
    cmd_row = 10'($urandom);
    cmd_bytes = 14'($urandom);
    if (!live || credits == 0)
      return;
    if (dummy_due && cycle == reset_release + 1) begin
      issue_dummy();
      return;
    end
    // read-outs right after a merge go first, so that credits held by older tiles do not delay them
    foreach (command_queue[i]) begin
      slot = command_queue[i];
      if (tile_command_cycle[slot] == cycle && tile_update_cycle[slot] + 1 == cycle) begin
        command_queue.delete(i);
        issue(slot);
        return;
      end
    end
    foreach (command_queue[i]) begin
      slot = command_queue[i];
      if (tile_command_cycle[slot] <= cycle) begin
        command_queue.delete(i);
        issue(slot);
        return;
      end
    end
  endtask

  task automatic take_readout(bit live);
    readout_t r;
    int expected_bytes;
    int address;
    int wrong;
    int first_wrong;
    rdo_ready = ready_now();
    if (!live || !(rdo_valid && rdo_ready))
      return;
    readout_beats++;
    last_progress = cycle;
    if (ready_mode == READY_TOGGLE)
      toggle_beats++;
    if (reads.size() == 0) begin
      fail($sformatf("read-out beat of slot %0d with no command outstanding", rdo_slot));
      return;
    end
    r = reads[0];
    expected_bytes = r.beat == r.beats - 1 ? r.length - 32 * (r.beats - 1) : 32;
    if (rdo_slot != 8'(r.slot) || rdo_bytes != 6'(expected_bytes) || rdo_last != (r.beat == r.beats - 1))
      fail($sformatf("read-out beat %0d of %0d (slot %0d row %0d): slot %0d bytes %0d last %b, expected slot %0d bytes %0d last %b",
                     r.beat, r.beats, r.slot, r.row + r.beat, rdo_slot, rdo_bytes, rdo_last,
                     r.slot, expected_bytes, r.beat == r.beats - 1));
    wrong = 0;
    first_wrong = -1;
    for (int b = 0; b < expected_bytes; b++) begin
      address = 32 * (r.row + r.beat) + b;
      if (r.checked && !known[address])
        fail($sformatf("bench: byte %0d of slot %0d read before it was written", address, r.slot));
      if (known[address] && rdo_data[8 * b +: 8] !== staged[address]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = b;
      end
    end
    if (wrong > 0)
      fail($sformatf("read-out of slot %0d row %0d: %0d of %0d bytes wrong, first byte %0d read %02h expected %02h",
                     r.slot, r.row + r.beat, wrong, expected_bytes, first_wrong,
                     rdo_data[8 * first_wrong +: 8], staged[32 * (r.row + r.beat) + first_wrong]));
    reads[0].beat++;
    if (reads[0].beat < r.beats)
      return;
    if (!r.done || r.done_cycle >= cycle)
      fail($sformatf("last read-out beat of slot %0d left with no completion in an earlier cycle", r.slot));
    if (r.done)
      reads_done--;
    void'(reads.pop_front());
    readouts_done++;
    release_tile(r.slot);
  endtask

  function automatic bit work_left();
    return sending || pool.size() > 0 || updates.size() > 0 || reads.size() > 0
           || command_queue.size() > 0 || live_tiles > 0;
  endfunction

  task automatic step(bit reset_low);
    bit live;
    drive_reset(reset_low);
    live = !rst_now && low_run == 0;
    check_quiet();
    if (live) begin
      take_updates();
      take_completions();
      if (!frag_ready)
        ready_low_cycles++;
    end
    drive_fragments();
    drive_commands(live);
    take_readout(live);
    ready_seen = frag_ready;
    low_run = rst_now ? low_run + 1 : 0;
    if (live && work_left() && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer, update or completion for %0d cycles (%0d updates due, %0d read-outs, %0d credits)",
                     STALL_LIMIT, updates.size(), reads.size(), credits));
      finished = 1;
    end
    if (cycle >= CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finished = 1;
    end
    cycle++;
  endtask

  // a return inside this loop makes the simulator drop the updates made by step
  task automatic cycles(int count, bit reset_low = 0);
    for (int i = 0; i < count && !finished; i++) begin
      @(negedge clk);
      step(reset_low);
    end
  endtask

  task automatic apply_reset();
    cycles(RESET_CYCLES, 1);
    last_progress = cycle;
  endtask

  task automatic run_until_started(int count);
    tiles_wanted = tiles_started + count;
    generating = 1;
    while (!finished && tiles_started < tiles_wanted)
      cycles(1);
  endtask

  task automatic drain();
    generating = 0;
    while (!finished && work_left())
      cycles(1);
    cycles(64);
    if (credits != CREDITS)
      fail($sformatf("%0d credits in hand after all read-outs, expected %0d", credits, CREDITS));
  endtask

  function automatic void expect_count(string what, int count);
    if (count == 0)
      fail($sformatf("bench: no %s in this run", what));
  endfunction

  // runs

  task automatic run_random();
    traffic = TRAFFIC_RANDOM;
    illegal_percent = 8;
    target_live = 10;
    command_delay_max = 40;
    for (int part = 0; part < 6 && !finished; part++) begin
      valid_mode = part == 0 ? VALID_ALWAYS : VALID_RANDOM;
      valid_percent = pick(40, 100);
      ready_mode = part == 0 ? READY_ALWAYS : READY_RANDOM;
      ready_percent = pick(30, 100);
      run_until_started(60);
    end
    drain();
    expect_count("merge with earlier bytes of the row", merges_forward);
    expect_count("merge with later bytes of the row", merges_reverse);
    expect_count("read-out in the cycle after a merging update", merge_reads);
    for (int k = 1; k < 4; k++)
      expect_count($sformatf("discarded packet of kind %0d", k), discarded[k]);
  endtask

  task automatic run_boundary();
    int rate [3];
    int window;
    int count;
    int worst;
    int gaps;
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_ALWAYS;
    illegal_percent = 0;
    command_delay_max = 1;
    accepted = new[CYCLE_LIMIT + 1];
    starved = new[CYCLE_LIMIT + 1];
    traffic = TRAFFIC_SPLIT_ROW;
    run_until_started(40);
    while (!finished && pool.size() > 0)
      cycles(1);
    traffic = TRAFFIC_SPLIT_TILE;
    run_until_started(500);
    drain();
    worst = 1000;
    for (int p = 1; p <= 2; p++) begin
      count = 0;
      gaps = 0;
      window = phase_last[p] - phase_first[p] - 80;
      if (phase_first[p] < 0 || window < 200) begin
        fail($sformatf("bench: steady window of phase %0d too short", p));
        continue;
      end
      for (int c = phase_first[p] + 64; c < phase_last[p] - 16; c++) begin
        count += int'(accepted[c]);
        if (starved[c])
          fail($sformatf("bench: no beat to offer in cycle %0d", c));
        if (!accepted[c]) begin
          if (gaps < 4)
            $display("ERROR cycle %0d: no beat accepted in the steady window of phase %0d", c, p);
          gaps++;
        end
      end
      rate[p] = 1000 * count / window;
      if (rate[p] < worst)
        worst = rate[p];
      $display("phase %0d: %0d beats in %0d cycles from cycle %0d", p, count, window, phase_first[p] + 64);
      if (count < window)
        fail($sformatf("phase %0d accepted %0d beats in %0d cycles, below one a cycle", p, count, window));
    end
    $display("FIGURE slice_beats_per_kcycle %0d", worst);
  endtask

  task automatic run_backpressure();
    traffic = TRAFFIC_RANDOM;
    illegal_percent = 4;
    target_live = 8;
    command_delay_max = 20;
    valid_mode = VALID_TOGGLE;
    ready_mode = READY_TOGGLE;
    run_until_started(80);
    valid_mode = VALID_ALWAYS;
    run_until_started(60);
    valid_mode = VALID_RANDOM;
    valid_percent = 70;
    ready_mode = READY_BURSTS;
    run_until_started(60);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    run_until_started(60);
    ready_mode = READY_TOGGLE;
    drain();
    expect_count("read-out beat under toggling ready", toggle_beats);
    if (max_outstanding < CREDITS)
      fail($sformatf("bench: at most %0d read-outs outstanding, the queue never filled", max_outstanding));
  endtask

  task automatic run_reset();
    traffic = TRAFFIC_RANDOM;
    illegal_percent = 4;
    target_live = 8;
    command_delay_max = 20;
    valid_mode = VALID_RANDOM;
    valid_percent = 85;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int round = 0; round < 4 && !finished; round++) begin
      generating = 1;
      tiles_wanted = 1 << 30;
      cycles(pick(300, 900));
      for (int tries = 0; tries < 3000 && !finished && !(sending && beats.size() > 1 && reads.size() > 0); tries++)
        cycles(1);
      dummy_due = 1;
      apply_reset();
      cycles(2);
      dummy_due = 0;
    end
    run_until_started(60);
    drain();
    $display("reset: %0d read-outs issued in the second cycle after a reset, %0d beats taken then",
             dummy_reads, second_cycle_beats);
    expect_count("read-out in the second cycle after a reset", dummy_reads);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.06667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    cycle = 0;
    errors = 0;
    finished = 0;
    slot_cursor = 0;
    tiles_started = 0;
    tiles_wanted = 0;
    generating = 0;
    sending = 0;
    offering = 0;
    ready_seen = 0;
    low_run = 0;
    reset_release = -10;
    dummy_due = 0;
    split_base = -1;
    burst_left = 0;
    burst_high = 0;
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_ALWAYS;
    traffic = TRAFFIC_RANDOM;
    valid_percent = 100;
    ready_percent = 100;
    illegal_percent = 0;
    target_live = 8;
    command_delay_max = 1;
    last_progress = 0;
    beats_in = 0;
    packets_in = 0;
    fragments_in = 0;
    discarded = '{default: 0};
    updates_seen = 0;
    readouts_done = 0;
    readout_beats = 0;
    completions = 0;
    credits_seen = 0;
    merges_forward = 0;
    merges_reverse = 0;
    merge_reads = 0;
    max_outstanding = 0;
    ready_low_cycles = 0;
    toggle_beats = 0;
    resets_done = 0;
    second_cycle_beats = 0;
    dummy_reads = 0;
    update_latency = '{default: 0};
    phase_first = '{default: -1};
    phase_last = '{default: -1};
    for (int i = 0; i < STAGING_BYTES; i++) begin
      planned[i] = '0;
      staged[i] = '0;
    end
    clear_model();

    apply_reset();
    case (test)
      "random":       run_random();
      "boundary":     run_boundary();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d cycles, %0d tiles, %0d fragments, %0d packets discarded, %0d beats in, %0d read-outs of %0d beats",
             test, cycle, tiles_started, fragments_in, discarded[1] + discarded[2] + discarded[3], beats_in,
             readouts_done, readout_beats);
    $display("%s: merges %0d forward and %0d reverse, %0d read-outs right after a merge, %0d cycles with frag_ready low, %0d resets",
             test, merges_forward, merges_reverse, merge_reads, ready_low_cycles, resets_done);
    $display("%s: updates 0 to 7 edges after the last beat: %0d %0d %0d %0d %0d %0d %0d %0d", test,
             update_latency[0], update_latency[1], update_latency[2], update_latency[3],
             update_latency[4], update_latency[5], update_latency[6], update_latency[7]);
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
