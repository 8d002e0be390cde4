module tss_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tss_tb_pkg::*;

  real  period_ns = 1.06667;
  logic clk = 1'b0;
  logic scan_clk = 1'b0;

  logic         rst_n = 1'b0;
  logic         sw_rst_n = 1'b0;
  logic         pwr_iso_en = 1'b0;
  logic         mbist_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [3:0]   frag_valid = '0;
  logic [3:0]   frag_last = '0;
  logic [255:0] frag_data [4] = '{default: '0};
  logic [3:0]   rdo_ready = '0;
  logic         db_ready = 1'b0;

  wire  [3:0]   frag_ready;
  wire  [3:0]   rdo_valid;
  wire  [255:0] rdo_data [4];
  wire  [3:0]   rdo_last;
  wire  [7:0]   rdo_slot [4];
  wire  [5:0]   rdo_bytes [4];
  wire  [3:0]   rdo_abort;
  wire          db_valid;
  wire  [63:0]  db_data;
  wire          mbist_done;
  wire  [4:0]   mbist_fail;
  wire  [39:0]  scan_out;

  tss_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sw_rst_n    (sw_rst_n),
    .pwr_iso_en  (pwr_iso_en),
    .frag0_valid (frag_valid[0]),
    .frag0_ready (frag_ready[0]),
    .frag0_data  (frag_data[0]),
    .frag0_last  (frag_last[0]),
    .frag1_valid (frag_valid[1]),
    .frag1_ready (frag_ready[1]),
    .frag1_data  (frag_data[1]),
    .frag1_last  (frag_last[1]),
    .frag2_valid (frag_valid[2]),
    .frag2_ready (frag_ready[2]),
    .frag2_data  (frag_data[2]),
    .frag2_last  (frag_last[2]),
    .frag3_valid (frag_valid[3]),
    .frag3_ready (frag_ready[3]),
    .frag3_data  (frag_data[3]),
    .frag3_last  (frag_last[3]),
    .rdo0_valid  (rdo_valid[0]),
    .rdo0_ready  (rdo_ready[0]),
    .rdo0_data   (rdo_data[0]),
    .rdo0_last   (rdo_last[0]),
    .rdo0_slot   (rdo_slot[0]),
    .rdo0_bytes  (rdo_bytes[0]),
    .rdo0_abort  (rdo_abort[0]),
    .rdo1_valid  (rdo_valid[1]),
    .rdo1_ready  (rdo_ready[1]),
    .rdo1_data   (rdo_data[1]),
    .rdo1_last   (rdo_last[1]),
    .rdo1_slot   (rdo_slot[1]),
    .rdo1_bytes  (rdo_bytes[1]),
    .rdo1_abort  (rdo_abort[1]),
    .rdo2_valid  (rdo_valid[2]),
    .rdo2_ready  (rdo_ready[2]),
    .rdo2_data   (rdo_data[2]),
    .rdo2_last   (rdo_last[2]),
    .rdo2_slot   (rdo_slot[2]),
    .rdo2_bytes  (rdo_bytes[2]),
    .rdo2_abort  (rdo_abort[2]),
    .rdo3_valid  (rdo_valid[3]),
    .rdo3_ready  (rdo_ready[3]),
    .rdo3_data   (rdo_data[3]),
    .rdo3_last   (rdo_last[3]),
    .rdo3_slot   (rdo_slot[3]),
    .rdo3_bytes  (rdo_bytes[3]),
    .rdo3_abort  (rdo_abort[3]),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_data     (db_data),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5 scan_clk = ~scan_clk;

  Bench b;
  event stepped;

  // four-state checks on the real outputs, once the first reset has acted
  function automatic void check_unknown();
    if ($isunknown({frag_ready, rdo_valid, db_valid, mbist_done}))
      b.fail("a valid or ready output is unknown");
    if (mbist_done === 1'b1 && $isunknown(mbist_fail))
      b.fail("mbist_fail is unknown while mbist_done is high");
    for (int n = 0; n < 4; n++)
      if (rdo_valid[n] === 1'b1 && $isunknown({rdo_last[n], rdo_slot[n], rdo_bytes[n], rdo_abort[n]}))
        b.fail($sformatf("rdo%0d: last, slot, bytes or abort unknown while valid", n));
    if (db_valid === 1'b1 && $isunknown(db_data))
      b.fail("db_data unknown while db_valid is high");
    if (scan_out !== '0)
      b.fail($sformatf("scan_out is %h while test_mode is low", scan_out));
  endfunction

  always @(negedge clk) begin
    if (b != null) begin
      if (b.outputs_judged)
        check_unknown();
      b.seen_frag_ready = frag_ready;
      b.seen_rdo_valid = rdo_valid;
      b.seen_rdo_last = rdo_last;
      b.seen_rdo_abort = rdo_abort;
      b.seen_db_valid = db_valid;
      b.seen_db_data = db_data;
      for (int n = 0; n < 4; n++) begin
        b.seen_rdo_data[n] = rdo_data[n];
        b.seen_rdo_slot[n] = rdo_slot[n];
        b.seen_rdo_bytes[n] = rdo_bytes[n];
      end
      b.step();
      rst_n = b.rst_n;
      sw_rst_n = b.sw_rst_n;
      pwr_iso_en = b.pwr_iso_en;
      mbist_en = b.mbist_en;
      frag_valid = b.frag_valid;
      frag_last = b.frag_last;
      for (int n = 0; n < 4; n++)
        frag_data[n] = b.frag_data[n];
      rdo_ready = b.rdo_ready;
      db_ready = b.db_ready;
      scan_in = b.scan_in;
      -> stepped;
    end
  end

  // scenario tasks
  task automatic tick(int count = 1);
    repeat (count) begin
      @(stepped);
      b.generator();
      if (b.cycle > b.cycle_limit) begin
        b.fail($sformatf("test %s ran past its limit of %0d cycles", b.test_name, b.cycle_limit));
        finish();
      end
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start = b.cycle;
    while (b.live.size() != 0 || b.postq.size() != 0 || b.busy_ports()) begin
      tick();
      if (b.cycle - start > limit || (b.cycle - b.last_progress > 3000 && b.cycle - start > 3000)) begin
        b.fail($sformatf("no progress: %0d tiles outstanding after %0d cycles", b.live.size(), b.cycle - start));
        b.report_outstanding();
        finish();
      end
    end
  endtask

  task automatic drain();
    b.generator_off();
    for (int n = 0; n < 4; n++)
      b.hold_headers[n] = 0;
    b.set_ports(0, 100, 0, 100);
    wait_idle();
  endtask

  // the reset requests take effect at the next falling edge, so a pulse of length cycles
  // is sampled low by exactly that many rising edges
  task automatic pulse_rst(int length);
    b.req_rst_n = 0;
    tick(length);
    b.req_rst_n = 1;
  endtask

  task automatic pulse_sw_rst(int length);
    b.req_sw_rst_n = 0;
    tick(length);
    b.req_sw_rst_n = 1;
  endtask

  // QUEUE_ENABLE resets to 0, so the queues that a run uses are written while slices 2 and 3
  // settle, ahead of any post
  task automatic power_up(logic [3:0] enabled = 4'hF);
    while (b.cycle < RESET_CYCLES)
      @(stepped);
    b.req_rst_n = 1;
    b.req_sw_rst_n = 1;
    if (enabled != 0)
      void'(b.enable_queues(enabled));
    while (b.hist(b.up_run, b.cycle) <= SIDE_SETTLE)
      tick();
  endtask

  task automatic wait_done(Tile t, int limit = 3000);
    longint start = b.cycle;
    while (!t.done) begin
      tick();
      if (b.cycle - start > limit) begin
        b.fail($sformatf("%s not finished after %0d cycles", t.describe(), limit));
        b.report_outstanding();
        finish();
      end
    end
  endtask

  task automatic wait_posted(Tile t, int limit = 1000);
    longint start = b.cycle;
    while (!t.posted) begin
      tick();
      if (b.cycle - start > limit) begin
        b.fail($sformatf("post of %s not taken after %0d cycles", t.describe(), limit));
        finish();
      end
    end
  endtask

  task automatic write_register(int address, logic [31:0] data);
    b.send_write(address, data);
    while (b.postq.size() != 0 || b.cur[0] != null)
      tick();
    tick(4);
  endtask

  // tests
  function automatic void workload_phase(string name);
    b.note($sformatf("after %s: ready low for %0d, %0d, %0d and %0d cycles, no free slot for %0d, %0d, %0d and %0d",
                     name, b.window_stalled[0], b.window_stalled[1], b.window_stalled[2], b.window_stalled[3],
                     b.window_no_slot[0], b.window_no_slot[1], b.window_no_slot[2], b.window_no_slot[3]));
  endfunction

  // power-up, then the generator's traffic until the end of the steady window, which
  // opens 500 cycles after the generator starts; gives the beats of the slowest slice
  task automatic steady_window(int mixed, int boundary, int split, output int slowest);
    int window = mixed + boundary + split;
    power_up();
    b.set_ports(0, 100, 0, 100);
    b.gen_backlog = 16;
    b.gen_max_live = SLOTS;
    b.gen_queue_per_slice = 1;

    // boundary rows and split fragments, with a random share
    b.gen_weight_boundary = 45;
    b.gen_weight_split = 45;
    b.gen_weight_random = 10;
    b.gen_length_max = 512;
    b.generator_on();
    tick(500);
    b.window_start = b.cycle + 2;
    b.window_end = b.window_start + window;
    for (int n = 0; n < 4; n++)
      b.window_beats[n] = 0;
    tick(mixed);
    workload_phase("mixed patterns");

    // bank 0 boundaries only on every slice
    b.gen_weight_boundary = 100;
    b.gen_weight_split = 0;
    b.gen_weight_random = 0;
    tick(boundary);
    workload_phase("144 then 128-byte fragments");
    if (split > 0) begin
      b.gen_weight_boundary = 0;
      b.gen_weight_split = 100;
      tick(split);
      workload_phase("split 144-byte tiles");
    end
    tick(2);

    slowest = window;
    for (int n = 0; n < 4; n++) begin
      b.note($sformatf("frag%0d accepted %0d beats in the %0d-cycle window, ready low for %0d, no free slot for %0d",
                       n, b.window_beats[n], window, b.window_stalled[n], b.window_no_slot[n]));
      if (b.window_idle[n] != 0)
        b.fail($sformatf("bench: frag%0d had nothing to offer in %0d cycles of the window", n, b.window_idle[n]));
      if (b.window_beats[n] < slowest)
        slowest = int'(b.window_beats[n]);
    end
  endtask

  // seeds kept as cases, each of which once cost a slice one stall cycle
  function automatic int case_seed(string path);
    int file = $fopen(path, "r");
    string line;
    int seed = -1;
    if (file == 0) begin
      b.fail($sformatf("bench: case %s cannot be read", path));
      return -1;
    end
    while ($fgets(line, file) != 0)
      if (line.substr(0, 0) != "#" && $sscanf(line, "seed %d", seed) == 1)
        break;
    $fclose(file);
    if (seed < 0)
      b.fail($sformatf("bench: case %s names no seed", path));
    return seed;
  endfunction

  task automatic test_workload();
    int window = 4000;
    int slowest;
    int rate;
    int seeds [$];
    string cases [] = '{"tests/cases/ingress_seed13_slice0_bank0.txt", "tests/cases/ingress_seed20_slice1_bank0.txt",
                        "tests/cases/ingress_seed22_slice1_bank0.txt", "tests/cases/ingress_seed30_slice2_bank0.txt",
                        "tests/cases/ingress_seed34_slice2_bank1.txt"};
    int further = 12;

    steady_window(window / 2, window / 4, window / 4, slowest);
    rate = slowest * 1000 / window;

    // outside the window: the same patterns with their boundaries in each other bank, then
    // slice 0 alone, so that its stream carries few posts
    for (int bank = 1; bank < 4; bank++) begin
      b.gen_bank = bank;
      tick(500);
    end
    b.generator_on(1);
    for (int bank = 0; bank < 4; bank++) begin
      b.gen_bank = bank;
      tick(bank == 3 ? 600 : 300);
    end
    drain();

    // the mixed phase again from further seeds, each on a new bench from reset, so that a
    // seed's traffic is the same as in a run of its own
    void'($value$plusargs("further_seeds=%d", further));
    foreach (cases[i])
      seeds.push_back(case_seed(cases[i]));
    for (int seed = b.seed + 1; seeds.size() < cases.size() + further; seed++)
      if (!(seed inside {seeds}))
        seeds.push_back(seed);
    foreach (seeds[i]) begin
      int beats;
      if (b.errors != 0 || seeds[i] < 0)
        finish();
      b = new();
      b.seed = seeds[i];
      void'($urandom(seeds[i]));
      steady_window(window / 2, 200, 0, beats);
      b.note($sformatf("seed %0d: %0d beats per 1000 cycles at the slowest slice", seeds[i], beats * 1000 / (window / 2 + 200)));
      if (beats * 1000 / (window / 2 + 200) < rate)
        rate = beats * 1000 / (window / 2 + 200);
    end
    $display("FIGURE slice_ingress_min_per_kcycle %0d", rate);
  endtask

  // Every row of every slice, 256 rows at a time. A third of the rows get bytes 0 to 7 first.
  // Then bytes 8 to 31 of every row go in bank by bank, one row every second cycle, so that a
  // bank sees a merge and two plain writes in six cycles. A written bit that was not cleared
  // by reset or read-out, or was set by a write to another row, turns a plain write into a
  // merge, and the bank can then no longer keep up, which shows as ready low.
  task automatic written_sweep();
    for (int part = 0; part < ROWS / 256; part++) begin
      Tile tiles [4];
      longint start;
      for (int home = 0; home < 4; home++) begin
        tiles[home] = b.new_tile(home, home, 8192, 256 * part);
        b.send_post(tiles[home]);
        for (int row = 0; row < 256; row++)
          if ((row / 4) % 3 == 0)
            b.send(home, b.data_packet(tiles[home], 32 * row, 8));
      end
      while (b.busy_ports())
        tick();
      start = b.cycle + 4;
      for (int home = 0; home < 4; home++)
        for (int bank = 0; bank < 4; bank++)
          for (int row = bank; row < 256; row += 4)
            b.send(home, b.data_packet(tiles[home], 32 * row + 8, 24), start);
      b.window_start = start + 1;
      b.window_end = start + 2 * 256 - 1;
      for (int home = 0; home < 4; home++)
        for (int row = 0; row < 256; row++)
          if ((row / 4) % 3 != 0)
            b.send(home, b.data_packet(tiles[home], 32 * row, 8));
      for (int home = 0; home < 4; home++)
        wait_done(tiles[home], 6000);
    end
  endtask

  // Rows built from eight 4-byte fragments in a row each merge with the register copy, which
  // holds every live byte, so they need no bank read. Without it five of the eight would
  // merge from the bank, more than a bank can serve at one fragment every second cycle.
  task automatic copy_pieces();
    Tile tiles [4];
    longint start;
    for (int home = 0; home < 4; home++) begin
      tiles[home] = b.new_tile(home, home, 512);
      b.start_pieces(tiles[home]);
      b.send_post(tiles[home]);
    end
    while (b.busy_ports())
      tick();
    start = b.cycle + 4;
    for (int home = 0; home < 4; home++)
      for (int offset = 0; offset < 512; offset += 4)
        b.send_piece(tiles[home], offset, 4, start);
    b.window_start = start + 1;
    b.window_end = start + 2 * 128 - 1;
    for (int home = 0; home < 4; home++)
      wait_done(tiles[home]);
  endtask

  // Written bits after reset, 136 then 128-byte fragments in every bank (boundaries at byte 8,
  // which need both staging rules), then written bits after every row was read out.
  task automatic test_rows();
    int span = 600;
    power_up();
    b.set_ports(0, 100, 0, 100);
    written_sweep();
    workload_phase("the written bits after reset");
    copy_pieces();
    workload_phase("rows built from 4-byte fragments");

    b.gen_backlog = 16;
    b.gen_max_live = SLOTS;
    b.gen_queue_per_slice = 1;
    b.gen_weight_boundary = 100;
    b.gen_weight_split = 0;
    b.gen_weight_random = 0;
    b.gen_boundary_first = 136;
    for (int bank = 0; bank < 4; bank++) begin
      b.gen_bank = bank;
      b.generator_on();
      tick(60);
      b.window_start = b.cycle + 2;
      b.window_end = b.window_start + span;
      tick(span + 2);
      workload_phase($sformatf("boundaries at byte 8 in bank %0d", bank));
    end
    drain();

    written_sweep();
    workload_phase("the written bits after read-out");
    for (int n = 0; n < 4; n++) begin
      if (b.window_stalled[n] != 0)
        b.fail($sformatf("frag%0d: ready low in %0d cycles of traffic within one access of a bank per cycle",
                         n, b.window_stalled[n]));
      if (b.window_no_slot[n] != 0 || b.window_idle[n] != 0)
        b.fail($sformatf("frag%0d: nothing to send in %0d cycles for want of a free slot and %0d others",
                         n, b.window_no_slot[n], b.window_idle[n]));
    end
  endtask

  task automatic test_burst();
    int window = 512;
    longint first = -1;
    Tile backlog [$];
    power_up(0);
    b.set_ports(0, 100, 0, 100);
    write_register(0, 0);

    // backlog of ready tiles in every queue
    for (int k = 0; k < SLOTS - 8; k++) begin
      int queue = k % 4;
      int home = k % 4 < 3 ? (k % 4) + (k / 4) % 2 : (k / 4) % 4;
      Tile t = b.new_tile(home % 4, queue, 1 + $urandom_range(31));
      Packet list [$];
      b.fragments_of(t, b.plan_whole(t.length), list);
      b.send_all(t.home, list);
      b.send_post(t);
      backlog.push_back(t);
    end
    foreach (backlog[i])
      wait_posted(backlog[i]);
    while (b.busy_ports())
      tick();
    tick(20);
    if (b.doorbells != 0)
      b.fail($sformatf("%0d doorbells while every queue was disabled", b.doorbells));

    // release with slots reused while posts continue
    b.gen_burst = 1;
    b.gen_burst_count = 0;
    b.send_write(0, 32'hF);
    while (b.doorbells == 0)
      tick();
    first = b.db_appear_edge;
    b.window_start = first + 16;
    b.window_end = b.window_start + window;
    b.window_doorbells = 0;
    b.check_rotation = 1;
    b.last_queue = -1;
    while (b.cycle < b.window_end + 2)
      tick();
    b.check_rotation = 0;
    drain();
    $display("FIGURE doorbells_per_kcycle %0d", b.window_doorbells * 1000 / window);
  endtask

  task automatic latency_case(int home, int queue, int length, int row, cuts_t cuts, bit reverse);
    Tile t = b.new_tile(home, queue, length, row);
    Packet list [$];
    if (t == null) begin
      b.fail("bench: no room for a latency case");
      return;
    end
    t.latency_probe = 1;
    b.send_post(t);
    wait_posted(t);
    tick(12);
    b.fragments_of(t, cuts, list);
    if (reverse)
      for (int i = 0; i < list.size() / 2; i++) begin
        Packet swap = list[i];
        list[i] = list[list.size() - 1 - i];
        list[list.size() - 1 - i] = swap;
      end
    b.send_all(home, list);
    wait_done(t);
    tick(4);
  endtask

  task automatic test_latency();
    int lengths [12] = '{1, 31, 32, 33, 100, 144, 144, 1040, 64, 96, 8192, 200};
    power_up();
    b.set_ports(0, 100, 0, 100);
    b.latency_exact = 1;
    for (int k = 0; k < 12; k++)
      for (int home = 0; home < 4; home++) begin
        int length = lengths[k];
        int row = (64 * k + 16 * home + home + k) % (ROWS - 260);
        cuts_t cuts;
        bit reverse = 0;
        case (k)
          5, 6: begin
            cuts.push_back(0);
            cuts.push_back(16);
            cuts.push_back(144);
            reverse = k == 6;
          end
          7: cuts = b.plan_boundary(length);
          8: begin
            cuts.push_back(0);
            cuts.push_back(8);
            cuts.push_back(64);
            reverse = 1;
          end
          9: begin
            cuts.push_back(0);
            cuts.push_back(20);
            cuts.push_back(70);
            cuts.push_back(96);
            reverse = home % 2 == 1;
          end
          11: cuts = b.plan_random(length, 3);
          default: cuts = b.plan_whole(length);
        endcase
        latency_case(home, (k + home) % 4, length, row, cuts, reverse);
      end
    b.latency_exact = 0;
    drain();
    b.note($sformatf("%0d latency cases, longest %0d cycles", b.latency_count, b.latency_max));
    $display("FIGURE doorbell_latency_cycles %0d", b.latency_max);
  endtask

  task automatic test_collisions();
    power_up();
    b.set_ports(0, 100, 0, 100);

    // head and next of one queue complete on the same edge
    for (int d = -2; d <= 2; d++) begin
      Tile head = b.new_tile(1, 1, 64);
      Tile next = b.new_tile(2, 1, 64);
      longint end_edge;
      b.send_post(head);
      b.send_post(next);
      wait_posted(next);
      tick(8);
      end_edge = b.cycle + 10;
      b.send_ending_at(1, b.data_packet(head, 0, 64), end_edge);
      b.send_ending_at(2, b.data_packet(next, 0, 64), end_edge + d);
      wait_done(head);
      wait_done(next);
      if (d == 0 && head.last_edge == next.last_edge) begin
        b.same_edge_hits++;
        if (next.db_edge != head.db_edge + 1)
          b.fail($sformatf("head and next completing together: doorbells %0d cycles apart, expected 1",
                         next.db_edge - head.db_edge));
      end
      tick(10);
    end

    // three tiles of one queue complete together
    begin
      Tile tiles [3];
      longint end_edge;
      for (int k = 0; k < 3; k++) begin
        tiles[k] = b.new_tile(k + 1, 3, 32 * (k + 1));
        b.send_post(tiles[k]);
      end
      wait_posted(tiles[2]);
      tick(8);
      end_edge = b.cycle + 10;
      for (int k = 0; k < 3; k++)
        b.send_ending_at(k + 1, b.data_packet(tiles[k], 0, tiles[k].length), end_edge);
      for (int k = 0; k < 3; k++)
        wait_done(tiles[k]);
      if (tiles[0].last_edge == tiles[1].last_edge && tiles[1].last_edge == tiles[2].last_edge) begin
        b.same_edge_hits++;
        for (int k = 1; k < 3; k++)
          if (tiles[k].db_edge != tiles[k - 1].db_edge + 1)
            b.fail("three tiles completing together were not released on consecutive cycles");
      end
      tick(10);
    end

    // next slot completes as the head is released
    for (int d = 4; d <= 12; d++) begin
      Tile head = b.new_tile(1, 0, 32);
      Tile next = b.new_tile(3, 0, 32);
      longint end_edge;
      b.send_post(head);
      b.send_post(next);
      wait_posted(next);
      tick(8);
      end_edge = b.cycle + 10;
      b.send_ending_at(1, b.data_packet(head, 0, 32), end_edge);
      b.send_ending_at(3, b.data_packet(next, 0, 32), end_edge + d);
      wait_done(head);
      wait_done(next);
      tick(6);
    end

    // post to a queue of one or two entries while its head is released
    for (int entries = 1; entries <= 2; entries++)
      for (int d = 0; d <= 12; d++) begin
        Tile head = b.new_tile(1, 2, 32);
        Tile second = entries == 2 ? b.new_tile(2, 2, 96) : null;
        Tile late = b.new_tile(3, 2, 32);
        Packet list [$];
        longint end_edge;
        b.send_post(head);
        if (second != null)
          b.send_post(second);
        wait_posted(head);
        if (second != null)
          wait_posted(second);
        b.fragments_of(late, b.plan_whole(32), list);
        b.send_all(3, list);
        while (late.frags_open != 0)
          tick();
        tick(8);
        end_edge = b.cycle + 6;
        b.send_ending_at(1, b.data_packet(head, 0, 32), end_edge);
        b.send_post(late, end_edge + d);
        if (second != null) begin
          list.delete();
          b.fragments_of(second, b.plan_whole(96), list);
          b.send_all(2, list, end_edge + 20);
        end
        wait_done(head);
        if (second != null)
          wait_done(second);
        wait_done(late);
        tick(6);
      end

    // post before, with and after the final update
    for (int d = -6; d <= 12; d++) begin
      Tile t = b.new_tile(1 + (d & 1), (d + 8) % 4, 64 + d + 6);
      longint end_edge;
      tick(4);
      end_edge = b.cycle + 12;
      b.send_ending_at(t.home, b.data_packet(t, 0, t.length), end_edge);
      b.send_post(t, end_edge + d);
      wait_done(t);
      tick(6);
    end

    // release right after a merge to the same row
    for (int home = 0; home < 4; home++)
      for (int variant = 0; variant < 3; variant++) begin
        Tile t = b.new_tile(home, home, variant == 0 ? 144 : variant == 1 ? 64 : 80, -1, -1, variant == 0 ? 0 : -1);
        Packet list [$];
        cuts_t cuts;
        cuts.push_back(0);
        case (variant)
          0: cuts.push_back(16);
          1: cuts.push_back(8);
          default: begin
            cuts.push_back(20);
            cuts.push_back(40);
          end
        endcase
        cuts.push_back(t.length);
        b.send_post(t);
        wait_posted(t);
        tick(4);
        b.fragments_of(t, cuts, list);
        if (variant == 2) begin
          Packet middle = list[1];
          list.delete(1);
          list.push_back(middle);
        end else begin
          Packet first = list[0];
          list.delete(0);
          list.push_back(first);
        end
        b.send_all(home, list);
        wait_done(t);
        tick(4);
      end

    // A merge queued behind a plain write of another row in the same bank, on every bank and
    // slice. Row 4 holds bytes before the three single-beat fragments, which are taken back to
    // back: the first ends in a merge of row 4, the second in a plain write of the low half of
    // row 8, whose high half is live, and the third merges row 4 again.
    for (int bank = 0; bank < 4; bank++) begin
      Tile tiles [4];
      longint start;
      for (int home = 0; home < 4; home++) begin
        Packet list [$];
        tiles[home] = b.new_tile(home, home, 288, -1, -1, bank);
        b.send_post(tiles[home]);
        list.push_back(b.data_packet(tiles[home], 0, 120));
        list.push_back(b.data_packet(tiles[home], 140, 1));
        list.push_back(b.data_packet(tiles[home], 149, 91));
        list.push_back(b.data_packet(tiles[home], 272, 16));
        b.send_all(home, list);
      end
      while (b.busy_ports())
        tick();
      tick(12);
      start = b.cycle + 4;
      for (int home = 0; home < 4; home++) begin
        b.send(home, b.data_packet(tiles[home], 120, 20), start);
        b.send(home, b.data_packet(tiles[home], 240, 32), start);
        b.send(home, b.data_packet(tiles[home], 141, 8), start);
      end
      for (int home = 0; home < 4; home++) begin
        wait_done(tiles[home]);
        if (tiles[home].last_edge != start + 5)
          b.fail($sformatf("bench: the three fragments of %s were not taken back to back", tiles[home].describe()));
      end
    end

    // Merges of one bank every second cycle, more than the bank can retire, so the admission
    // limit must hold the stream. Every row first gets bytes 0 to 7, then bytes 8 to 31 bank by bank.
    begin
      Tile tiles [4];
      Packet run_first [4][4];
      Packet run_last [4][4];
      for (int home = 0; home < 4; home++) begin
        tiles[home] = b.new_tile(home, home, 2048, -1, -1, 0);
        b.send_post(tiles[home]);
        for (int row = 0; row < 64; row++)
          b.send(home, b.data_packet(tiles[home], 32 * row, 8));
        for (int bank = 0; bank < 4; bank++)
          for (int row = bank; row < 64; row += 4) begin
            Packet merge = b.data_packet(tiles[home], 32 * row + 8, 24);
            b.send(home, merge);
            if (row < 4)
              run_first[home][bank] = merge;
            run_last[home][bank] = merge;
          end
      end
      for (int home = 0; home < 4; home++)
        wait_done(tiles[home]);
      for (int home = 0; home < 4; home++)
        for (int bank = 0; bank < 4; bank++)
          b.note($sformatf("frag%0d: 16 merges of bank %0d passed in %0d edges", home, bank,
                           run_last[home][bank].last_edge - run_first[home][bank].first_edge));
    end

    // Two merges of bank 0 in consecutive slots every four cycles: a fragment in a bank 3 row
    // spills into the next row, which merges at the flush, and the next fragment merges a
    // bank 0 row at once. Every row holds bytes beforehand. From a port idle for 16 cycles,
    // the 14 fragments must pass at the bank's rate, 3 edges a merge after the first.
    begin
      Tile tiles [4];
      Packet first [4];
      Packet final_pair [4];
      for (int home = 0; home < 4; home++) begin
        tiles[home] = b.new_tile(home, home, 2048, -1, -1, 0);
        b.start_pieces(tiles[home]);
        b.send_post(tiles[home]);
        for (int row = 0; row < 64; row++)
          b.send_piece(tiles[home], 32 * row + (row % 4 == 3 ? 0 : 24), 8);
      end
      while (b.busy_ports())
        tick();
      tick(16);
      for (int home = 0; home < 4; home++) begin
        for (int pair = 0; pair < 7; pair++) begin
          b.send_piece(tiles[home], 32 * (8 * pair + 3) + 8, 28);
          b.send_piece(tiles[home], 32 * (8 * pair + 8) + 4, 8);
          if (pair == 0)
            first[home] = b.txq[home][b.txq[home].size() - 2];
        end
        final_pair[home] = b.txq[home][b.txq[home].size() - 1];
        b.send_rest(tiles[home]);
      end
      for (int home = 0; home < 4; home++)
        wait_done(tiles[home]);
      for (int home = 0; home < 4; home++) begin
        longint edges = final_pair[home].last_edge - first[home].first_edge;
        if (edges > 3 * 13)
          b.fail($sformatf("frag%0d: 14 merges of bank 0 passed in %0d edges, more than %0d", home, edges, 3 * 13));
        else
          b.note($sformatf("frag%0d: 14 merges of bank 0 passed in %0d edges", home, edges));
      end
    end

    // A flush into one tile and the first row of a tile 256 rows away, in consecutive slots of
    // bank 0 every four cycles. Only the flush merges, since the other row has not been written
    // since its read-out, so the stream keeps within the spacing that holds ready high.
    begin
      Tile near [4];
      Tile far [4];
      Packet first [4];
      Packet final_piece [4];
      longint start;
      for (int home = 0; home < 4; home++) begin
        near[home] = b.new_tile(home, home, 928, 512);
        far[home] = b.new_tile(home, home, 928, 768);
        b.start_pieces(near[home]);
        b.send_post(near[home]);
        b.send_post(far[home]);
        for (int pair = 0; pair < 7; pair++)
          b.send_piece(near[home], 32 * (4 * pair + 4) + 24, 8);
      end
      while (b.busy_ports())
        tick();
      tick(12);
      start = b.cycle + 4;
      for (int home = 0; home < 4; home++) begin
        for (int pair = 0; pair < 7; pair++) begin
          Packet plain = b.data_packet(far[home], 32 * (4 * pair + 4) + 4, 8);
          b.send_piece(near[home], 32 * (4 * pair + 3) + 8, 28, start);
          if (pair == 0)
            first[home] = b.txq[home][b.txq[home].size() - 1];
          b.send(home, plain, start);
          final_piece[home] = plain;
        end
        b.send_rest(near[home]);
        b.send(home, b.data_packet(far[home], 0, 132));
        for (int pair = 0; pair < 7; pair++) begin
          int from = 32 * (4 * pair + 4) + 12;
          int to = pair < 6 ? 32 * (4 * pair + 8) + 4 : 928;
          b.send(home, b.data_packet(far[home], from, to - from));
        end
      end
      for (int home = 0; home < 4; home++) begin
        longint edges;
        wait_done(near[home]);
        wait_done(far[home]);
        edges = final_piece[home].last_edge - first[home].first_edge;
        if (edges != 27)
          b.fail($sformatf("frag%0d: 7 flushes and 7 rows 256 rows away passed in %0d edges, more than 27", home, edges));
        else
          b.note($sformatf("frag%0d: 7 flushes and 7 rows 256 rows away passed in %0d edges", home, edges));
      end
    end

    // Three merges of bank 0 (a flush and two single-beat fragments), then a plain flush, a
    // plain row and a fragment that starts in bank 0, back to back. Admission must count the
    // rows at the pins to keep the bank queue of three from overflowing.
    begin
      Tile tiles [4];
      for (int home = 0; home < 4; home++) begin
        tiles[home] = b.new_tile(home, home, 1024, -1, -1, 0);
        b.start_pieces(tiles[home]);
        b.send_post(tiles[home]);
        b.send_piece(tiles[home], 32 * 4 + 24, 8);
        b.send_piece(tiles[home], 32 * 8 + 24, 8);
        b.send_piece(tiles[home], 32 * 12 + 24, 8);
      end
      while (b.busy_ports())
        tick();
      tick(12);
      for (int home = 0; home < 4; home++) begin
        b.send_piece(tiles[home], 32 * 3 + 8, 28);
        b.send_piece(tiles[home], 32 * 8 + 4, 8);
        b.send_piece(tiles[home], 32 * 12 + 4, 8);
        b.send_piece(tiles[home], 32 * 15 + 8, 28);
        b.send_piece(tiles[home], 32 * 20, 8);
        b.send_piece(tiles[home], 32 * 24, 64);
        b.send_rest(tiles[home]);
      end
      for (int home = 0; home < 4; home++)
        wait_done(tiles[home]);
    end

    // two updates to one slot in one cycle, from different slices
    for (int d = -1; d <= 1; d++) begin
      Tile t = b.new_tile(1, 1, 128);
      Packet list [$];
      longint end_edge;
      t.may_normal = 0;
      t.may_error = 1;
      if (!b.claim_rows(2, t.base_row, t.rows))
        b.fail("bench: rows on slice 2 are taken");
      b.send_post(t);
      wait_posted(t);
      tick(4);
      end_edge = b.cycle + 10;
      b.send_ending_at(1, b.data_packet(t, 0, 64), end_edge);
      b.send_ending_at(2, b.data_packet(t, 64, 64), end_edge + d);
      wait_done(t);
      b.give_rows(2, t.base_row, t.rows);
      tick(6);
    end

    // the slot is posted again once its last beat is taken
    for (int d = 0; d < 3; d++) begin
      Tile first = b.new_tile(2, 1, 96);
      Tile again;
      Packet list [$];
      int slot = first.slot;
      b.fragments_of(first, b.plan_whole(96), list);
      b.send_all(2, list);
      b.send_post(first);
      while (!first.rdo_done)
        tick();
      wait_done(first);
      tick(d);
      again = b.new_tile(3, 2, 40, -1, slot);
      list.delete();
      b.send_post(again);
      b.fragments_of(again, b.plan_whole(40), list);
      b.send_all(3, list);
      wait_done(again);
    end

    // free order of post and fragments
    for (int k = 0; k < 24; k++) begin
      Tile t = b.new_tile($urandom_range(3), $urandom_range(3), 1 + $urandom_range(700));
      Packet list [$];
      b.fragments_of(t, b.plan_random(t.length, 1 + $urandom_range(4)), list);
      b.shuffle_packets(list);
      case ($urandom_range(2))
        0: b.send_post(t);
        1: b.send_post(t, 0, t);
        default: b.send_post(t, b.cycle + $urandom_range(40));
      endcase
      b.send_all(t.home, list, b.cycle + $urandom_range(30));
      tick($urandom_range(8));
    end
    drain();
    b.note($sformatf("%0d of 2 same-edge completions were reached", b.same_edge_hits));
    if (b.same_edge_hits != 2)
      b.fail("the same-edge completion cases were not reached");
  endtask

  // Short packets of 8192 bytes and a 64-byte fragment reach a free slot ahead of its post of
  // 64 bytes, so that the count passes the length by more than 2^14 bytes. A tile behind it
  // in the same queue must follow its error doorbell.
  task automatic over_count(int home, int headers);
    Tile t = b.new_tile(home, 1, 64, -1, b.clean_slot(), -1, 254);
    Tile behind;
    Packet list [$];
    t.may_normal = 0;
    t.may_error = 1;
    for (int k = 0; k < headers; k++) begin
      Packet p = b.raw_packet(DATA, fragment_header(t.slot, t.base_row * 32, 8192), 0);
      p.tile = t;
      b.send(home, p);
    end
    b.send(home, b.data_packet(t, 0, 64));
    b.send_post(t, 0, t, 20);
    behind = b.new_tile(home, 1, 32);
    b.fragments_of(behind, b.plan_whole(32), list);
    b.send_all(home, list);
    b.send_post(behind, 0, t, 20);
    wait_done(t, 2000);
    wait_done(behind);
  endtask

  // A tile retired by a fragment from another slice, whose own fragment follows d edges later.
  // The slot's next tile is sent as soon as the reuse rule allows, with its fragment gap edges
  // after its post. Its doorbell must come exactly the uncontended latency after its own last
  // beat, which a count that still holds the late bytes would bring forward.
  task automatic late_fragment(int d, int gap, ref int exact [$]);
    int home = 1 + d % 3;
    int other = home % 3 + 1;
    int row = b.take_rows(other, 1, -1);
    Tile t = b.new_tile(home, d % 4, 64);
    Tile next;
    Packet foreign;
    Packet late;
    Packet list [$];
    t.may_normal = 0;
    t.may_error = 1;
    b.send_post(t);
    wait_posted(t);
    foreign = b.raw_packet(DATA, fragment_header(t.slot, row * 32, 32), 1);
    foreign.tile = t;
    b.send(other, foreign, t.post_edge + 10);
    late = b.data_packet(t, 32, 32);
    b.send(home, late, t.post_edge + 10 + d);
    wait_done(t);
    b.give_rows(other, row, 1);

    next = b.new_tile(home, d % 4, 32, -1, t.slot);
    next.latency_probe = 1;
    b.send_post(next);
    wait_posted(next);
    if (next.post_edge < late.last_edge + REUSE_GAP)
      b.fail($sformatf("bench: %s posted %0d edges after the late fragment", next.describe(),
                       next.post_edge - late.last_edge));
    if (next.post_edge == late.last_edge + REUSE_GAP)
      exact.push_back(d);
    b.fragments_of(next, b.plan_whole(32), list);
    b.send_all(home, list, next.post_edge + gap);
    wait_done(next);
    tick(4);
  endtask

  task automatic test_protocol();
    Tile t;
    Tile shadow;
    Packet list [$];
    power_up();
    b.set_ports(0, 100, 0, 100);

    // retired as the head or as the next slot, in every queue, by an update from another slice
    // or by a count past the length
    for (int q = 0; q < 4; q++)
      for (int variant = 0; variant < 4; variant++) begin
        int as_next = variant / 2;
        int foreign = variant % 2;
        Tile head = as_next ? b.new_tile(q, q, 64) : null;
        Tile bad = b.new_tile(1 + q % 3, q, 64, -1, -1, -1, 1);
        int other = bad.home % 3 + 1;
        int row = b.take_rows(other, 2, -1);
        bad.may_normal = 0;
        bad.may_error = 1;
        if (head != null)
          b.send_post(head);
        b.send_post(bad);
        wait_posted(bad);
        tick(4);
        if (!foreign) begin
          b.send(bad.home, b.data_packet(bad, 0, 96));
        end else begin
          b.send(bad.home, b.data_packet(bad, 0, 32));
          b.send(other, b.raw_packet(DATA, fragment_header(bad.slot, row * 32, 32), 1));
        end
        tick(20);
        if (head != null) begin
          list.delete();
          b.fragments_of(head, b.plan_whole(64), list);
          b.send_all(q, list);
          wait_done(head);
        end
        wait_done(bad);
        b.give_rows(other, row, 2);
      end

    // post to a slot that is not free
    t = b.new_tile(0, 2, 64);
    shadow = b.shadow_tile(t.slot, 3, 1, 0, 32);
    b.send_post(t);
    b.send_post(shadow);
    wait_posted(shadow);
    list.delete();
    b.fragments_of(t, b.plan_whole(64), list);
    b.send_all(0, list);
    wait_done(t);

    // posts naming a slot out of range, or a length of 0 or above 8192
    begin
      int slots [4] = '{SLOTS, 192, 200, 255};
      foreach (slots[i]) begin
        shadow = b.shadow_tile(slots[i], i % 4, 1, 0, 32);
        b.send_post(shadow);
      end
    end
    begin
      int lengths [3] = '{0, 8193, 16383};
      foreach (lengths[i]) begin
        int slot = b.take_slot();
        shadow = b.shadow_tile(slot, i, 2, 0, lengths[i]);
        b.send_post(shadow);
        b.free_slots.push_front(slot);
      end
    end

    // a fragment naming a slot out of range lands in free rows and is dropped
    begin
      int row = b.take_rows(1, 2, -1);
      b.send(1, b.raw_packet(DATA, fragment_header(200, row * 32, 64), 2));
      b.send(1, b.raw_packet(DATA, fragment_header(255, row * 32, 1), 1));
      while (b.busy_ports() || b.postq.size() != 0)
        tick();
      tick(30);
      b.give_rows(1, row, 2);
    end

    // illegal fragments are discarded through last, with no write and no update
    for (int port = 0; port < 4; port++) begin
      int wraps [8] = '{33, 64, 96, 160, 288, 544, 1056, 2080};
      Tile guard = b.new_tile(port, port, 64, -1, b.clean_slot());
      Tile user;
      int slot = b.take_slot();
      list.delete();
      b.fragments_of(guard, b.plan_whole(64), list);
      b.send_all(port, list);
      while (guard.frags_open != 0)
        tick();
      b.send(port, b.raw_packet(DATA, fragment_header(slot, guard.base_row * 32, 0), 1));
      b.send(port, b.raw_packet(DATA, fragment_header(slot, guard.base_row * 32, 8193), 2));
      foreach (wraps[i])
        b.send(port, b.raw_packet(DATA, fragment_header(slot, 32768 - 32, wraps[i]), 1));
      while (b.busy_ports())
        tick();
      tick(30);
      b.free_slots.push_front(slot);
      user = b.new_tile((port + 1) % 4, 3 - port, 96, -1, slot);
      list.delete();
      b.fragments_of(user, b.plan_random(96, 2), list);
      b.send_all(user.home, list);
      b.send_post(user);
      b.send_post(guard);
      wait_done(user);
      wait_done(guard);
    end

    // the slot is still usable after the dropped posts
    t = b.new_tile(2, 3, 200);
    list.delete();
    b.fragments_of(t, b.plan_random(200, 3), list);
    b.send_all(2, list);
    b.send_post(t);
    wait_done(t);

    // reserved types, and posts and writes on other streams, are discarded
    for (int port = 0; port < 4; port++) begin
      logic [255:0] header = random_beat();
      header[7:0] = port == 0 ? 8'h00 : port == 1 ? 8'h04 : port == 2 ? 8'h7F : 8'hFF;
      b.send(port, b.raw_packet(OTHER, header, 3));
      header[7:0] = 8'hC1;
      b.send(port, b.raw_packet(OTHER, header, 0));
    end
    for (int port = 1; port < 4; port++) begin
      Tile victim = b.new_tile(port, port, 64);
      Packet wrong;
      shadow = b.shadow_tile(victim.slot, 0, port, victim.base_row, 64);
      wrong = b.post_packet(shadow);
      b.send(port, wrong);
      b.send(port, b.raw_packet(WRITE, write_header(0, 0), 0));
      list.delete();
      b.fragments_of(victim, b.plan_whole(64), list);
      b.send_all(port, list);
      b.send_post(victim, 0, victim);
    end
    b.send_write(1, 0);
    b.send_write(255, 0);
    for (int q = 0; q < 4; q++) begin
      Tile probe = b.new_tile(q, q, 48);
      list.delete();
      b.fragments_of(probe, b.plan_whole(48), list);
      b.send_all(q, list, b.cycle + 40);
      b.send_post(probe, b.cycle + 40);
    end
    wait_idle();

    // a disabled queue keeps its slots, retired ones too
    write_register(0, 4'b1011);
    tick(10);
    begin
      Tile held [$];
      Tile others [$];
      for (int k = 0; k < 6; k++) begin
        Tile h = b.new_tile(k % 4, 2, 32 + 8 * k);
        list.delete();
        if (k == 3) begin
          h.may_normal = 0;
          h.may_error = 1;
          list.push_back(b.data_packet(h, 0, 60));
        end else begin
          b.fragments_of(h, b.plan_whole(h.length), list);
        end
        b.send_all(h.home, list);
        b.send_post(h);
        held.push_back(h);
      end
      for (int k = 0; k < 6; k++) begin
        Tile o = b.new_tile(k % 4, k % 2 == 0 ? 0 : 3, 40);
        list.delete();
        b.fragments_of(o, b.plan_whole(40), list);
        b.send_all(o.home, list);
        b.send_post(o);
        others.push_back(o);
      end
      foreach (others[i])
        wait_done(others[i]);
      tick(200);
      foreach (held[i])
        if (held[i].db_seen)
          b.fail($sformatf("%s released from a disabled queue", held[i].describe()));
      write_register(0, 4'hF);
      foreach (held[i])
        wait_done(held[i]);
    end

    // short and long packets: the update carries the header's length
    for (int port = 0; port < 4; port++) begin
      Tile neighbour;
      t = b.new_tile(port, port, 96, -1, -1, port);
      t.checked_bytes = 64;
      b.send(port, b.data_packet(t, 0, 96, 2));
      b.send_post(t);
      wait_done(t);

      t = b.new_tile(port, 3 - port, 40, -1, -1, 3 - port);
      neighbour = b.new_tile(port, 3 - port, 64, t.base_row + 2, b.clean_slot());
      list.delete();
      b.fragments_of(neighbour, b.plan_whole(64), list);
      b.send_all(port, list);
      while (neighbour.frags_open != 0)
        tick();
      b.send(port, b.data_packet(t, 0, 40, 4));
      b.send_post(t);
      b.send_post(neighbour);
      wait_done(t);
      wait_done(neighbour);
    end

    // every slot: retired at a post that comes after its updates, then reused for one whole
    // 8192-byte fragment after its post, with a second post that must be dropped
    begin
      int borrowed [$];
      for (int k = 0; k < 2 * SLOTS; k++) begin
        Tile r;
        Packet p;
        int slot = k % SLOTS;
        int home = 1 + slot % 3;
        while (!b.slot_free(slot))
          tick();
        while ((r = b.new_tile(home, slot % 4, 64, -1, slot, -1, 1)) == null)
          tick();
        r.may_normal = 0;
        r.may_error = 1;
        if ((slot + k / SLOTS) % 2 == 0) begin
          b.send(home, b.data_packet(r, 0, 96));
        end else begin
          int other = home % 3 + 1;
          int row = b.take_rows(other, 1, -1);
          borrowed.push_back(other * ROWS + row);
          p = b.raw_packet(DATA, fragment_header(slot, row * 32, 32), 1);
          p.tile = r;
          b.send(other, p);
          b.send(home, b.data_packet(r, 0, 32));
        end
        b.send_post(r, 0, r, 12);
      end
      wait_idle();
      foreach (borrowed[i])
        b.give_rows(borrowed[i] / ROWS, borrowed[i] % ROWS, 1);
      for (int slot = 0; slot < SLOTS; slot++) begin
        Tile whole;
        while ((whole = b.new_tile(slot % 4, (slot / 4) % 4, 8192, -1, slot)) == null)
          tick();
        list.delete();
        b.fragments_of(whole, b.plan_whole(8192), list);
        list[0].after_post = whole;
        b.send_all(whole.home, list);
        b.send_post(whole);
        shadow = b.shadow_tile(slot, 0, whole.home, whole.base_row, 32);
        b.send_post(shadow, 0, whole);
      end
      wait_idle();
    end

    // Every slot: all its bytes come from one slice and its post then names another home. The
    // queues are held with a head and a next slot each, so that the slot is loaded from the
    // list after a head advance and its error must come from the slot's own state.
    for (int round = 0; round < 2; round++) begin
      Tile fillers [$];
      Tile retired [$];
      int borrowed [$];
      write_register(0, 0);
      for (int k = 0; k < 8; k++) begin
        Tile f = b.new_tile(k % 4, k % 4, 32, -1, round == 0 ? SLOTS - 8 + k : k);
        list.delete();
        b.fragments_of(f, b.plan_whole(32), list);
        b.send_all(f.home, list);
        b.send_post(f);
        fillers.push_back(f);
      end
      foreach (fillers[i])
        wait_posted(fillers[i]);
      for (int slot = round == 0 ? 0 : SLOTS - 8; slot < (round == 0 ? SLOTS - 8 : SLOTS); slot++) begin
        Tile r = b.new_tile(slot % 4, slot % 4, 32, -1, slot);
        int other = (r.home + 1 + (slot / 4) % 3) % 4;
        int row = b.take_rows(other, 1, -1);
        Packet p = b.raw_packet(DATA, fragment_header(slot, row * 32, 32), 1);
        r.may_normal = 0;
        r.may_error = 1;
        p.tile = r;
        borrowed.push_back(other * ROWS + row);
        b.send(other, p);
        b.send_post(r, 0, r, 12);
        retired.push_back(r);
      end
      foreach (retired[i])
        wait_posted(retired[i]);
      write_register(0, 4'hF);
      wait_idle();
      foreach (borrowed[i])
        b.give_rows(borrowed[i] / ROWS, borrowed[i] % ROWS, 1);
    end

    // largest fragment, and a fragment ending at the last staging byte
    t = b.new_tile(2, 2, 8192);
    list.delete();
    b.fragments_of(t, b.plan_whole(8192), list);
    b.send_all(2, list);
    b.send_post(t);
    wait_done(t);
    if (b.row_busy[0][ROWS - 3] == 0 && b.row_busy[0][ROWS - 2] == 0 && b.row_busy[0][ROWS - 1] == 0) begin
      t = b.new_tile(0, 3, 96, ROWS - 3);
      list.delete();
      b.fragments_of(t, b.plan_random(96, 3), list);
      b.send_all(0, list);
      b.send_post(t);
      wait_done(t);
    end else begin
      b.fail("bench: the last rows of slice 0 are taken");
    end

    // counts past the length by more than 2^14 bytes, then fragments of a retired tile that
    // arrive after its error doorbell
    over_count(1, 4);
    begin
      int exact [$];
      string delays = "";
      b.latency_exact = 1;
      for (int d = 0; d <= 12; d++)
        late_fragment(d, d % 2 == 0 ? 30 : 1, exact);
      b.latency_exact = 0;
      foreach (exact[i])
        delays = {delays, $sformatf(" %0d", exact[i])};
      b.note($sformatf("next tile posted %0d edges after the late fragment for d =%s", REUSE_GAP, delays));
      if (exact.size() == 0)
        b.fail("no next tile was posted at the earliest edge after the late fragment");
    end
    over_count(2, 3);
    drain();
  endtask

  task automatic backpressure_phase(int cycles, int valid, int pct_valid, int ready, int pct_ready);
    b.set_ports(valid, pct_valid, ready, pct_ready);
    tick(cycles);
  endtask

  task automatic test_backpressure();
    power_up();
    b.gen_bank = -1;
    b.gen_weight_boundary = 20;
    b.gen_weight_split = 20;
    b.gen_weight_random = 60;
    b.gen_post_early = 50;
    b.gen_length_max = 300;
    b.gen_backlog = 24;
    b.generator_on();
    backpressure_phase(2500, 1, 50, 1, 50);
    backpressure_phase(2000, 2, 0, 2, 0);
    backpressure_phase(1500, 1, 80, 1, 10);
    b.set_ports(1, 90, 1, 95);
    b.db_mode = 1;
    b.db_pct = 8;
    tick(1500);
    for (int n = 0; n < 4; n++) begin
      b.valid_mode[n] = 1;
      b.valid_pct[n] = 20 + 25 * n;
      b.ready_mode[n] = n % 2 == 0 ? 2 : 1;
      b.ready_pct[n] = 30 + 20 * n;
    end
    b.db_mode = 2;
    tick(2500);

    // one slice's read-out stopped at a time, so that its credits run out
    b.set_ports(0, 100, 0, 100);
    for (int n = 0; n < 4; n++) begin
      b.ready_mode[n] = 3;
      tick(400);
      b.ready_mode[n] = 0;
      tick(100);
    end
    drain();
  endtask

  // sw_rst_n, isolation and rst_n in mid-traffic
  task automatic quiesce_side();
    b.hold_headers[2] = 1;
    b.hold_headers[3] = 1;
    tick(8);
  endtask

  task automatic release_side();
    b.hold_headers[2] = 0;
    b.hold_headers[3] = 0;
  endtask

  task automatic wait_side_up();
    while (b.hist(b.up_run, b.cycle) < RESET_CYCLES + 4)
      tick();
  endtask

  // a long fragment that the reset or isolation cuts after a chosen number of beats
  task automatic open_packet(int port, int beats_before, output Tile t);
    Packet list [$];
    Packet p;
    t = b.new_tile(port, 1, 2048);
    b.fragments_of(t, b.plan_whole(2048), list);
    p = list[0];
    b.send(port, p);
    b.send_post(t);
    b.hold_headers[port] = 0;
    while (b.cur[port] != p || p.sent < beats_before) begin
      tick();
      if (b.cur[port] == p)
        b.hold_headers[port] = 1;
    end
    b.hold_headers[port] = 1;
  endtask

  // One tile on every stream, offered while the reset is in effect, so that its header is also
  // the access in the first cycle after it. On frag0 that access is the write that enables the
  // queues again. Slices 2 and 3 stay held after sw_rst_n, so their probes are posted once they
  // are out.
  task automatic reset_probe_tiles(bit side_reset);
    Packet list [$];
    void'(b.enable_queues(4'hF));
    for (int home = 0; home < 4; home++) begin
      Tile t = b.new_tile(home, 3 - home, 64 + 32 * home);
      longint post_at = b.ignore_until + 1 + (side_reset && home >= 2 ? SIDE_SETTLE + 4 : 0);
      list.delete();
      b.fragments_of(t, b.plan_whole(t.length), list);
      b.send_all(home, list, b.ignore_until + 1);
      b.send_post(t, post_at);
    end
  endtask

  // slices 2 and 3 go down or come back from the first edge that samples the change
  task automatic run_to(longint edge_index);
    while (b.cycle < edge_index)
      tick();
  endtask

  task automatic side_down_from(bit isolation, longint edge_index);
    run_to(edge_index - 2);
    if (isolation)
      b.req_iso = 1;
    else
      b.req_sw_rst_n = 0;
  endtask

  task automatic side_up_from(bit isolation, longint edge_index);
    run_to(edge_index - 2);
    if (isolation)
      b.req_iso = 0;
    else
      b.req_sw_rst_n = 1;
  endtask

  task automatic wait_side_settled();
    while (b.hist(b.up_run, b.cycle) <= SIDE_SETTLE + 4)
      tick();
  endtask

  function automatic void expect_lost(Tile t);
    t.hold_post = 1;
    t.may_normal = 0;
    t.may_error = 1;
  endfunction

  function automatic void check_sent(Packet p, int beats, string what);
    if (p.sent != beats)
      b.fail($sformatf("bench: %s had %0d of its %0d beats taken, the case needs %0d", what, p.sent,
                       p.beats.size(), beats));
  endfunction

  // S-1. The first slot's update is long taken, and the second slot's update is still on its
  // way to the scoreboard when slice 2 goes down, offset edges after its last beat under
  // isolation, or with offset of its beats still to come under sw_rst_n.
  task automatic update_in_flight(bit isolation, int offset);
    int length = isolation ? 64 : 256;
    Tile taken;
    Tile pending;
    Tile behind;
    Packet first;
    Packet second;
    Packet list [$];
    longint last_edge;
    longint down_edge;
    int expected;
    wait_side_settled();
    taken = b.new_tile(2, 0, 128, -1, b.clean_slot());
    pending = b.new_tile(2, 0, 2 * length, -1, b.clean_slot());
    behind = b.new_tile(0, 0, 96);
    expect_lost(taken);
    expect_lost(pending);

    // fragment 0 of both slots
    first = b.data_packet(taken, 0, 64);
    b.send(2, first);
    while (taken.frags_open != 0)
      tick();
    tick(20);
    second = b.data_packet(pending, 0, length);
    last_edge = b.cycle + 8 + second.beats.size();
    down_edge = isolation ? last_edge + offset : last_edge - offset + 1;
    b.send_ending_at(2, second, last_edge);

    // down for 24 edges
    side_down_from(isolation, down_edge);
    expected = second.beats.size() - 1 - int'(last_edge - down_edge);
    check_sent(second, expected > second.beats.size() ? second.beats.size() : expected, "fragment 0 of S-1");
    side_up_from(isolation, down_edge + 24);
    wait_side_settled();

    // both posts, then a slice 0 tile behind them
    b.send_post(taken);
    b.send_post(pending);
    b.fragments_of(behind, b.plan_whole(96), list);
    b.send_all(0, list);
    b.send_post(behind);
    wait_done(taken);
    wait_done(pending);
    wait_done(behind);
  endtask

  // S-2. A post homed on slice 2 transfers offset edges before the slice goes down, so that it
  // can still be on its way to the scoreboard.
  task automatic post_in_flight(bit isolation, int offset);
    Tile posted;
    Tile later;
    Packet fragment;
    longint post_edge;
    wait_side_settled();
    posted = b.new_tile(2, 0, 128, -1, b.clean_slot());
    later = b.new_tile(2, 0, 128, -1, b.clean_slot());
    expect_lost(posted);
    expect_lost(later);

    post_edge = b.cycle + 12;
    fragment = b.data_packet(later, 0, 64);
    b.send_ending_at(2, fragment, post_edge - 1);
    b.send_post(posted, post_edge);
    side_down_from(isolation, post_edge + offset);
    check_sent(fragment, fragment.beats.size(), "fragment 0 of S-2");
    if (!posted.posted || posted.post_edge != post_edge)
      b.fail($sformatf("bench: the post of %s was not taken at edge %0d", posted.describe(), post_edge));
    side_up_from(isolation, post_edge + offset + 24);
    wait_side_settled();

    b.send_post(later);
    wait_done(posted);
    wait_done(later);
  endtask

  // A header for a posted tile of slice 2 is offered to the edge that samples sw_rst_n low for
  // the offset-th time, before the reset reaches the port. The tile is retired, and its slot
  // serves slice 0 as soon as the reuse rule allows after the error doorbell.
  task automatic header_before_reset(int offset, output bit reached);
    Tile lost;
    Tile reuse;
    Packet header;
    Packet list [$];
    longint fall;
    longint start;
    wait_side_settled();
    lost = b.new_tile(2, 2, 64);
    lost.may_normal = 0;
    lost.may_error = 1;
    b.send_post(lost);
    wait_posted(lost);
    tick(12);

    // only the header and one payload beat, which the reset may cut off
    fall = b.cycle + 6;
    header = b.data_packet(lost, 0, 32);
    header.exact_edge = 1;
    header.cut = 1;
    header.cut_edge = fall + RESET_EFFECT;
    b.send(2, header, fall + offset - 1);
    side_down_from(0, fall);
    run_to(fall + offset - 1);
    reached = header.sent != 0;

    // A payload beat that the reset held back passes only once the port is up again, and the
    // slot waits for it.
    start = b.cycle;
    while (!lost.db_seen) begin
      if (b.cycle == fall + RESET_CYCLES - 2)
        b.req_sw_rst_n = 1;
      tick();
      if (b.cycle - start > 1000) begin
        b.fail($sformatf("no doorbell for %s after %0d cycles", lost.describe(), b.cycle - start));
        b.report_outstanding();
        finish();
      end
    end
    if (!lost.done) begin
      side_up_from(0, fall + RESET_CYCLES);
      wait_done(lost);
    end
    reuse = b.new_tile(0, 2, 96, -1, lost.slot);
    b.fragments_of(reuse, b.plan_whole(96), list);
    b.send_all(0, list);
    b.send_post(reuse);
    side_up_from(0, fall + RESET_CYCLES);
    wait_done(lost);
    wait_done(reuse);
  endtask

  // A 6-beat tile of slice 2 and a 5-beat tile of slice 3 are cut off in their read-out. Each
  // consumer takes its first beats and then holds ready low until the read-out buffer is
  // full, so that the buffer holds the next two beats when the slice goes down. Once the hold
  // is in effect the consumers take beats again, gap idle edges apart.
  task automatic buffered_abort(bit isolation, int first_beats, int gap);
    Tile tiles [2];
    int first [2];
    int held_from [2];
    Packet list [$];
    longint start;
    longint down_edge;
    int turn = 0;
    bit up_requested = 0;
    wait_side_settled();
    tiles[0] = b.new_tile(2, 0, 192);
    tiles[1] = b.new_tile(3, 1, 150);
    first[0] = first_beats;
    first[1] = 3 - first_beats;

    // release, and the first beats of each read-out
    for (int i = 0; i < 2; i++) begin
      b.ready_mode[tiles[i].home] = first[i] == 0 ? 3 : 0;
      list.delete();
      b.fragments_of(tiles[i], b.plan_whole(tiles[i].length), list);
      b.send_all(tiles[i].home, list);
      b.send_post(tiles[i]);
    end
    start = b.cycle;
    while (!tiles[0].db_seen || !tiles[1].db_seen ||
           tiles[0].rdo_beats < first[0] || tiles[1].rdo_beats < first[1]) begin
      tick();
      for (int i = 0; i < 2; i++)
        if (tiles[i].rdo_beats >= first[i])
          b.ready_mode[tiles[i].home] = 3;
      if (b.cycle - start > 1000) begin
        b.fail("bench: the tiles of the cut-off read-out case were not released");
        b.report_outstanding();
        finish();
      end
    end

    // The slice streams far faster than this, so both entries hold a beat after the wait.
    tick(32);
    for (int i = 0; i < 2; i++) begin
      if (tiles[i].rdo_beats != first[i])
        b.fail($sformatf("bench: %0d beats of %s taken before the cut-off, the case needs %0d", tiles[i].rdo_beats,
                         tiles[i].describe(), first[i]));
      if (!b.seen_rdo_valid[tiles[i].home])
        b.fail($sformatf("bench: no beat of %s waits at rdo%0d before the cut-off", tiles[i].describe(),
                         tiles[i].home));
      held_from[i] = tiles[i].rdo_beats;
    end

    // down for 24 edges, and the consumers back once the hold has reached the ports
    down_edge = b.cycle + 4;
    side_down_from(isolation, down_edge);
    run_to(down_edge + RESET_EFFECT + 2);
    start = b.cycle;
    while (!tiles[0].rdo_done || !tiles[1].rdo_done) begin
      for (int i = 0; i < 2; i++)
        b.ready_mode[tiles[i].home] = turn % (gap + 1) == 0 ? 0 : 3;
      turn++;
      tick();
      if (b.cycle - start > 200) begin
        b.fail("the read-outs cut off behind a full read-out buffer did not end");
        b.report_outstanding();
        finish();
      end
    end

    // exactly the two buffered beats, then one aborted beat unless the last was buffered
    for (int i = 0; i < 2; i++) begin
      int normal = tiles[i].rdo_beats - tiles[i].rdo_aborted - held_from[i];
      int aborted = tiles[i].rows - first[i] > BUFFER_BEATS ? 1 : 0;
      if (normal != BUFFER_BEATS || tiles[i].rdo_aborted != aborted)
        b.fail($sformatf("rdo%0d: %0d normal and %0d aborted beats of %s after the cut-off, expected %0d and %0d",
                         tiles[i].home, normal, tiles[i].rdo_aborted, tiles[i].describe(), BUFFER_BEATS, aborted));
      b.ready_mode[tiles[i].home] = 0;
    end

    // nothing more on either port through the recovery
    while (!up_requested || b.hist(b.up_run, b.cycle) <= SIDE_SETTLE + 4) begin
      if (!up_requested && b.cycle >= down_edge + 22) begin
        side_up_from(isolation, b.cycle + 2);
        up_requested = 1;
      end
      tick();
      if (b.seen_rdo_valid[3:2] != 0)
        b.fail($sformatf("rdo valid %b after the read-outs of the cut-off tiles ended", b.seen_rdo_valid[3:2]));
    end

    // a normal tile on each slot afterwards
    for (int i = 0; i < 2; i++) begin
      Tile again = b.new_tile(tiles[i].home, tiles[i].queue, 96, -1, tiles[i].slot);
      list.delete();
      b.fragments_of(again, b.plan_whole(96), list);
      b.send_all(again.home, list);
      b.send_post(again);
      tiles[i] = again;
    end
    wait_done(tiles[0]);
    wait_done(tiles[1]);
  endtask

  task automatic test_resets();
    Tile t;
    bit hit;
    int reached = 0;
    reset_probe_tiles(1);
    power_up(0);
    b.set_ports(1, 85, 1, 80);
    b.gen_weight_random = 70;
    b.gen_weight_split = 30;
    b.gen_weight_boundary = 0;
    b.gen_length_max = 400;
    b.gen_backlog = 20;

    // rst_n alone, at a different cycle of the traffic each time
    for (int k = 0; k < 4; k++) begin
      b.generator_on();
      tick(300 + 7 * k);
      b.send_write(0, 4'b0111);
      tick(3 + k);
      b.generator_off();
      pulse_rst(RESET_CYCLES);
      reset_probe_tiles(0);
      tick(40);
    end

    // sw_rst_n alone, with slice 2 in the middle of a packet
    for (int k = 0; k < 4; k++) begin
      b.generator_on();
      tick(250);
      quiesce_side();
      open_packet(2, 1 + 3 * k, t);
      pulse_sw_rst(RESET_CYCLES);
      wait_side_up();
      release_side();
      tick(100);
    end

    // both together
    b.generator_on();
    tick(300);
    quiesce_side();
    open_packet(2, 5, t);
    b.generator_off();
    b.req_sw_rst_n = 0;
    pulse_rst(RESET_CYCLES);
    b.req_sw_rst_n = 1;
    release_side();
    reset_probe_tiles(1);
    b.generator_on();
    tick(200);
    drain();

    // sw_rst_n against updates, posts and headers on their way
    for (int k = 1; k <= 7; k++)
      update_in_flight(0, k);
    for (int k = 1; k <= 4; k++)
      post_in_flight(0, k);
    for (int k = 1; k <= RESET_EFFECT; k++) begin
      header_before_reset(k, hit);
      reached += hit;
    end
    b.note($sformatf("headers taken after sw_rst_n fell at %0d of %0d edges", reached, RESET_EFFECT));
    if (reached == 0)
      b.fail("no header was taken between sw_rst_n falling and the port going quiet");
    drain();
  endtask

  task automatic test_isolation();
    Tile early;
    Tile cut;
    Tile retired [$];
    Packet list [$];
    longint side_before;
    power_up();
    b.set_ports(0, 100, 0, 100);
    b.gen_weight_random = 60;
    b.gen_weight_split = 20;
    b.gen_weight_boundary = 20;
    b.gen_length_max = 600;
    b.gen_backlog = 24;
    b.lifo_slots = 1;

    for (int round = 0; round < 2; round++) begin
      // a slot whose first bytes come from slice 2 before its post
      early = b.new_tile(2, 0, 96, -1, b.clean_slot());
      early.hold_post = 1;
      list.delete();
      b.fragments_of(early, b.plan_whole(96), list);
      b.send_all(2, list);
      b.generator_on();
      tick(200);

      // slow read-out on slices 2 and 3, so that released tiles are cut off
      b.ready_mode[2] = 1;
      b.ready_pct[2] = 10;
      b.ready_mode[3] = 1;
      b.ready_pct[3] = 10;
      tick(150);
      quiesce_side();
      open_packet(3, 4, cut);
      while (early.frags_open != 0)
        tick();
      early.may_normal = 0;
      early.may_error = 1;

      // tiles posted for slices 2 and 3 that still wait for their fragments
      for (int k = 0; k < 6; k++) begin
        Tile r = b.new_tile(2 + k % 2, k % 4, 64);
        r.may_normal = 0;
        r.may_error = 1;
        b.send_post(r);
        retired.push_back(r);
      end
      foreach (retired[i])
        wait_posted(retired[i]);
      side_before = b.side_releases;
      b.req_iso = 1;
      if (round == 1) begin
        tick(20);
        b.req_sw_rst_n = 0;
      end
      tick(20);
      b.ready_mode[2] = 0;
      b.ready_mode[3] = 0;
      tick(300);
      if (b.side_releases - side_before < 8)
        b.fail($sformatf("only %0d doorbells of slices 0 and 1 during the isolation", b.side_releases - side_before));
      b.req_iso = 0;
      if (round == 1) begin
        tick(10);
        b.req_sw_rst_n = 1;
      end
      wait_side_up();
      release_side();
      tick(30);
      b.generator_off();
      b.send_post(early);
      wait_done(early);

      // the slot and the slice are clean afterwards
      list.delete();
      early = b.new_tile(2, 1, 160, -1, early.slot);
      b.generator_on();
      b.fragments_of(early, b.plan_random(160, 2), list);
      b.send_all(2, list);
      b.send_post(early);
      foreach (retired[i])
        wait_done(retired[i]);
      retired.delete();
      for (int k = 0; k < 6; k++) begin
        Tile again = b.new_tile(2 + k % 2, k % 4, 32 * (k + 1));
        list.delete();
        b.fragments_of(again, b.plan_whole(again.length), list);
        b.send_all(again.home, list);
        b.send_post(again);
      end
      tick(400);
    end
    drain();

    // isolation against updates and posts on their way
    for (int k = 0; k <= 4; k++)
      update_in_flight(1, k);
    for (int k = 1; k <= 4; k++)
      post_in_flight(1, k);

    // read-outs cut off behind a full read-out buffer
    for (int cause = 0; cause < 2; cause++)
      for (int gap = 0; gap <= 3; gap += 3)
        for (int k = 0; k < 4; k++)
          buffered_abort(cause == 0, k, gap);
    drain();
    b.note($sformatf("%0d read-outs aborted, %0d headers withdrawn at isolation", b.aborted_tiles, b.withdrawn_headers));
    if (b.aborted_tiles == 0)
      b.fail("no read-out was cut off by the isolation");
  endtask

  // side: 0 all slices on, 1 slices 2 and 3 isolated at the start, 2 in sw_rst_n at the start,
  // 3 isolated in the middle of the run; the macro chosen by width and scope gets a stuck cell,
  // or with decoder set a decoder fault
  task automatic bist_session(int side, int width, string scope0, string scope1, string scope2,
                              logic [4:0] expected, bit decoder = 0);
    longint start;
    Packet list [$];
    drain();
    if (width != 0 && decoder)
      decoder_set(width, scope0, scope1, scope2, 200, 72);
    else if (width != 0)
      stuck_set(width, scope0, scope1, scope2, 37, width == 128 ? 100 : 41, 1);
    if (side == 1)
      b.req_iso = 1;
    if (side == 2)
      b.req_sw_rst_n = 0;
    tick(20);
    b.req_mbist = 1;
    b.req_rst_n = 0;
    tick(2);

    // the transport engine keeps offering, and the consumers stay ready
    for (int port = 0; port < 4; port++)
      b.send(port, b.raw_packet(DATA, fragment_header(5, 0, 64), 2));
    b.send(0, b.raw_packet(POST, post_header(6, 0, 0, 0, 32, 63'h1234), 0));
    tick(RESET_CYCLES - 2);
    b.req_rst_n = 1;
    start = b.cycle;
    while (mbist_done !== 1'b1) begin
      tick();
      if (side == 3 && b.cycle - start == 1000)
        b.req_iso = 1;
      if (b.cycle - start > 60000) begin
        b.fail("mbist_done did not rise");
        break;
      end
    end
    b.note($sformatf("BIST finished in %0d cycles, mbist_fail %b", b.cycle - start, mbist_fail));
    if (mbist_fail !== expected)
      b.fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expected));
    tick(50);
    if (mbist_done !== 1'b1 || mbist_fail !== expected)
      b.fail("mbist_done or mbist_fail did not hold");
    stuck_clear();
    if (decoder) begin
      decoder_clear();
      void'(decoder_plusargs());
    end
    b.req_mbist = 0;
    b.req_iso = 0;
    b.req_sw_rst_n = 1;
    pulse_rst(RESET_CYCLES);
    void'(b.enable_queues(4'hF));
    while (b.hist(b.up_run, b.cycle) <= SIDE_SETTLE)
      tick();

    // functional traffic after the BIST
    for (int home = 0; home < 4; home++) begin
      Tile t = b.new_tile(home, home, 100 + 20 * home);
      list.delete();
      b.fragments_of(t, b.plan_random(t.length, 2), list);
      b.send_all(home, list);
      b.send_post(t);
    end
    drain();
  endtask

  task automatic test_mbist();
    if (decoder_plusargs())
      b.note($sformatf("decoder fault in every session: %0d-bit macro under %s %s %s, address %0d reaches word %0d",
                       decoder_width, decoder_scope[0], decoder_scope[1], decoder_scope[2], decoder_address,
                       decoder_target));
    power_up();
    b.set_ports(0, 100, 0, 100);
    b.gen_length_max = 256;
    b.generator_on();
    tick(300);
    bist_session(0, 0, "", "", "", 5'b00000);
    bist_session(1, 128, "u_slice2", "u_bank1", "u_sram_lo", 5'b00000);
    bist_session(2, 128, "u_slice3", "u_bank0", "u_sram_hi", 5'b00000);
    bist_session(0, 128, "u_slice1", "u_bank2", "u_sram_hi", 5'b00010);
    bist_session(0, 64, "", "", "", 5'b10000);
    bist_session(0, 128, "u_slice0", "u_bank3", "u_sram_lo", 5'b00001, 1);
    bist_session(0, 64, "u_desc", "", "", 5'b10000, 1);
    bist_session(3, 0, "", "", "", 5'b01100);
  endtask

  // QUEUE_ENABLE after reset: complete tiles in every queue are held until a write enables
  // their queue, and then come out in post order
  int enable_slot_queue [256];

  function automatic void check_enabled(logic [3:0] enabled, string when);
    if (b.seen_db_valid && !enabled[b.seen_db_data[21:20]])
      b.fail($sformatf("doorbell %h of queue %0d %s", b.seen_db_data, b.seen_db_data[21:20], when));
    for (int n = 0; n < 4; n++)
      if (b.seen_rdo_valid[n] && (enable_slot_queue[b.seen_rdo_slot[n]] < 0 ||
                                  !enabled[enable_slot_queue[b.seen_rdo_slot[n]]]))
        b.fail($sformatf("rdo%0d: beat of slot %0d %s", n, b.seen_rdo_slot[n], when));
  endfunction

  // checks every cycle until the listed tiles are complete (or done) and for quiet cycles more;
  // the write, once its header is taken, moves the check from one set of queues to the other
  task automatic watch_enabled(logic [3:0] old_enables, logic [3:0] new_enables, Packet write, string when,
                               Tile tiles [$], bit until_done, int quiet);
    longint start = b.cycle;
    int left = quiet;
    while (left > 0) begin
      bit open = b.postq.size() != 0 || b.busy_ports();
      tick();
      check_enabled(write != null && write.sent != 0 ? new_enables : old_enables, when);
      foreach (tiles[i])
        if (!tiles[i].posted || tiles[i].frags_open != 0 || (until_done && !tiles[i].done))
          open = 1;
      if (!open)
        left--;
      if (b.cycle - start > 3000) begin
        b.fail($sformatf("%s: tiles not done after 3000 cycles", when));
        b.report_outstanding();
        finish();
      end
    end
  endtask

  task automatic test_enable();
    logic [3:0] first_masks [2] = '{4'h5, 4'hA};
    for (int round = 0; round < 2; round++) begin
      logic [3:0] first = first_masks[round];
      Tile tiles [$];
      Tile early [$];
      Tile late [$];
      Packet write;
      Packet list [$];
      string held = round == 0 ? "before any queue was enabled" : "after rst_n, before any queue was enabled";

      // the first round from power-up, the second after a reset that must clear 0xF
      if (round == 0) begin
        power_up(0);
      end else begin
        pulse_rst(RESET_CYCLES);
        while (b.hist(b.up_run, b.cycle) <= SIDE_SETTLE)
          tick();
      end
      b.set_ports(0, 100, 0, 100);
      foreach (enable_slot_queue[s])
        enable_slot_queue[s] = -1;

      // four tiles in every queue, one from each slice, posted in random order
      for (int k = 0; k < 16; k++) begin
        Tile t = b.new_tile((k + k / 4) % 4, k % 4, 1 + $urandom_range(299));
        list.delete();
        b.fragments_of(t, b.plan_random(t.length, 1 + $urandom_range(2)), list);
        b.shuffle_packets(list);
        b.send_all(t.home, list);
        enable_slot_queue[t.slot] = t.queue;
        tiles.push_back(t);
        if (first[t.queue])
          early.push_back(t);
        else
          late.push_back(t);
      end
      for (int i = tiles.size() - 1; i > 0; i--) begin
        int j = $urandom_range(i);
        Tile swap = tiles[i];
        tiles[i] = tiles[j];
        tiles[j] = swap;
      end
      foreach (tiles[i])
        b.send_post(tiles[i]);

      // every post and fragment taken, then long past the latency with no doorbell
      watch_enabled(4'h0, 4'h0, null, held, tiles, 0, 200);
      foreach (tiles[i])
        if (!tiles[i].posted || tiles[i].frags_open != 0)
          b.fail($sformatf("bench: %s not complete before the enabling write", tiles[i].describe()));

      // two queues, then the rest
      write = b.enable_queues(first);
      watch_enabled(4'h0, first, write, $sformatf("while QUEUE_ENABLE is %b", first), early, 1, 200);
      foreach (late[i])
        if (late[i].db_seen)
          b.fail($sformatf("%s released while its queue was disabled", late[i].describe()));
      b.note($sformatf("QUEUE_ENABLE %b: %0d tiles released, %0d held", first, early.size(), late.size()));
      write = b.enable_queues(4'hF);
      watch_enabled(first, 4'hF, write, "after QUEUE_ENABLE 1111", late, 1, 20);
    end
    drain();
  endtask

  task automatic finish();
    if (b.errors == 0) begin
      $display("test %s: %0d cycles, %0d doorbells (%0d error), %0d read-out beats, %0d aborted",
               b.test_name, b.cycle, b.doorbells, b.error_doorbells, b.readout_beats, b.aborted_tiles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", b.errors, b.test_name);
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  initial begin
    b = new();
    void'($value$plusargs("test=%s", b.test_name));
    void'($value$plusargs("seed=%d", b.seed));
    void'($urandom(b.seed));
    stuck_clear();

    case (b.test_name)
      "workload": test_workload();
      "rows": test_rows();
      "burst": test_burst();
      "latency": test_latency();
      "collisions": test_collisions();
      "protocol": test_protocol();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "isolation": test_isolation();
      "mbist": test_mbist();
      "enable": test_enable();
      default: b.fail($sformatf("unknown test %s", b.test_name));
    endcase
    finish();
  end

endmodule
