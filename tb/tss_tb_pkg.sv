package tss_tb_pkg;

  // stuck cell for the memory BIST run, read by the macro models
  int unsigned stuck_epoch = 0;
  int          stuck_width = 0;
  string       stuck_scope [3] = '{"", "", ""};
  int          stuck_row = 0;
  int          stuck_bit = 0;
  bit          stuck_value = 0;

  function automatic bit path_has(string path, string token);
    if (token.len() == 0)
      return 1;
    for (int i = 0; i + token.len() <= path.len(); i++)
      if (path.substr(i, i + token.len() - 1) == token)
        return 1;
    return 0;
  endfunction

  // A macro matches when its width is the one named and its hierarchical name holds every
  // scope token. Tokens rather than a full path, so that a flattened netlist still matches.
  function automatic bit stuck_here(string path, int width);
    if (stuck_width != width)
      return 0;
    foreach (stuck_scope[i])
      if (!path_has(path, stuck_scope[i]))
        return 0;
    return 1;
  endfunction

  function automatic void stuck_set(int width, string scope0, string scope1, string scope2,
                                    int row, int bit_index, bit value);
    stuck_width = width;
    stuck_scope[0] = scope0;
    stuck_scope[1] = scope1;
    stuck_scope[2] = scope2;
    stuck_row = row;
    stuck_bit = bit_index;
    stuck_value = value;
    stuck_epoch++;
  endfunction

  function automatic void stuck_clear();
    stuck_width = 0;
    stuck_epoch++;
  endfunction

  // decoder fault for the memory BIST runs, read by the macro models
  // In the chosen macro, decoder_address selects word decoder_target for reads and writes,
  // and its own word is never reached. The fault is off unless a run sets it.
  int unsigned decoder_epoch = 0;
  int          decoder_width = 0;
  string       decoder_scope [3] = '{"", "", ""};
  int          decoder_address = 0;
  int          decoder_target = 0;

  function automatic bit decoder_here(string path, int width);
    if (decoder_width != width)
      return 0;
    foreach (decoder_scope[i])
      if (!path_has(path, decoder_scope[i]))
        return 0;
    return 1;
  endfunction

  function automatic void decoder_set(int width, string scope0, string scope1, string scope2,
                                     int address, int target);
    decoder_width = width;
    decoder_scope[0] = scope0;
    decoder_scope[1] = scope1;
    decoder_scope[2] = scope2;
    decoder_address = address;
    decoder_target = target;
    decoder_epoch++;
  endfunction

  function automatic void decoder_clear();
    decoder_width = 0;
    decoder_epoch++;
  endfunction

  // +decoder_width, +decoder_scope0 to 2, +decoder_address and +decoder_target
  function automatic bit decoder_plusargs();
    int    width = 0;
    string scope [3] = '{"", "", ""};
    int    address = 0;
    int    target = 0;
    void'($value$plusargs("decoder_width=%d", width));
    void'($value$plusargs("decoder_scope0=%s", scope[0]));
    void'($value$plusargs("decoder_scope1=%s", scope[1]));
    void'($value$plusargs("decoder_scope2=%s", scope[2]));
    void'($value$plusargs("decoder_address=%d", address));
    void'($value$plusargs("decoder_target=%d", target));
    if (width == 0)
      return 0;
    decoder_set(width, scope[0], scope[1], scope[2], address, target);
    return 1;
  endfunction

  // packet kinds
  typedef enum int {DATA, POST, WRITE, OTHER} kind_t;

  localparam int SLOTS = 64;
  localparam int ROWS = 1024;
  localparam int RESET_CYCLES = 16;
  localparam int LATENCY = 8;
  localparam int BUFFER_BEATS = 2;
  localparam int RESET_EFFECT = 6;
  localparam int QUEUE_ENABLE_ADDRESS = 0;

  // Edges after slices 2 and 3 leave isolation or sw_rst_n in which a post homed there may
  // still meet the slice in reset: the 16-cycle hold, the synchronizer and reset pipeline,
  // and the post's own path to the scoreboard.
  localparam int SIDE_SETTLE = RESET_CYCLES + 12;

  // edges from the last fragment beat of a tile retired with an error doorbell to the post
  // of the slot's next tile
  localparam int REUSE_GAP = 6;

  function automatic logic [7:0] pattern(int id, int offset);
    logic [31:0] h;
    h = id * 32'h9E3779B1 + offset * 32'h85EBCA6B + 32'h1234567;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h[7:0];
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic logic [255:0] fragment_header(int slot, int address, int length);
    logic [255:0] header = '0;
    header[7:0] = 8'h01;
    header[15:8] = slot[7:0];
    header[30:16] = address[14:0];
    header[47:32] = length[15:0];
    return header;
  endfunction

  function automatic logic [255:0] post_header(int slot, int queue, int home, int row, int length,
                                               logic [62:0] word);
    logic [255:0] header = '0;
    header[7:0] = 8'h02;
    header[15:8] = slot[7:0];
    header[17:16] = queue[1:0];
    header[19:18] = home[1:0];
    header[29:20] = row[9:0];
    header[47:32] = length[15:0];
    header[127:64] = {1'b0, word};
    return header;
  endfunction

  function automatic logic [255:0] write_header(int address, logic [31:0] data);
    logic [255:0] header = '0;
    header[7:0] = 8'h03;
    header[15:8] = address[7:0];
    header[63:32] = data;
    return header;
  endfunction

  class Tile;
    int id;
    int slot;
    int queue;
    int home;
    int base_row;
    int length;
    int rows;
    int held_rows;
    logic [62:0] word;

    // post
    bit post_dropped;
    bit posted;
    longint post_edge;
    bit hold_post;
    bit post_first;

    // fragments
    int frags_open;
    int packets_queued;
    longint last_edge;
    int checked_bytes;
    bit header_seen;

    // allowed outcomes
    bit may_normal;
    bit may_error;
    bit may_abort;

    // what was seen
    bit db_seen;
    bit db_error;
    longint db_edge;
    bit rdo_started;
    bit rdo_done;
    bit rdo_aborted;
    int rdo_beats;
    bit latency_probe;
    int latency;
    bit done;
    bit owns_rows;
    bit owns_slot;

    function new(int id, int slot, int queue, int home, int base_row, int length);
      this.id = id;
      this.slot = slot;
      this.queue = queue;
      this.home = home;
      this.base_row = base_row;
      this.length = length;
      this.rows = (length + 31) / 32;
      this.held_rows = this.rows;
      this.word = {$urandom, $urandom};
      this.word[11:0] = id[11:0];
      this.word[19:12] = slot[7:0];
      this.word[21:20] = queue[1:0];
      this.word[23:22] = home[1:0];
      post_dropped = 0;
      posted = 0;
      post_edge = 0;
      hold_post = 0;
      post_first = 0;
      frags_open = 0;
      packets_queued = 0;
      last_edge = 0;
      checked_bytes = length;
      header_seen = 0;
      may_normal = 1;
      may_error = 0;
      may_abort = 0;
      db_seen = 0;
      db_error = 0;
      db_edge = 0;
      rdo_started = 0;
      rdo_done = 0;
      rdo_aborted = 0;
      rdo_beats = 0;
      latency_probe = 0;
      latency = -1;
      done = 0;
      owns_rows = 0;
      owns_slot = 0;
    endfunction

    function string describe();
      return $sformatf("tile %0d (slot %0d, queue %0d, slice %0d, row %0d, %0d bytes)",
                       id, slot, queue, home, base_row, length);
    endfunction
  endclass

  class Packet;
    kind_t kind;
    logic [255:0] beats [$];
    Tile tile;
    longint not_before;
    Tile after_tile;
    int after_gap;
    Tile after_post;
    int sent;
    longint first_edge;
    longint last_edge;
    bit cut;
    longint cut_edge;
    // offered only at its not_before edge, and only when ready is then high
    bit exact_edge;
    bit idle_draws;

    function new(kind_t kind);
      this.kind = kind;
      tile = null;
      not_before = 0;
      after_tile = null;
      after_gap = 0;
      after_post = null;
      sent = 0;
      first_edge = -1;
      last_edge = -1;
      cut = 0;
      cut_edge = 0;
      exact_edge = 0;
      idle_draws = 0;
    endfunction
  endclass

  typedef int cuts_t [$];

  class Bench;

    // design inputs, driven at the falling edge
    bit         rst_n = 0;
    bit         sw_rst_n = 0;
    bit         pwr_iso_en = 0;
    bit         mbist_en = 0;
    bit [3:0]   frag_valid = '0;
    bit [255:0] frag_data [4];
    bit [3:0]   frag_last = '0;
    bit [3:0]   rdo_ready = '0;
    bit         db_ready = 0;
    bit [39:0]  scan_in = '0;

    // run state
    string  test_name = "workload";
    int     seed = 1;
    longint cycle = 0;
    int     errors = 0;
    longint cycle_limit = 400000;

    // outputs as seen after the last edge
    bit [3:0]     seen_frag_ready = '0;
    bit [3:0]     seen_rdo_valid = '0;
    bit [255:0]   seen_rdo_data [4];
    bit [3:0]     seen_rdo_last = '0;
    bit [7:0]     seen_rdo_slot [4];
    bit [5:0]     seen_rdo_bytes [4];
    bit [3:0]     seen_rdo_abort = '0;
    bit           seen_db_valid = 0;
    bit [63:0]    seen_db_data = '0;
    bit [3:0]     last_rdo_valid = '0;
    bit [3:0]     last_rdo_taken = '0;
    bit [255:0]   last_rdo_data [4];
    bit [15:0]    last_rdo_side [4];
    bit           last_db_valid = 0;
    bit           last_db_taken = 0;
    bit [63:0]    last_db_data = '0;
    longint       db_appear_edge = 0;

    // control requests, applied at the next falling edge
    bit req_rst_n = 0;
    bit req_sw_rst_n = 0;
    bit req_iso = 0;
    bit req_mbist = 0;

    // control history by edge
    int  rst_run [64];
    int  sw_run [64];
    int  iso_run [64];
    int  up_run [64];
    bit  mbist_at [64];
    bit  down_effective = 0;
    bit  outputs_judged = 0;
    longint ignore_until = RESET_CYCLES;

    // stimulus
    Packet txq [4][$];
    Packet postq [$];
    Packet deferred [$];
    Packet cur [4];
    bit    offered [4];
    bit    hold_headers [4];
    int    valid_mode [4];
    int    valid_pct [4];
    int    ready_mode [4];
    int    ready_pct [4];
    int    db_mode = 0;
    int    db_pct = 100;

    // expectations
    Tile   tile_by_id [4096];
    Tile   slot_tile [256];
    Tile   live [int];
    Tile   queue_list [4][$];
    Tile   rdo_cur [4];
    Tile   pending_db [4][$];
    Tile   pending_rdo [4][$];
    int    rdo_allowance [4];
    longint rdo_limit_from [4];
    int    next_id = 1;
    int    free_slots [$];
    bit    lifo_slots = 0;
    longint slot_beat_edge [256];
    longint slot_post_from [256];
    bit    slot_after_error [256];
    bit    row_busy [4][ROWS];
    int    row_next [4];
    bit    piece_sent [4][8192];

    // measurements
    longint window_start = -1;
    longint window_end = -1;
    longint window_beats [4];
    longint window_idle [4];
    longint window_stalled [4];
    longint window_no_slot [4];
    longint window_doorbells = 0;
    bit     check_rotation = 0;
    int     last_queue = -1;
    longint doorbells = 0;
    longint error_doorbells = 0;
    longint aborted_tiles = 0;
    longint readout_beats = 0;
    longint last_progress = 0;
    int     latency_max = -1;
    int     latency_count = 0;
    bit     latency_exact = 0;
    longint side_releases = 0;
    longint withdrawn_headers = 0;
    int     same_edge_hits = 0;

    // generator
    bit gen_on [4];
    int gen_backlog = 40;
    int gen_weight_boundary = 0;
    int gen_weight_split = 0;
    int gen_weight_random = 100;
    int gen_post_early = 100;
    int gen_max_live = SLOTS - 16;
    int gen_length_max = 512;
    int gen_bank = 0;
    int gen_boundary_first = 144;
    bit gen_queue_per_slice = 0;
    int gen_first = 0;
    bit gen_burst = 0;
    int gen_burst_count = 0;

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("error: cycle %0d: %s", cycle, message);
      if (errors == 40) begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $fatal(1, "too many errors");
      end
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // control history
    function int hist(ref int table_ [64], input longint edge_index);
      if (edge_index < 0)
        return 0;
      return table_[edge_index & 63];
    endfunction

    function bit side_down_at(longint edge_index);
      return hist(iso_run, edge_index) > 0 || hist(sw_run, edge_index) > 0;
    endfunction

    function bit side_quiet_at(longint edge_index);
      if (hist(iso_run, edge_index) > 0 || hist(sw_run, edge_index) >= RESET_EFFECT)
        return 1;
      return hist(up_run, edge_index) > 0 && hist(up_run, edge_index) <= RESET_CYCLES + 1 && down_effective;
    endfunction

    function bit block_quiet_at(longint edge_index);
      int run = hist(rst_run, edge_index);
      return run >= RESET_EFFECT || (run == 0 && hist(rst_run, edge_index - 1) >= RESET_CYCLES);
    endfunction

    // staging rows and slots
    // bank -1 takes any row, otherwise the base row lies in that bank
    function int take_rows(int slice, int count, int bank);
      int start = row_next[slice];
      for (int tries = 0; tries < ROWS; tries++) begin
        int base = (start + tries) % ROWS;
        bit ok = 1;
        if (bank >= 0 && base % 4 != bank)
          continue;
        if (base + count > ROWS)
          continue;
        for (int r = base; r < base + count; r++)
          if (row_busy[slice][r]) begin
            ok = 0;
            break;
          end
        if (ok) begin
          for (int r = base; r < base + count; r++)
            row_busy[slice][r] = 1;
          row_next[slice] = (base + count) % ROWS;
          return base;
        end
      end
      return -1;
    endfunction

    function bit claim_rows(int slice, int base, int count);
      for (int r = base; r < base + count; r++)
        if (r >= ROWS || row_busy[slice][r])
          return 0;
      for (int r = base; r < base + count; r++)
        row_busy[slice][r] = 1;
      return 1;
    endfunction

    function void give_rows(int slice, int base, int count);
      for (int r = base; r < base + count && r < ROWS; r++)
        row_busy[slice][r] = 0;
    endfunction

    function int take_slot();
      int slot;
      if (free_slots.size() == 0)
        return -1;
      if (lifo_slots)
        slot = free_slots.pop_back();
      else
        slot = free_slots.pop_front();
      return slot;
    endfunction

    function bit slot_free(int slot);
      foreach (free_slots[i])
        if (free_slots[i] == slot)
          return 1;
      return 0;
    endfunction

    // a free slot whose last tile did not end in an error doorbell, taken in the order of
    // take_slot, for cases that send fragments ahead of the post
    function int clean_slot();
      for (int i = 0; i < free_slots.size(); i++) begin
        int slot = free_slots[lifo_slots ? free_slots.size() - 1 - i : i];
        if (!slot_after_error[slot])
          return slot;
      end
      fail("bench: every free slot follows an error doorbell");
      return -1;
    endfunction

    function bit claim_slot(int slot);
      foreach (free_slots[i])
        if (free_slots[i] == slot) begin
          free_slots.delete(i);
          return 1;
        end
      return 0;
    endfunction

    function Tile new_tile(int home, int queue, int length, int row = -1, int slot = -1,
                                     int bank = -1, int extra_rows = 0);
      Tile t;
      int rows = (length + 31) / 32 + extra_rows;
      if (slot < 0) begin
        slot = take_slot();
        if (slot < 0)
          return null;
      end else if (!claim_slot(slot)) begin
        fail($sformatf("bench: slot %0d is not free", slot));
        return null;
      end
      if (row < 0) begin
        row = take_rows(home, rows, bank);
        if (row < 0) begin
          free_slots.push_front(slot);
          return null;
        end
      end else if (!claim_rows(home, row, rows)) begin
        fail($sformatf("bench: rows %0d to %0d of slice %0d are not free", row, row + rows - 1, home));
        free_slots.push_front(slot);
        return null;
      end
      while (tile_by_id[next_id % 4096] != null)
        next_id++;
      t = new(next_id, slot, queue, home, row, length);
      next_id++;
      t.held_rows = rows;
      t.owns_slot = 1;
      t.owns_rows = 1;
      t.post_first = slot_after_error[slot];
      slot_after_error[slot] = 0;
      tile_by_id[t.id % 4096] = t;
      slot_tile[slot] = t;
      live[t.id] = t;
      return t;
    endfunction

    // a tile that only names a slot, for posts that the top must drop
    function Tile shadow_tile(int slot, int queue, int home, int row, int length);
      Tile t;
      while (tile_by_id[next_id % 4096] != null)
        next_id++;
      t = new(next_id, slot, queue, home, row, length);
      next_id++;
      t.post_dropped = 1;
      t.may_normal = 0;
      tile_by_id[t.id % 4096] = t;
      return t;
    endfunction

    function void try_finish(Tile t);
      if (t.done || t.post_dropped)
        return;
      if (!t.db_seen || !(t.db_error || t.rdo_done) || t.packets_queued != 0)
        return;
      t.done = 1;
      if (t.owns_slot) begin
        slot_tile[t.slot] = null;
        free_slots.push_back(t.slot);
        if (t.db_error) begin
          slot_after_error[t.slot] = 1;
          slot_post_from[t.slot] = slot_beat_edge[t.slot] + REUSE_GAP;
        end
      end
      if (t.owns_rows)
        give_rows(t.home, t.base_row, t.held_rows);
      tile_by_id[t.id % 4096] = null;
      live.delete(t.id);
    endfunction

    // packets
    function Packet data_packet(Tile t, int offset, int length, int payload_beats = -1);
      Packet p = new(DATA);
      int beats = (length + 31) / 32;
      p.tile = t;
      p.beats.push_back(fragment_header(t.slot, t.base_row * 32 + offset, length));
      if (payload_beats >= 0)
        beats = payload_beats;
      for (int j = 0; j < beats; j++) begin
        logic [255:0] beat = random_beat();
        for (int i = 0; i < 32; i++)
          if (32 * j + i < length)
            beat[8*i +: 8] = pattern(t.id, offset + 32 * j + i);
        p.beats.push_back(beat);
      end
      return p;
    endfunction

    function Packet raw_packet(kind_t kind, logic [255:0] header, int payload_beats);
      Packet p = new(kind);
      p.beats.push_back(header);
      for (int j = 0; j < payload_beats; j++)
        p.beats.push_back(random_beat());
      return p;
    endfunction

    function Packet post_packet(Tile t);
      Packet p = new(POST);
      p.tile = t;
      p.beats.push_back(post_header(t.slot, t.queue, t.home, t.base_row, t.length, t.word));
      return p;
    endfunction

    function Packet write_packet(int address, logic [31:0] data);
      Packet p = new(WRITE);
      p.beats.push_back(write_header(address, data));
      return p;
    endfunction

    function void send(int port, Packet p, longint not_before = 0);
      if (p.sent != 0)
        fail("bench: a packet was queued a second time");
      p.not_before = not_before;
      if (p.kind == DATA && p.tile != null) begin
        p.tile.packets_queued++;
        p.tile.frags_open++;
        if (p.tile.post_first && p.after_post == null)
          p.after_post = p.tile;
      end
      txq[port].push_back(p);
    endfunction

    // A post that waits for the tile's fragments waits gap more edges after the last one, so
    // that the scoreboard can take the updates first. After an error doorbell, the slot's next
    // post keeps its distance from the retired tile's last fragment beat instead, and the new
    // tile's fragments follow the post.
    function void send_post(Tile t, longint not_before = 0, Tile after = null, int gap = 0);
      Packet p = post_packet(t);
      if (slot_post_from[t.slot] > not_before)
        not_before = slot_post_from[t.slot];
      if (t.post_first && after == t)
        after = null;
      p.not_before = not_before;
      p.after_tile = after;
      p.after_gap = gap;
      postq.push_back(p);
    endfunction

    function void send_write(int address, logic [31:0] data);
      Packet p = write_packet(address, data);
      postq.push_back(p);
    endfunction

    // The enabling write still draws the random idle data of frag0, so that the seeds kept as
    // cases give the traffic that they were found with.
    function Packet enable_queues(logic [3:0] enabled);
      Packet p = write_packet(QUEUE_ENABLE_ADDRESS, enabled);
      p.idle_draws = 1;
      postq.push_back(p);
      return p;
    endfunction

    // fragment plans as cut points, from 0 to the length
    function cuts_t plan_whole(int length);
      cuts_t cuts;
      cuts.push_back(0);
      cuts.push_back(length);
      return cuts;
    endfunction

    function cuts_t plan_boundary(int length, int first = 144);
      cuts_t cuts;
      cuts.push_back(0);
      for (int at = first; at < length; at += 128)
        cuts.push_back(at);
      cuts.push_back(length);
      return cuts;
    endfunction

    function cuts_t plan_random(int length, int pieces);
      cuts_t cuts;
      int points [$];
      cuts.push_back(0);
      for (int i = 1; i < pieces && length > 1; i++)
        points.push_back(1 + $urandom_range(length - 2));
      points.sort();
      foreach (points[i])
        if (points[i] > cuts[cuts.size() - 1])
          cuts.push_back(points[i]);
      cuts.push_back(length);
      return cuts;
    endfunction

    function void fragments_of(Tile t, cuts_t cuts, ref Packet list [$]);
      for (int i = 0; i + 1 < cuts.size(); i++)
        list.push_back(data_packet(t, cuts[i], cuts[i + 1] - cuts[i]));
    endfunction

    function void shuffle_packets(ref Packet list [$]);
      for (int i = list.size() - 1; i > 0; i--) begin
        int j = $urandom_range(i);
        Packet swap = list[i];
        list[i] = list[j];
        list[j] = swap;
      end
    endfunction

    // fragments by byte range, with a record of the bytes sent so far for each slice's tile
    function void start_pieces(Tile t);
      for (int k = 0; k < 8192; k++)
        piece_sent[t.home][k] = 0;
    endfunction

    function void send_piece(Tile t, int offset, int length, longint not_before = 0);
      for (int k = offset; k < offset + length; k++)
        piece_sent[t.home][k] = 1;
      send(t.home, data_packet(t, offset, length), not_before);
    endfunction

    // one fragment for each run of bytes of the tile that no piece has covered
    function void send_rest(Tile t, longint not_before = 0);
      int first = -1;
      for (int k = 0; k <= t.length; k++) begin
        if (k < t.length && !piece_sent[t.home][k] && first < 0)
          first = k;
        if ((k == t.length || piece_sent[t.home][k]) && first >= 0) begin
          send(t.home, data_packet(t, first, k - first), not_before);
          first = -1;
        end
      end
    endfunction

    function void send_all(int port, ref Packet list [$], input longint not_before = 0);
      foreach (list[i])
        send(port, list[i], not_before);
    endfunction

    function int queued_beats(int port);
      int total = 0;
      for (int i = 0; i < txq[port].size(); i++)
        total += txq[port][i].beats.size();
      if (cur[port] != null)
        total += cur[port].beats.size() - cur[port].sent;
      return total;
    endfunction

    function bit packet_due(Packet p, longint edge_index);
      if (p.not_before > edge_index)
        return 0;
      if (p.after_tile != null &&
          (p.after_tile.frags_open != 0 || p.after_tile.last_edge + p.after_gap > edge_index))
        return 0;
      if (p.after_post != null && !p.after_post.posted)
        return 0;
      return 1;
    endfunction

    function Packet next_packet(int port, longint edge_index);
      Packet p;
      if (hold_headers[port])
        return null;
      if (port == 0)
        for (int i = 0; i < postq.size() && i < 16; i++)
          if (packet_due(postq[i], edge_index)) begin
            p = postq[i];
            postq.delete(i);
            return p;
          end
      if (txq[port].size() != 0 && packet_due(txq[port][0], edge_index))
        return txq[port].pop_front();
      return null;
    endfunction

    function bit may_offer(int port, longint edge_index);
      case (valid_mode[port])
        0: return 1;
        1: return $urandom_range(99) < valid_pct[port];
        2: return edge_index % 2 == 0;
        default: return 0;
      endcase
    endfunction

    function bit ready_value(int mode, int pct, longint edge_index);
      case (mode)
        0: return 1;
        1: return $urandom_range(99) < pct;
        2: return edge_index % 2 == 1;
        default: return 0;
      endcase
    endfunction

    // side events: slices 2 and 3 isolated or in reset
    // the post of a tile that is not yet offered, taken off its queue
    function Packet take_post(Tile t);
      foreach (postq[i])
        if (postq[i].tile == t) begin
          Packet p = postq[i];
          postq.delete(i);
          return p;
        end
      if (cur[0] != null && cur[0].tile == t && cur[0].kind == POST && !offered[0]) begin
        Packet p = cur[0];
        cur[0] = null;
        return p;
      end
      return null;
    endfunction

    function void drop_tile(Tile t);
      if (t.post_first)
        slot_after_error[t.slot] = 1;
      t.done = 1;
      live.delete(t.id);
      tile_by_id[t.id % 4096] = null;
      slot_tile[t.slot] = null;
      free_slots.push_back(t.slot);
      give_rows(t.home, t.base_row, t.held_rows);
    endfunction

    function void cancel_packet(Packet p);
      if (p.kind == DATA && p.tile != null) begin
        p.tile.packets_queued--;
        p.tile.frags_open--;
        p.tile.may_normal = 0;
      end
    endfunction

    // The transport engine posts nothing for a held slice: a tile whose header reached the port
    // is posted once the slice is back and must then be retired, and any other unposted tile is
    // given up.
    function void side_goes_down(longint edge_index, bit isolation);
      longint effective = isolation ? edge_index : edge_index + RESET_EFFECT;
      Tile gone [$];
      for (int port = 2; port < 4; port++) begin
        Packet kept [$];
        // A packet for an exact edge stays queued, because it stands for a sender that cannot
        // yet know of the reset.
        while (txq[port].size() != 0) begin
          Packet p = txq[port].pop_front();
          if (p.exact_edge)
            kept.push_back(p);
          else
            cancel_packet(p);
        end
        txq[port] = kept;
        if (cur[port] != null && cur[port].sent == 0) begin
          if (offered[port])
            withdrawn_headers++;
          cancel_packet(cur[port]);
          cur[port] = null;
          offered[port] = 0;
        end
        if (cur[port] != null && !cur[port].cut) begin
          cur[port].cut = 1;
          cur[port].cut_edge = effective;
        end
        rdo_limit_from[port] = effective;
        rdo_allowance[port] = BUFFER_BEATS;
      end
      foreach (live[id]) begin
        Tile t = live[id];
        if (t.home < 2 || t.done)
          continue;
        t.may_error = 1;
        t.may_abort = 1;
        if (isolation && t.frags_open != 0)
          t.may_normal = 0;
        if (!t.posted && !t.hold_post) begin
          Packet p = take_post(t);
          if (p == null)
            continue;
          if (t.header_seen) begin
            t.may_normal = 0;
            deferred.push_back(p);
          end else if (t.packets_queued == 0) begin
            gone.push_back(t);
          end else begin
            postq.push_front(p);
          end
        end
      end
      foreach (gone[i])
        drop_tile(gone[i]);
    endfunction

    function void side_post_rule(Tile t, longint edge_index);
      int iso = hist(iso_run, edge_index);
      int sw = hist(sw_run, edge_index);
      int up = hist(up_run, edge_index);
      if (iso > 2 || sw > RESET_EFFECT + 2) begin
        t.may_normal = 0;
        t.may_error = 1;
      end else if (iso > 0 || sw > 0 || (up > 0 && up <= SIDE_SETTLE && down_effective)) begin
        t.may_error = 1;
        t.may_abort = 1;
      end
    endfunction

    // whole-block reset: every expectation is dropped
    function void flush_all();
      foreach (live[id]) begin
        Tile t = live[id];
        tile_by_id[t.id % 4096] = null;
      end
      live.delete();
      foreach (tile_by_id[i])
        tile_by_id[i] = null;
      foreach (slot_tile[i])
        slot_tile[i] = null;
      free_slots.delete();
      for (int s = 0; s < SLOTS; s++)
        free_slots.push_back(s);
      for (int s = 0; s < 256; s++) begin
        slot_after_error[s] = 0;
        slot_post_from[s] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        txq[n].delete();
        cur[n] = null;
        offered[n] = 0;
        queue_list[n].delete();
        rdo_cur[n] = null;
        pending_db[n].delete();
        pending_rdo[n].delete();
        row_next[n] = 0;
        rdo_limit_from[n] = -1;
        for (int r = 0; r < ROWS; r++)
          row_busy[n][r] = 0;
      end
      postq.delete();
      deferred.delete();
      last_queue = -1;
    endfunction

    // ingress
    function void post_taken(Packet p, int port, longint edge_index);
      Tile t = p.tile;
      if (t == null)
        return;
      t.posted = 1;
      t.post_edge = edge_index;
      if (port != 0 || t.post_dropped)
        return;
      if (t.home >= 2)
        side_post_rule(t, edge_index);
      queue_list[t.queue].push_back(t);
    endfunction

    function void ingress_beat(int port, longint edge_index);
      Packet p = cur[port];
      bit header = p.sent == 0;
      bit last = p.sent == p.beats.size() - 1;
      bit effective = !p.cut || edge_index < p.cut_edge;
      if (window_start >= 0 && edge_index >= window_start && edge_index < window_end)
        window_beats[port]++;
      if (header && p.kind == DATA && p.tile != null && port >= 2)
        p.tile.header_seen = 1;
      if (p.kind == DATA)
        slot_beat_edge[p.beats[0][15:8]] = edge_index;
      if (header && effective) begin
        if (p.kind == POST)
          post_taken(p, port, edge_index);
      end
      if (header)
        p.first_edge = edge_index;
      p.last_edge = edge_index;
      p.sent++;
      if (last) begin
        if (p.kind == DATA && p.tile != null) begin
          if (effective) begin
            p.tile.frags_open--;
            if (edge_index > p.tile.last_edge)
              p.tile.last_edge = edge_index;
          end else begin
            p.tile.may_normal = 0;
          end
          p.tile.packets_queued--;
          try_finish(p.tile);
        end
        cur[port] = null;
      end
      offered[port] = 0;
    endfunction

    // doorbells
    function void pair_readout(Tile t, bit from_doorbell);
      int home = t.home;
      if (from_doorbell) begin
        if (pending_rdo[home].size() != 0) begin
          if (pending_rdo[home][0] != t)
            fail($sformatf("slice %0d: doorbell of %s, but the read-out of %s came first",
                           home, t.describe(), pending_rdo[home][0].describe()));
          void'(pending_rdo[home].pop_front());
        end else begin
          pending_db[home].push_back(t);
        end
      end else begin
        if (pending_db[home].size() != 0) begin
          if (pending_db[home][0] != t)
            fail($sformatf("rdo%0d: read-out of %s, but the doorbell order says %s next",
                           home, t.describe(), pending_db[home][0].describe()));
          void'(pending_db[home].pop_front());
        end else begin
          pending_rdo[home].push_back(t);
        end
      end
    endfunction

    // every queue holds tiles whose post and fragments are long done, so no head can be unready
    function bit heads_certainly_ready(longint appear);
      for (int q = 0; q < 4; q++) begin
        if (queue_list[q].size() < 3)
          return 0;
        for (int i = 0; i < 3; i++) begin
          Tile h = queue_list[q][i];
          if (h.frags_open != 0 || h.last_edge > appear - 16 || h.post_edge > appear - 16)
            return 0;
        end
      end
      return 1;
    endfunction

    function void doorbell(longint edge_index);
      bit [63:0] word = seen_db_data;
      longint appear = db_appear_edge;
      Tile t = tile_by_id[word[11:0]];
      bit error_flag = word[63];
      doorbells++;
      if (window_start >= 0 && appear >= window_start && appear < window_end)
        window_doorbells++;
      if (t == null || t.word != word[62:0]) begin
        fail($sformatf("doorbell %h matches no posted tile", word));
        return;
      end
      if (t.post_dropped) begin
        fail($sformatf("doorbell %h for a post that must be dropped (%s)", word, t.describe()));
        return;
      end
      if (t.db_seen) begin
        fail($sformatf("second doorbell for %s", t.describe()));
        return;
      end
      if (error_flag && !t.may_error)
        fail($sformatf("error doorbell for %s, which expects a normal one", t.describe()));
      if (!error_flag && !t.may_normal)
        fail($sformatf("normal doorbell for %s, which expects an error doorbell", t.describe()));
      if (!t.posted || t.post_edge >= appear)
        fail($sformatf("doorbell for %s before its post was taken", t.describe()));
      if (!error_flag && (t.frags_open != 0 || t.last_edge >= appear))
        fail($sformatf("doorbell for %s before its last fragment beat", t.describe()));
      if (queue_list[t.queue].size() == 0 || queue_list[t.queue][0] != t) begin
        if (queue_list[t.queue].size() == 0)
          fail($sformatf("doorbell for %s, but queue %0d holds nothing", t.describe(), t.queue));
        else
          fail($sformatf("doorbell for %s out of order: queue %0d expects %s", t.describe(), t.queue,
                         queue_list[t.queue][0].describe()));
        for (int i = 0; i < queue_list[t.queue].size(); i++)
          if (queue_list[t.queue][i] == t) begin
            queue_list[t.queue].delete(i);
            break;
          end
      end else begin
        void'(queue_list[t.queue].pop_front());
      end
      if (error_flag && t.rdo_started)
        fail($sformatf("error doorbell for %s, whose read-out has started", t.describe()));
      if (check_rotation && appear >= window_start && appear < window_end) begin
        if (!heads_certainly_ready(appear))
          last_queue = -1;
        if (last_queue >= 0 && t.queue != (last_queue + 1) % 4)
          fail($sformatf("round robin: queue %0d released after queue %0d while every head was ready",
                         t.queue, last_queue));
        last_queue = t.queue;
      end
      t.db_seen = 1;
      t.db_error = error_flag;
      t.db_edge = appear;
      if (error_flag) begin
        error_doorbells++;
      end else begin
        if (t.home < 2 && side_down_at(appear))
          side_releases++;
        pair_readout(t, 1);
        if (t.latency_probe && t.frags_open == 0) begin
          t.latency = int'(appear - t.last_edge);
          latency_count++;
          if (t.latency > latency_max)
            latency_max = t.latency;
          if (latency_exact && t.latency != LATENCY)
            fail($sformatf("doorbell of %s came %0d cycles after its last beat, the interface gives %0d",
                           t.describe(), t.latency, LATENCY));
        end
      end
      try_finish(t);
    endfunction

    // read-out beats
    function void readout_beat(int port, longint edge_index);
      Tile t = rdo_cur[port];
      bit abort = seen_rdo_abort[port];
      bit last = seen_rdo_last[port];
      int slot = seen_rdo_slot[port];
      readout_beats++;
      if (t == null) begin
        t = slot_tile[slot];
        if (t == null || t.home != port || t.done) begin
          fail($sformatf("rdo%0d: beat for slot %0d, which has no tile released to this slice", port, slot));
          return;
        end
        if (t.rdo_started) begin
          fail($sformatf("rdo%0d: second read-out of %s", port, t.describe()));
          return;
        end
        if (!t.may_normal)
          fail($sformatf("rdo%0d: read-out of %s, which expects an error doorbell", port, t.describe()));
        if (!t.posted || (!abort && t.frags_open != 0) || t.last_edge >= edge_index)
          fail($sformatf("rdo%0d: read-out of %s before it was complete", port, t.describe()));
        if (t.db_seen && t.db_error)
          fail($sformatf("rdo%0d: read-out of %s after its error doorbell", port, t.describe()));
        t.rdo_started = 1;
        rdo_cur[port] = t;
        pair_readout(t, 0);
      end
      if (slot != t.slot)
        fail($sformatf("rdo%0d: slot %0d in the middle of the read-out of %s", port, slot, t.describe()));
      if (abort) begin
        if (!t.may_abort)
          fail($sformatf("rdo%0d: aborted beat for %s, with no isolation or reset", port, t.describe()));
        if (!last)
          fail($sformatf("rdo%0d: aborted beat without last for %s", port, t.describe()));
        if (seen_rdo_bytes[port] != 0)
          fail($sformatf("rdo%0d: aborted beat for %s carries %0d bytes, expected 0", port, t.describe(),
                         seen_rdo_bytes[port]));
        t.rdo_aborted = 1;
        aborted_tiles++;
        last = 1;
      end else begin
        int beats = t.rows;
        int index = t.rdo_beats;
        int bytes = index == beats - 1 ? t.length - 32 * (beats - 1) : 32;
        if (rdo_limit_from[port] >= 0 && edge_index >= rdo_limit_from[port]) begin
          rdo_allowance[port]--;
          if (rdo_allowance[port] < 0)
            fail($sformatf("rdo%0d: read-out beat of %s after the slice was cut off, beyond the buffered ones",
                           port, t.describe()));
        end
        if (index >= beats) begin
          fail($sformatf("rdo%0d: beat %0d of %s, which has %0d", port, index, t.describe(), beats));
        end else begin
          if (seen_rdo_bytes[port] != bytes)
            fail($sformatf("rdo%0d: beat %0d of %s carries %0d bytes, expected %0d", port, index,
                           t.describe(), seen_rdo_bytes[port], bytes));
          if (last != (index == beats - 1))
            fail($sformatf("rdo%0d: last is %0d on beat %0d of %s", port, last, index, t.describe()));
          for (int i = 0; i < bytes; i++) begin
            int offset = 32 * index + i;
            logic [7:0] expected = pattern(t.id, offset);
            if (offset < t.checked_bytes && seen_rdo_data[port][8*i +: 8] != expected) begin
              fail($sformatf("rdo%0d: %s byte %0d is %h, expected %h", port, t.describe(), offset,
                             seen_rdo_data[port][8*i +: 8], expected));
              break;
            end
          end
        end
      end
      t.rdo_beats++;
      if (last) begin
        t.rdo_done = 1;
        rdo_cur[port] = null;
        try_finish(t);
      end
    endfunction

    // controls and checks of one cycle
    function void apply_controls();
      longint next_edge = cycle + 1;
      bit was_rst_low = rst_n == 1'b0;
      bit was_iso = pwr_iso_en == 1'b1;
      bit was_sw_low = sw_rst_n == 1'b0;
      bit down;
      rst_n = req_rst_n;
      sw_rst_n = req_sw_rst_n;
      pwr_iso_en = req_iso;
      mbist_en = req_mbist;
      down = req_iso || !req_sw_rst_n;
      rst_run[next_edge & 63] = req_rst_n ? 0 : hist(rst_run, next_edge - 1) + 1;
      sw_run[next_edge & 63] = req_sw_rst_n ? 0 : hist(sw_run, next_edge - 1) + 1;
      iso_run[next_edge & 63] = req_iso ? hist(iso_run, next_edge - 1) + 1 : 0;
      up_run[next_edge & 63] = down ? 0 : hist(up_run, next_edge - 1) + 1;
      mbist_at[next_edge & 63] = req_mbist;
      if (!req_rst_n && !was_rst_low) begin
        flush_all();
        ignore_until = next_edge + RESET_EFFECT - 1;
      end
      if (hist(iso_run, next_edge) > 0 || hist(sw_run, next_edge) >= RESET_EFFECT)
        down_effective = 1;
      if (req_iso && !was_iso && req_rst_n)
        side_goes_down(next_edge, 1);
      if (!req_sw_rst_n && !was_sw_low && !req_iso && req_rst_n)
        side_goes_down(next_edge, 0);
      if (!down && hist(up_run, next_edge) == SIDE_SETTLE + 1)
        while (deferred.size() != 0)
          postq.push_back(deferred.pop_front());
      if (!down && hist(up_run, next_edge) == SIDE_SETTLE + 4) begin
        down_effective = 0;
        for (int port = 2; port < 4; port++)
          rdo_limit_from[port] = -1;
      end
    endfunction

    function void check_outputs();
      longint now = cycle;
      bit judged = outputs_judged;
      if (block_quiet_at(now) || (mbist_at[now & 63] && mbist_at[(now - 1) & 63] && now > 1)) begin
        if (seen_frag_ready != 0 || seen_rdo_valid != 0 || seen_db_valid)
          fail($sformatf("ports not quiet in reset or BIST: frag ready %b, rdo valid %b, db valid %b",
                         seen_frag_ready, seen_rdo_valid, seen_db_valid));
      end
      if (side_quiet_at(now) && seen_frag_ready[3:2] != 0)
        fail($sformatf("frag ready %b while slices 2 and 3 are isolated or in reset", seen_frag_ready[3:2]));

      // held beats
      if (judged && hist(rst_run, now) == 0 && !mbist_at[now & 63]) begin
        for (int n = 0; n < 4; n++)
          if (last_rdo_valid[n] && !last_rdo_taken[n]) begin
            if (!seen_rdo_valid[n])
              fail($sformatf("rdo%0d: valid fell before the beat was taken", n));
            // the data of an aborted beat is unspecified, so only its other fields must hold
            else if ((seen_rdo_data[n] != last_rdo_data[n] && !last_rdo_side[n][14]) ||
                     {seen_rdo_last[n], seen_rdo_abort[n], seen_rdo_slot[n], seen_rdo_bytes[n]} != last_rdo_side[n])
              fail($sformatf("rdo%0d: beat changed while valid and not taken: last, abort, slot, bytes %h to %h, data %s",
                             n, last_rdo_side[n],
                             {seen_rdo_last[n], seen_rdo_abort[n], seen_rdo_slot[n], seen_rdo_bytes[n]},
                             seen_rdo_data[n] == last_rdo_data[n] ? "held" : "changed"));
          end
        if (last_db_valid && !last_db_taken) begin
          if (!seen_db_valid)
            fail("db: valid fell before the doorbell was taken");
          else if (seen_db_data != last_db_data)
            fail($sformatf("db: doorbell changed from %h to %h while not taken", last_db_data, seen_db_data));
        end
      end
      if (seen_db_valid && !(last_db_valid && !last_db_taken))
        db_appear_edge = now;
    endfunction

    function void drive_inputs();
      longint next_edge = cycle + 1;
      for (int n = 0; n < 4; n++) begin
        if (!offered[n]) begin
          if (cur[n] == null)
            cur[n] = next_packet(n, next_edge);
          if (cur[n] != null && cur[n].exact_edge && cur[n].sent == 0 &&
              (cur[n].not_before != next_edge || !seen_frag_ready[n])) begin
            cancel_packet(cur[n]);
            cur[n] = null;
          end
          if (cur[n] != null && may_offer(n, next_edge))
            offered[n] = 1;
        end
        if (!offered[n] || cur[n].idle_draws) begin
          frag_data[n] = random_beat();
          frag_last[n] = $urandom_range(1);
        end
        frag_valid[n] = offered[n];
        if (offered[n]) begin
          frag_data[n] = cur[n].beats[cur[n].sent];
          frag_last[n] = cur[n].sent == cur[n].beats.size() - 1;
        end
        rdo_ready[n] = ready_value(ready_mode[n], ready_pct[n], next_edge);
      end
      db_ready = ready_value(db_mode, db_pct, next_edge);
      scan_in = {$urandom, $urandom};
    endfunction

    function void transfers();
      longint next_edge = cycle + 1;
      bit ignore = next_edge <= ignore_until;
      for (int n = 0; n < 4; n++) begin
        last_rdo_taken[n] = 0;
        if (window_start >= 0 && next_edge >= window_start && next_edge < window_end) begin
          if (!frag_valid[n] && queued_beats(n) == 0 && (free_slots.size() == 0 || live.size() >= gen_max_live))
            window_no_slot[n]++;
          else if (!frag_valid[n])
            window_idle[n]++;
          else if (!seen_frag_ready[n])
            window_stalled[n]++;
        end
        if (frag_valid[n] && seen_frag_ready[n]) begin
          last_progress = next_edge;
          ingress_beat(n, next_edge);
        end
        if (seen_rdo_valid[n] && rdo_ready[n]) begin
          last_rdo_taken[n] = 1;
          last_progress = next_edge;
          if (!ignore)
            readout_beat(n, next_edge);
        end
      end
      last_db_taken = 0;
      if (seen_db_valid && db_ready) begin
        last_db_taken = 1;
        last_progress = next_edge;
        if (!ignore)
          doorbell(next_edge);
      end
      last_rdo_valid = seen_rdo_valid;
      last_db_valid = seen_db_valid;
      last_db_data = seen_db_data;
      for (int n = 0; n < 4; n++) begin
        last_rdo_data[n] = seen_rdo_data[n];
        last_rdo_side[n] = {seen_rdo_last[n], seen_rdo_abort[n], seen_rdo_slot[n], seen_rdo_bytes[n]};
      end
    endfunction

    // generator
    function bit side_up(int home);
      return home < 2 || hist(up_run, cycle + 1) > SIDE_SETTLE;
    endfunction

    function int boundary_bank();
      return gen_bank < 0 ? $urandom_range(3) : gen_bank;
    endfunction

    // With one queue for each slice, a slice whose tiles arrive late holds up only its own
    // queue, so the slots of the others keep turning over.
    function int pick_queue(int home);
      return gen_queue_per_slice ? home : $urandom_range(3);
    endfunction

    function int random_length();
      int choice = $urandom_range(9);
      case (choice)
        0: return 1 + $urandom_range(31);
        1: return 32 * (1 + $urandom_range(gen_length_max / 32 - 1));
        2: return 144;
        default: return 1 + $urandom_range(gen_length_max - 1);
      endcase
    endfunction

    function void post_for(Tile t);
      int choice = $urandom_range(99);
      if (choice < gen_post_early)
        send_post(t);
      else if (choice % 2 == 0)
        send_post(t, 0, t, $urandom_range(24));
      else
        send_post(t, cycle + $urandom_range(60));
    endfunction

    function void generate_group(int home);
      Packet list [$];
      int weight = $urandom_range(gen_weight_boundary + gen_weight_split + gen_weight_random - 1);
      if (weight < gen_weight_boundary) begin
        Tile t = new_tile(home, pick_queue(home), gen_boundary_first + 128 * (1 + $urandom_range(6)), -1, -1,
                          boundary_bank());
        if (t == null)
          return;
        post_for(t);
        fragments_of(t, plan_boundary(t.length, gen_boundary_first), list);
      end else if (weight < gen_weight_boundary + gen_weight_split) begin
        for (int k = 0; k < 3; k++) begin
          Tile t = new_tile(home, pick_queue(home), 144, -1, -1, boundary_bank());
          cuts_t cuts;
          if (t == null)
            break;
          post_for(t);
          cuts.push_back(0);
          cuts.push_back(16);
          cuts.push_back(144);
          fragments_of(t, cuts, list);
        end
        shuffle_packets(list);
      end else begin
        Tile t = new_tile(home, pick_queue(home), random_length());
        if (t == null)
          return;
        post_for(t);
        fragments_of(t, plan_random(t.length, 1 + $urandom_range(3)), list);
        shuffle_packets(list);
      end
      send_all(home, list);
    endfunction

    function void generate_burst(int count);
      for (int k = 0; k < count; k++) begin
        int queue = gen_burst_count % 4;
        int home = queue < 3 ? queue + 1 : 1 + (gen_burst_count / 4) % 3;
        Tile t = new_tile(home, queue, 1 + $urandom_range(31));
        Packet list [$];
        if (t == null)
          return;
        gen_burst_count++;
        fragments_of(t, plan_whole(t.length), list);
        send_all(home, list);
        send_post(t, 0, t);
      end
    endfunction

    function void generator();
      if (gen_burst) begin
        if (free_slots.size() != 0 && postq.size() < 24)
          generate_burst(1);
        return;
      end
      gen_first = (gen_first + 1) % 4;
      for (int k = 0; k < 4; k++) begin
        int home = (gen_first + k) % 4;
        if (gen_on[home] && side_up(home) && !hold_headers[home] && live.size() < gen_max_live &&
            queued_beats(home) < gen_backlog && postq.size() < 32)
          generate_group(home);
      end
    endfunction

    function bit busy_ports();
      for (int n = 0; n < 4; n++)
        if (cur[n] != null || txq[n].size() != 0)
          return 1;
      return 0;
    endfunction

    function void report_outstanding();
      int shown = 0;
      foreach (live[id]) begin
        Tile t = live[id];
        if (shown++ < 12)
          $display("  waiting: %s posted %0d fragments open %0d doorbell %0d read-out beats %0d",
                   t.describe(), t.posted, t.frags_open, t.db_seen, t.rdo_beats);
      end
      for (int q = 0; q < 4; q++)
        if (queue_list[q].size() != 0)
          $display("  queue %0d head: %s", q, queue_list[q][0].describe());
      for (int n = 0; n < 4; n++)
        $display("  frag%0d: ready %0d, %0d packets queued, current packet %s", n, seen_frag_ready[n],
                 txq[n].size(), cur[n] == null ? "none" : $sformatf("of %0d beats, %0d sent", cur[n].beats.size(), cur[n].sent));
    endfunction

    function void set_ports(int valid, int pct_valid, int ready, int pct_ready);
      for (int n = 0; n < 4; n++) begin
        valid_mode[n] = valid;
        valid_pct[n] = pct_valid;
        ready_mode[n] = ready;
        ready_pct[n] = pct_ready;
      end
      db_mode = ready;
      db_pct = pct_ready;
    endfunction

    function void generator_off();
      for (int n = 0; n < 4; n++)
        gen_on[n] = 0;
      gen_burst = 0;
    endfunction

    function void generator_on(int mask = 15);
      for (int n = 0; n < 4; n++)
        gen_on[n] = mask[n];
    endfunction

    // a fragment whose last beat should transfer at the given edge, with ready high
    function void send_ending_at(int port, Packet p, longint last_edge);
      send(port, p, last_edge - (p.beats.size() - 1));
    endfunction

    function new();
      for (int n = 0; n < 4; n++) begin
        frag_data[n] = '0;
        cur[n] = null;
        offered[n] = 0;
        hold_headers[n] = 0;
        valid_mode[n] = 0;
        valid_pct[n] = 100;
        ready_mode[n] = 0;
        ready_pct[n] = 100;
        window_beats[n] = 0;
        window_idle[n] = 0;
        window_stalled[n] = 0;
        window_no_slot[n] = 0;
        gen_on[n] = 0;
        rdo_allowance[n] = 0;
        rdo_limit_from[n] = -1;
        row_next[n] = 0;
        rdo_cur[n] = null;
        for (int r = 0; r < ROWS; r++)
          row_busy[n][r] = 0;
      end
      for (int e = 0; e < 64; e++) begin
        rst_run[e] = 0;
        sw_run[e] = 0;
        iso_run[e] = 0;
        up_run[e] = 0;
        mbist_at[e] = 0;
      end
      foreach (tile_by_id[i])
        tile_by_id[i] = null;
      foreach (slot_tile[i])
        slot_tile[i] = null;
      for (int s = 0; s < SLOTS; s++)
        free_slots.push_back(s);
    endfunction

    // one cycle, after the outputs were copied in
    function void step();
      cycle++;
      apply_controls();
      check_outputs();
      drive_inputs();
      transfers();
      if (!outputs_judged && hist(rst_run, cycle) == 0 && hist(rst_run, cycle - 1) >= RESET_CYCLES)
        outputs_judged = 1;
    endfunction

  endclass

endpackage
