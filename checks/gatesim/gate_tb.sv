module gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tss_tb_pkg::*;

  // the power controller's margins around VDD_SW
  localparam int ISOLATION_MARGIN = 4;

  // isolation enable, active level and clamps, as the UPF gives them
  `include "power_intent.svh"

  real  period_ns = 1.06667;
  logic clk = 1'b0;

  logic         rst_n = 1'b0;
  logic         sw_rst_n = 1'b0;
  logic         isolation_enable = !`ISOLATION_ACTIVE;
  logic         mbist_en = 1'b0;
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
    .`ISOLATION_ENABLE (isolation_enable),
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
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  Bench   b;
  event   stepped;
  longint unknown_cycles = 0;
  longint first_unknown = -1;
  longint scan_cycles = 0;
  longint clamp_cycles = 0;
  int     unknown_kinds [string];
  longint switched_off_cycles = 0;
  longint powered_cycles = 0;

  function automatic void check_controls();
    string unknown = "";
    if ($isunknown(frag_ready))
      unknown = {unknown, $sformatf(" frag_ready %b", frag_ready)};
    if ($isunknown(rdo_valid))
      unknown = {unknown, $sformatf(" rdo_valid %b", rdo_valid)};
    if ($isunknown(db_valid))
      unknown = {unknown, " db_valid"};
    if ($isunknown(mbist_done))
      unknown = {unknown, " mbist_done"};
    if ($isunknown(mbist_fail))
      unknown = {unknown, $sformatf(" mbist_fail %b", mbist_fail)};
    if ($isunknown(scan_out))
      unknown = {unknown, " scan_out"};
    for (int n = 0; n < 4; n++)
      if (rdo_valid[n] === 1'b1 && $isunknown({rdo_last[n], rdo_abort[n], rdo_slot[n], rdo_bytes[n]}))
        unknown = {unknown, $sformatf(" rdo%0d last, abort, slot or bytes", n)};
    if (db_valid === 1'b1 && $isunknown(db_data))
      unknown = {unknown, " db_data"};
    // the slices' own controls, once the slice is powered, reset and out of isolation
    if (b.cycle >= RESET_CYCLES) begin
      if ($isunknown({dut.u_slice0.frag_ready, dut.u_slice0.upd_valid, dut.u_slice0.cmd_credit,
                      dut.u_slice0.done_valid, dut.u_slice0.rdo_valid}))
        unknown = {unknown, " slice 0 controls"};
      if ($isunknown({dut.u_slice1.frag_ready, dut.u_slice1.upd_valid, dut.u_slice1.cmd_credit,
                      dut.u_slice1.done_valid, dut.u_slice1.rdo_valid}))
        unknown = {unknown, " slice 1 controls"};
    end
    if (powered_cycles >= RESET_CYCLES && !switched_supply_pkg::isolated) begin
      if ($isunknown({dut.u_slice2.frag_ready, dut.u_slice2.upd_valid, dut.u_slice2.cmd_credit,
                      dut.u_slice2.done_valid, dut.u_slice2.rdo_valid}))
        unknown = {unknown, " slice 2 controls"};
      if ($isunknown({dut.u_slice3.frag_ready, dut.u_slice3.upd_valid, dut.u_slice3.cmd_credit,
                      dut.u_slice3.done_valid, dut.u_slice3.rdo_valid}))
        unknown = {unknown, " slice 3 controls"};
    end

    // Counted rather than failed at once, so that the run still reaches its own figures. The
    // first cycles of each kind are shown, so that one output unknown for the whole run does
    // not hide another.
    if (unknown.len() != 0) begin
      unknown_cycles++;
      if (first_unknown < 0)
        first_unknown = b.cycle;
      if (!unknown_kinds.exists(unknown))
        unknown_kinds[unknown] = 0;
      if (unknown_kinds[unknown] < 3 && unknown_kinds.num() <= 10)
        $display("error: cycle %0d: unknown control output:%s", b.cycle, unknown);
      unknown_kinds[unknown]++;
    end
    if (switched_supply_pkg::isolated) begin
      string first;
      int wrong = clamps_off_value(first);
      if (wrong != 0) begin
        clamp_cycles++;
        if (clamp_cycles <= 5)
          $display("error: cycle %0d: %0d clamps off the UPF's clamp value while isolated, the first %s", b.cycle,
                   wrong, first);
      end
    end
    if (!$isunknown(scan_out) && scan_out != '0) begin
      scan_cycles++;
      if (scan_cycles <= 5)
        $display("error: cycle %0d: scan_out is %h while test_mode is low", b.cycle, scan_out);
    end
  endfunction

  // Outputs are sampled and inputs driven at the falling edge, as the bench expects. rst_n is
  // low from the start, and the controls are judged once it has reached the ports.
  always @(negedge clk) begin
    if (b != null) begin
      if (b.cycle >= RESET_EFFECT)
        check_controls();
      if (!switched_supply_pkg::vdd_sw_on) begin
        switched_off_cycles++;
        powered_cycles = 0;
      end else begin
        powered_cycles++;
      end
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
      isolation_enable = b.pwr_iso_en ? `ISOLATION_ACTIVE : !`ISOLATION_ACTIVE;
      switched_supply_pkg::isolated = b.pwr_iso_en;
      mbist_en = b.mbist_en;
      frag_valid = b.frag_valid;
      frag_last = b.frag_last;
      for (int n = 0; n < 4; n++)
        frag_data[n] = b.frag_data[n];
      rdo_ready = b.rdo_ready;
      db_ready = b.db_ready;
      -> stepped;
    end
  end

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

  task automatic drain(int limit = 20000);
    longint start = b.cycle;
    b.generator_off();
    for (int n = 0; n < 4; n++)
      b.hold_headers[n] = 0;
    while (b.live.size() != 0 || b.postq.size() != 0 || b.busy_ports()) begin
      tick();
      if (b.cycle - start > limit) begin
        b.fail($sformatf("%0d tiles still outstanding after %0d cycles", b.live.size(), limit));
        b.report_outstanding();
        finish();
      end
    end
  endtask

  // every queue enabled before the first post, since QUEUE_ENABLE resets to 0
  task automatic power_up();
    while (b.cycle < RESET_CYCLES - 1)
      @(stepped);
    b.req_rst_n = 1;
    b.req_sw_rst_n = 1;
    void'(b.enable_queues(4'hF));
    while (b.hist(b.up_run, b.cycle) <= SIDE_SETTLE)
      tick();
  endtask

  task automatic switched_supply(bit on);
    switched_supply_pkg::vdd_sw_on = on;
    b.note($sformatf("VDD_SW %s", on ? "on" : "off"));
  endtask

  // VDD_SW off with isolation around it, while slices 0 and 1 go on staging and releasing
  task automatic test_sw_off();
    int off_cycles = 600;
    longint side_before;
    longint readout_before;
    longint doorbells_before;
    power_up();
    b.set_ports(0, 100, 0, 100);
    b.gen_weight_random = 60;
    b.gen_weight_split = 20;
    b.gen_weight_boundary = 20;
    b.gen_length_max = 600;
    b.gen_backlog = 24;
    b.generator_on();
    tick(300);

    // the sender holds new headers for slices 2 and 3 before the power controller acts
    b.hold_headers[2] = 1;
    b.hold_headers[3] = 1;
    tick(8);
    b.req_iso = 1;
    tick(ISOLATION_MARGIN + 1);
    switched_supply(0);
    side_before = b.side_releases;
    readout_before = b.readout_beats;
    doorbells_before = b.doorbells;
    b.window_start = b.cycle + 1;
    b.window_end = b.window_start + off_cycles;
    tick(off_cycles);
    b.note($sformatf("while VDD_SW was off: %0d doorbells, %0d of them normal releases of slices 0 and 1, %0d read-out beats",
                     b.doorbells - doorbells_before, b.side_releases - side_before, b.readout_beats - readout_before));
    $display("FIGURE switched_off_releases %0d", b.side_releases - side_before);
    $display("FIGURE switched_off_beats %0d %0d", b.window_beats[0], b.window_beats[1]);
    for (int n = 0; n < 2; n++)
      if (b.window_beats[n] < off_cycles / 4)
        b.fail($sformatf("frag%0d took only %0d beats in the %0d cycles with VDD_SW off", n, b.window_beats[n],
                         off_cycles));
    if (b.side_releases - side_before < 8)
      b.fail($sformatf("only %0d tiles of slices 0 and 1 released while VDD_SW was off",
                       b.side_releases - side_before));

    // back on, then every slice in use again
    switched_supply(1);
    tick(ISOLATION_MARGIN + 1);
    b.req_iso = 0;
    while (b.hist(b.up_run, b.cycle) <= SIDE_SETTLE)
      tick();
    b.hold_headers[2] = 0;
    b.hold_headers[3] = 0;
    tick(300);
    drain();
  endtask

  // one BIST run after reset, with VDD_SW on or off from the start
  task automatic test_mbist();
    int vdd_sw = 1;
    int width = 0;
    string scope [3] = '{"", "", ""};
    int row = 37;
    int stuck_bit = 0;
    int value = 1;
    longint start;
    bit [3:0] tested;
    logic [4:0] result;
    void'($value$plusargs("vdd_sw=%d", vdd_sw));
    void'($value$plusargs("stuck_width=%d", width));
    void'($value$plusargs("stuck_scope0=%s", scope[0]));
    void'($value$plusargs("stuck_scope1=%s", scope[1]));
    void'($value$plusargs("stuck_scope2=%s", scope[2]));
    void'($value$plusargs("stuck_row=%d", row));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", value));
    if (width != 0) begin
      stuck_set(width, scope[0], scope[1], scope[2], row, stuck_bit, value);
      b.note($sformatf("stuck bit: %0d-bit macro under %s %s %s, row %0d, bit %0d at %0d", width,
                       scope[0], scope[1], scope[2], row, stuck_bit, value));
    end
    if (decoder_plusargs())
      b.note($sformatf("decoder fault: %0d-bit macro under %s %s %s, address %0d reaches word %0d", decoder_width,
                       decoder_scope[0], decoder_scope[1], decoder_scope[2], decoder_address, decoder_target));
    tested = vdd_sw ? 4'b1111 : 4'b0011;
    // with VDD_SW off from the start, isolation is high from the start too
    if (!vdd_sw) begin
      b.req_iso = 1;
      b.pwr_iso_en = 1;
      isolation_enable = `ISOLATION_ACTIVE;
      switched_supply_pkg::isolated = 1'b1;
      switched_supply(0);
    end

    b.set_ports(0, 100, 0, 100);
    b.req_mbist = 1;
    while (b.cycle < RESET_CYCLES - 1)
      @(stepped);
    b.req_rst_n = 1;
    b.req_sw_rst_n = 1;
    macro_activity_pkg::counting = 1;
    start = b.cycle;
    while (mbist_done !== 1'b1) begin
      tick();
      if (b.cycle - start > 80000) begin
        b.fail("mbist_done did not rise in 80000 cycles");
        finish();
      end
    end
    macro_activity_pkg::counting = 0;
    b.note($sformatf("BIST finished in %0d cycles, mbist_fail %b", b.cycle - start, mbist_fail));
    $display("FIGURE mbist_cycles %0d", b.cycle - start);
    if (mbist_fail !== 5'b00000)
      b.fail($sformatf("mbist_fail is %b, expected 00000", mbist_fail));
    result = mbist_fail;
    tick(50);
    if (mbist_done !== 1'b1 || mbist_fail !== result)
      b.fail($sformatf("mbist_done and mbist_fail did not hold: %b and %b after %b", mbist_done, mbist_fail, result));
    judge_macros(tested);
    if (!vdd_sw && (dut.u_slice2.offered_beats + dut.u_slice3.offered_beats +
                    dut.u_slice2.offered_commands + dut.u_slice3.offered_commands) != 0)
      b.fail($sformatf("BIST drove skipped slices: %0d and %0d beats, %0d and %0d commands",
                       dut.u_slice2.offered_beats, dut.u_slice3.offered_beats,
                       dut.u_slice2.offered_commands, dut.u_slice3.offered_commands));
  endtask

  // every word of a tested macro written and read, no access to a skipped slice's macros
  function automatic void judge_macros(bit [3:0] tested);
    int staging [4];
    int descriptor = 0;
    foreach (macro_activity_pkg::writes[path]) begin
      int slice = -1;
      bit full;
      for (int s = 0; s < 4; s++)
        if (path_has(path, $sformatf("u_slice%0d", s)))
          slice = s;
      full = &macro_activity_pkg::written[path] && &macro_activity_pkg::read_back[path];
      if (slice < 0 && path_has(path, "u_desc")) begin
        if (full)
          descriptor++;
        else
          b.fail($sformatf("descriptor macro %s: %0d writes and %0d reads do not reach every word", path,
                           macro_activity_pkg::writes[path], macro_activity_pkg::reads[path]));
      end else if (slice < 0) begin
        b.fail($sformatf("macro %s belongs to no slice", path));
      end else if (tested[slice]) begin
        if (full)
          staging[slice]++;
        else
          b.fail($sformatf("staging macro %s: %0d writes and %0d reads do not reach every word", path,
                           macro_activity_pkg::writes[path], macro_activity_pkg::reads[path]));
      end else if (macro_activity_pkg::writes[path] + macro_activity_pkg::reads[path] != 0) begin
        b.fail($sformatf("staging macro %s of a skipped slice: %0d writes and %0d reads", path,
                         macro_activity_pkg::writes[path], macro_activity_pkg::reads[path]));
      end
    end
    b.note($sformatf("every word written and read back: %0d, %0d, %0d and %0d staging macros of slices 0 to 3, %0d descriptor macros",
                     staging[0], staging[1], staging[2], staging[3], descriptor));
    for (int s = 0; s < 4; s++)
      if (tested[s] && staging[s] != 8)
        b.fail($sformatf("slice %0d: %0d of its 8 staging macros tested", s, staging[s]));
    if (descriptor != 2)
      b.fail($sformatf("%0d of the 2 descriptor macros tested", descriptor));
  endfunction

  task automatic finish();
    if (unknown_cycles != 0)
      b.fail($sformatf("unknown control outputs in %0d cycles, the first at cycle %0d", unknown_cycles, first_unknown));
    if (scan_cycles != 0)
      b.fail($sformatf("scan_out not 0 in %0d cycles with test_mode low", scan_cycles));
    if (clamp_cycles != 0)
      b.fail($sformatf("clamps off the UPF's clamp value in %0d isolated cycles", clamp_cycles));
    if (b.errors == 0) begin
      $display("test %s: %0d cycles, %0d with VDD_SW off, %0d doorbells (%0d error), %0d read-out beats, %0d aborted",
               b.test_name, b.cycle, switched_off_cycles, b.doorbells, b.error_doorbells, b.readout_beats,
               b.aborted_tiles);
      $display("GATESIM PASS");
    end else begin
      $display("GATESIM FAIL: %0d errors in test %s", b.errors, b.test_name);
      $fatal(1, "gate-level run failed");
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
      "sw_off": test_sw_off();
      "mbist": test_mbist();
      default: b.fail($sformatf("unknown test %s", b.test_name));
    endcase
    finish();
  end

endmodule
