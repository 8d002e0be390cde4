module tss_top #(
  parameter int SLOTS = 64,
  parameter logic [3:0] QUEUE_ENABLE_RESET = 4'h0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sw_rst_n,
  input  logic         pwr_iso_en,

  input  logic         frag0_valid,
  output logic         frag0_ready,
  input  logic [255:0] frag0_data,
  input  logic         frag0_last,
  output logic         rdo0_valid,
  input  logic         rdo0_ready,
  output logic [255:0] rdo0_data,
  output logic         rdo0_last,
  output logic [7:0]   rdo0_slot,
  output logic [5:0]   rdo0_bytes,
  output logic         rdo0_abort,

  input  logic         frag1_valid,
  output logic         frag1_ready,
  input  logic [255:0] frag1_data,
  input  logic         frag1_last,
  output logic         rdo1_valid,
  input  logic         rdo1_ready,
  output logic [255:0] rdo1_data,
  output logic         rdo1_last,
  output logic [7:0]   rdo1_slot,
  output logic [5:0]   rdo1_bytes,
  output logic         rdo1_abort,

  input  logic         frag2_valid,
  output logic         frag2_ready,
  input  logic [255:0] frag2_data,
  input  logic         frag2_last,
  output logic         rdo2_valid,
  input  logic         rdo2_ready,
  output logic [255:0] rdo2_data,
  output logic         rdo2_last,
  output logic [7:0]   rdo2_slot,
  output logic [5:0]   rdo2_bytes,
  output logic         rdo2_abort,

  input  logic         frag3_valid,
  output logic         frag3_ready,
  input  logic [255:0] frag3_data,
  input  logic         frag3_last,
  output logic         rdo3_valid,
  input  logic         rdo3_ready,
  output logic [255:0] rdo3_data,
  output logic         rdo3_last,
  output logic [7:0]   rdo3_slot,
  output logic [5:0]   rdo3_bytes,
  output logic         rdo3_abort,

  output logic         db_valid,
  input  logic         db_ready,
  output logic [63:0]  db_data,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic [4:0]   mbist_fail,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic core_clk;

  tss_clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  logic       block_rst_n;
  logic [3:0] slice_rst_n;
  logic       switched_on;
  logic       mbist;

  top_reset u_reset (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .sw_rst_n    (sw_rst_n),
    .pwr_iso_en  (pwr_iso_en),
    .mbist_en    (mbist_en),
    .block_rst_n (block_rst_n),
    .slice_rst_n (slice_rst_n),
    .switched_on (switched_on),
    .mbist       (mbist)
  );

  // top port side of each slice
  logic [3:0]    top_frag_valid;
  logic [3:0]    top_frag_ready;
  logic [1023:0] top_frag_data;
  logic [3:0]    top_frag_last;
  logic [3:0]    top_rdo_valid;
  logic [3:0]    top_rdo_ready;
  logic [1023:0] top_rdo_data;
  logic [3:0]    top_rdo_last;
  logic [31:0]   top_rdo_slot;
  logic [23:0]   top_rdo_bytes;
  logic [3:0]    top_rdo_abort;

  assign top_frag_valid[0] = frag0_valid;
  assign frag0_ready = top_frag_ready[0];
  assign top_frag_data[256*0 +: 256] = frag0_data;
  assign top_frag_last[0] = frag0_last;
  assign rdo0_valid = top_rdo_valid[0];
  assign top_rdo_ready[0] = rdo0_ready;
  assign rdo0_data = top_rdo_data[256*0 +: 256];
  assign rdo0_last = top_rdo_last[0];
  assign rdo0_slot = top_rdo_slot[8*0 +: 8];
  assign rdo0_bytes = top_rdo_bytes[6*0 +: 6];
  assign rdo0_abort = top_rdo_abort[0];

  assign top_frag_valid[1] = frag1_valid;
  assign frag1_ready = top_frag_ready[1];
  assign top_frag_data[256*1 +: 256] = frag1_data;
  assign top_frag_last[1] = frag1_last;
  assign rdo1_valid = top_rdo_valid[1];
  assign top_rdo_ready[1] = rdo1_ready;
  assign rdo1_data = top_rdo_data[256*1 +: 256];
  assign rdo1_last = top_rdo_last[1];
  assign rdo1_slot = top_rdo_slot[8*1 +: 8];
  assign rdo1_bytes = top_rdo_bytes[6*1 +: 6];
  assign rdo1_abort = top_rdo_abort[1];

  assign top_frag_valid[2] = frag2_valid;
  assign frag2_ready = top_frag_ready[2];
  assign top_frag_data[256*2 +: 256] = frag2_data;
  assign top_frag_last[2] = frag2_last;
  assign rdo2_valid = top_rdo_valid[2];
  assign top_rdo_ready[2] = rdo2_ready;
  assign rdo2_data = top_rdo_data[256*2 +: 256];
  assign rdo2_last = top_rdo_last[2];
  assign rdo2_slot = top_rdo_slot[8*2 +: 8];
  assign rdo2_bytes = top_rdo_bytes[6*2 +: 6];
  assign rdo2_abort = top_rdo_abort[2];

  assign top_frag_valid[3] = frag3_valid;
  assign frag3_ready = top_frag_ready[3];
  assign top_frag_data[256*3 +: 256] = frag3_data;
  assign top_frag_last[3] = frag3_last;
  assign rdo3_valid = top_rdo_valid[3];
  assign top_rdo_ready[3] = rdo3_ready;
  assign rdo3_data = top_rdo_data[256*3 +: 256];
  assign rdo3_last = top_rdo_last[3];
  assign rdo3_slot = top_rdo_slot[8*3 +: 8];
  assign rdo3_bytes = top_rdo_bytes[6*3 +: 6];
  assign rdo3_abort = top_rdo_abort[3];

  // slice pins
  logic [3:0]    slice_frag_valid;
  logic [3:0]    slice_frag_ready;
  logic [1023:0] slice_frag_data;
  logic [3:0]    slice_frag_last;
  logic [3:0]    slice_upd_valid;
  logic [31:0]   slice_upd_slot;
  logic [55:0]   slice_upd_bytes;
  logic [3:0]    slice_cmd_valid;
  logic [31:0]   slice_cmd_slot;
  logic [39:0]   slice_cmd_row;
  logic [55:0]   slice_cmd_bytes;
  logic [3:0]    slice_cmd_credit;
  logic [3:0]    slice_done_valid;
  logic [31:0]   slice_done_slot;
  logic [3:0]    slice_rdo_valid;
  logic [3:0]    slice_rdo_ready;
  logic [1023:0] slice_rdo_data;
  logic [3:0]    slice_rdo_last;
  logic [31:0]   slice_rdo_slot;
  logic [23:0]   slice_rdo_bytes;
  logic [31:0]   slice_scan_out;
  logic [31:0]   port_scan_out;

  // port to centre
  logic [3:0]    port_upd_valid;
  logic [31:0]   port_upd_slot;
  logic [55:0]   port_upd_bytes;
  logic [3:0]    port_done_valid;
  logic [31:0]   port_done_slot;
  logic [3:2]    port_header_valid;
  logic [15:0]   port_header_slot;
  logic [11:0]   command_space;
  logic [3:0]    command_valid;
  logic [7:0]    command_slot;
  logic [9:0]    command_row;
  logic [13:0]   command_bytes;

  // bist
  logic          mbist_busy;
  logic [3:0]    bist_frag_valid;
  logic [1023:0] bist_frag_data;
  logic [3:0]    bist_frag_last;
  logic [3:0]    bist_frag_ready;
  logic [3:0]    bist_cmd_valid;
  logic [39:0]   bist_cmd_row;
  logic [55:0]   bist_cmd_bytes;
  logic [3:0]    bist_cmd_ready;
  logic [3:0]    bist_rdo_valid;
  logic [1023:0] bist_rdo_data;
  logic [3:0]    bist_rdo_last;
  logic [3:0]    bist_rdo_ready;
  logic [1:0]    bist_desc_ce;
  logic [1:0]    bist_desc_we;
  logic [7:0]    bist_desc_addr;
  logic [63:0]   bist_desc_wdata;
  logic [127:0]  bist_desc_rdata;

  top_port #(
    .SWITCHED (1'b0)
  ) u_port0 (
    .clk              (core_clk),
    .rst_n            (block_rst_n),
    .port_rst_n       (slice_rst_n[0]),
    .pwr_iso_en       (pwr_iso_en),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .mbist_busy       (mbist_busy),
    .frag_valid       (top_frag_valid[0]),
    .frag_ready       (top_frag_ready[0]),
    .frag_data        (top_frag_data[256*0 +: 256]),
    .frag_last        (top_frag_last[0]),
    .rdo_valid        (top_rdo_valid[0]),
    .rdo_ready        (top_rdo_ready[0]),
    .rdo_data         (top_rdo_data[256*0 +: 256]),
    .rdo_last         (top_rdo_last[0]),
    .rdo_slot         (top_rdo_slot[8*0 +: 8]),
    .rdo_bytes        (top_rdo_bytes[6*0 +: 6]),
    .rdo_abort        (top_rdo_abort[0]),
    .slice_frag_valid (slice_frag_valid[0]),
    .slice_frag_ready (slice_frag_ready[0]),
    .slice_frag_data  (slice_frag_data[256*0 +: 256]),
    .slice_frag_last  (slice_frag_last[0]),
    .slice_upd_valid  (slice_upd_valid[0]),
    .slice_upd_slot   (slice_upd_slot[8*0 +: 8]),
    .slice_upd_bytes  (slice_upd_bytes[14*0 +: 14]),
    .slice_cmd_valid  (slice_cmd_valid[0]),
    .slice_cmd_slot   (slice_cmd_slot[8*0 +: 8]),
    .slice_cmd_row    (slice_cmd_row[10*0 +: 10]),
    .slice_cmd_bytes  (slice_cmd_bytes[14*0 +: 14]),
    .slice_cmd_credit (slice_cmd_credit[0]),
    .slice_done_valid (slice_done_valid[0]),
    .slice_done_slot  (slice_done_slot[8*0 +: 8]),
    .slice_rdo_valid  (slice_rdo_valid[0]),
    .slice_rdo_ready  (slice_rdo_ready[0]),
    .slice_rdo_data   (slice_rdo_data[256*0 +: 256]),
    .slice_rdo_last   (slice_rdo_last[0]),
    .slice_rdo_slot   (slice_rdo_slot[8*0 +: 8]),
    .slice_rdo_bytes  (slice_rdo_bytes[6*0 +: 6]),
    .slice_scan_out   (slice_scan_out[8*0 +: 8]),
    .scan_out         (port_scan_out[8*0 +: 8]),
    .command_valid    (command_valid[0]),
    .command_slot     (command_slot),
    .command_row      (command_row),
    .command_bytes    (command_bytes),
    .command_space    (command_space[3*0 +: 3]),
    .upd_valid        (port_upd_valid[0]),
    .upd_slot         (port_upd_slot[8*0 +: 8]),
    .upd_bytes        (port_upd_bytes[14*0 +: 14]),
    .done_valid       (port_done_valid[0]),
    .done_slot        (port_done_slot[8*0 +: 8]),
    .header_valid     (),
    .header_slot      (),
    .bist_frag_valid  (bist_frag_valid[0]),
    .bist_frag_data   (bist_frag_data[256*0 +: 256]),
    .bist_frag_last   (bist_frag_last[0]),
    .bist_frag_ready  (bist_frag_ready[0]),
    .bist_cmd_valid   (bist_cmd_valid[0]),
    .bist_cmd_row     (bist_cmd_row[10*0 +: 10]),
    .bist_cmd_bytes   (bist_cmd_bytes[14*0 +: 14]),
    .bist_cmd_ready   (bist_cmd_ready[0]),
    .bist_rdo_valid   (bist_rdo_valid[0]),
    .bist_rdo_data    (bist_rdo_data[256*0 +: 256]),
    .bist_rdo_last    (bist_rdo_last[0]),
    .bist_rdo_ready   (bist_rdo_ready[0])
  );

  top_port #(
    .SWITCHED (1'b0)
  ) u_port1 (
    .clk              (core_clk),
    .rst_n            (block_rst_n),
    .port_rst_n       (slice_rst_n[1]),
    .pwr_iso_en       (pwr_iso_en),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .mbist_busy       (mbist_busy),
    .frag_valid       (top_frag_valid[1]),
    .frag_ready       (top_frag_ready[1]),
    .frag_data        (top_frag_data[256*1 +: 256]),
    .frag_last        (top_frag_last[1]),
    .rdo_valid        (top_rdo_valid[1]),
    .rdo_ready        (top_rdo_ready[1]),
    .rdo_data         (top_rdo_data[256*1 +: 256]),
    .rdo_last         (top_rdo_last[1]),
    .rdo_slot         (top_rdo_slot[8*1 +: 8]),
    .rdo_bytes        (top_rdo_bytes[6*1 +: 6]),
    .rdo_abort        (top_rdo_abort[1]),
    .slice_frag_valid (slice_frag_valid[1]),
    .slice_frag_ready (slice_frag_ready[1]),
    .slice_frag_data  (slice_frag_data[256*1 +: 256]),
    .slice_frag_last  (slice_frag_last[1]),
    .slice_upd_valid  (slice_upd_valid[1]),
    .slice_upd_slot   (slice_upd_slot[8*1 +: 8]),
    .slice_upd_bytes  (slice_upd_bytes[14*1 +: 14]),
    .slice_cmd_valid  (slice_cmd_valid[1]),
    .slice_cmd_slot   (slice_cmd_slot[8*1 +: 8]),
    .slice_cmd_row    (slice_cmd_row[10*1 +: 10]),
    .slice_cmd_bytes  (slice_cmd_bytes[14*1 +: 14]),
    .slice_cmd_credit (slice_cmd_credit[1]),
    .slice_done_valid (slice_done_valid[1]),
    .slice_done_slot  (slice_done_slot[8*1 +: 8]),
    .slice_rdo_valid  (slice_rdo_valid[1]),
    .slice_rdo_ready  (slice_rdo_ready[1]),
    .slice_rdo_data   (slice_rdo_data[256*1 +: 256]),
    .slice_rdo_last   (slice_rdo_last[1]),
    .slice_rdo_slot   (slice_rdo_slot[8*1 +: 8]),
    .slice_rdo_bytes  (slice_rdo_bytes[6*1 +: 6]),
    .slice_scan_out   (slice_scan_out[8*1 +: 8]),
    .scan_out         (port_scan_out[8*1 +: 8]),
    .command_valid    (command_valid[1]),
    .command_slot     (command_slot),
    .command_row      (command_row),
    .command_bytes    (command_bytes),
    .command_space    (command_space[3*1 +: 3]),
    .upd_valid        (port_upd_valid[1]),
    .upd_slot         (port_upd_slot[8*1 +: 8]),
    .upd_bytes        (port_upd_bytes[14*1 +: 14]),
    .done_valid       (port_done_valid[1]),
    .done_slot        (port_done_slot[8*1 +: 8]),
    .header_valid     (),
    .header_slot      (),
    .bist_frag_valid  (bist_frag_valid[1]),
    .bist_frag_data   (bist_frag_data[256*1 +: 256]),
    .bist_frag_last   (bist_frag_last[1]),
    .bist_frag_ready  (bist_frag_ready[1]),
    .bist_cmd_valid   (bist_cmd_valid[1]),
    .bist_cmd_row     (bist_cmd_row[10*1 +: 10]),
    .bist_cmd_bytes   (bist_cmd_bytes[14*1 +: 14]),
    .bist_cmd_ready   (bist_cmd_ready[1]),
    .bist_rdo_valid   (bist_rdo_valid[1]),
    .bist_rdo_data    (bist_rdo_data[256*1 +: 256]),
    .bist_rdo_last    (bist_rdo_last[1]),
    .bist_rdo_ready   (bist_rdo_ready[1])
  );

  top_port #(
    .SWITCHED (1'b1)
  ) u_port2 (
    .clk              (core_clk),
    .rst_n            (block_rst_n),
    .port_rst_n       (slice_rst_n[2]),
    .pwr_iso_en       (pwr_iso_en),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .mbist_busy       (mbist_busy),
    .frag_valid       (top_frag_valid[2]),
    .frag_ready       (top_frag_ready[2]),
    .frag_data        (top_frag_data[256*2 +: 256]),
    .frag_last        (top_frag_last[2]),
    .rdo_valid        (top_rdo_valid[2]),
    .rdo_ready        (top_rdo_ready[2]),
    .rdo_data         (top_rdo_data[256*2 +: 256]),
    .rdo_last         (top_rdo_last[2]),
    .rdo_slot         (top_rdo_slot[8*2 +: 8]),
    .rdo_bytes        (top_rdo_bytes[6*2 +: 6]),
    .rdo_abort        (top_rdo_abort[2]),
    .slice_frag_valid (slice_frag_valid[2]),
    .slice_frag_ready (slice_frag_ready[2]),
    .slice_frag_data  (slice_frag_data[256*2 +: 256]),
    .slice_frag_last  (slice_frag_last[2]),
    .slice_upd_valid  (slice_upd_valid[2]),
    .slice_upd_slot   (slice_upd_slot[8*2 +: 8]),
    .slice_upd_bytes  (slice_upd_bytes[14*2 +: 14]),
    .slice_cmd_valid  (slice_cmd_valid[2]),
    .slice_cmd_slot   (slice_cmd_slot[8*2 +: 8]),
    .slice_cmd_row    (slice_cmd_row[10*2 +: 10]),
    .slice_cmd_bytes  (slice_cmd_bytes[14*2 +: 14]),
    .slice_cmd_credit (slice_cmd_credit[2]),
    .slice_done_valid (slice_done_valid[2]),
    .slice_done_slot  (slice_done_slot[8*2 +: 8]),
    .slice_rdo_valid  (slice_rdo_valid[2]),
    .slice_rdo_ready  (slice_rdo_ready[2]),
    .slice_rdo_data   (slice_rdo_data[256*2 +: 256]),
    .slice_rdo_last   (slice_rdo_last[2]),
    .slice_rdo_slot   (slice_rdo_slot[8*2 +: 8]),
    .slice_rdo_bytes  (slice_rdo_bytes[6*2 +: 6]),
    .slice_scan_out   (slice_scan_out[8*2 +: 8]),
    .scan_out         (port_scan_out[8*2 +: 8]),
    .command_valid    (command_valid[2]),
    .command_slot     (command_slot),
    .command_row      (command_row),
    .command_bytes    (command_bytes),
    .command_space    (command_space[3*2 +: 3]),
    .upd_valid        (port_upd_valid[2]),
    .upd_slot         (port_upd_slot[8*2 +: 8]),
    .upd_bytes        (port_upd_bytes[14*2 +: 14]),
    .done_valid       (port_done_valid[2]),
    .done_slot        (port_done_slot[8*2 +: 8]),
    .header_valid     (port_header_valid[2]),
    .header_slot      (port_header_slot[8*0 +: 8]),
    .bist_frag_valid  (bist_frag_valid[2]),
    .bist_frag_data   (bist_frag_data[256*2 +: 256]),
    .bist_frag_last   (bist_frag_last[2]),
    .bist_frag_ready  (bist_frag_ready[2]),
    .bist_cmd_valid   (bist_cmd_valid[2]),
    .bist_cmd_row     (bist_cmd_row[10*2 +: 10]),
    .bist_cmd_bytes   (bist_cmd_bytes[14*2 +: 14]),
    .bist_cmd_ready   (bist_cmd_ready[2]),
    .bist_rdo_valid   (bist_rdo_valid[2]),
    .bist_rdo_data    (bist_rdo_data[256*2 +: 256]),
    .bist_rdo_last    (bist_rdo_last[2]),
    .bist_rdo_ready   (bist_rdo_ready[2])
  );

  top_port #(
    .SWITCHED (1'b1)
  ) u_port3 (
    .clk              (core_clk),
    .rst_n            (block_rst_n),
    .port_rst_n       (slice_rst_n[3]),
    .pwr_iso_en       (pwr_iso_en),
    .scan_en          (scan_en),
    .mbist_en         (mbist_en),
    .mbist_busy       (mbist_busy),
    .frag_valid       (top_frag_valid[3]),
    .frag_ready       (top_frag_ready[3]),
    .frag_data        (top_frag_data[256*3 +: 256]),
    .frag_last        (top_frag_last[3]),
    .rdo_valid        (top_rdo_valid[3]),
    .rdo_ready        (top_rdo_ready[3]),
    .rdo_data         (top_rdo_data[256*3 +: 256]),
    .rdo_last         (top_rdo_last[3]),
    .rdo_slot         (top_rdo_slot[8*3 +: 8]),
    .rdo_bytes        (top_rdo_bytes[6*3 +: 6]),
    .rdo_abort        (top_rdo_abort[3]),
    .slice_frag_valid (slice_frag_valid[3]),
    .slice_frag_ready (slice_frag_ready[3]),
    .slice_frag_data  (slice_frag_data[256*3 +: 256]),
    .slice_frag_last  (slice_frag_last[3]),
    .slice_upd_valid  (slice_upd_valid[3]),
    .slice_upd_slot   (slice_upd_slot[8*3 +: 8]),
    .slice_upd_bytes  (slice_upd_bytes[14*3 +: 14]),
    .slice_cmd_valid  (slice_cmd_valid[3]),
    .slice_cmd_slot   (slice_cmd_slot[8*3 +: 8]),
    .slice_cmd_row    (slice_cmd_row[10*3 +: 10]),
    .slice_cmd_bytes  (slice_cmd_bytes[14*3 +: 14]),
    .slice_cmd_credit (slice_cmd_credit[3]),
    .slice_done_valid (slice_done_valid[3]),
    .slice_done_slot  (slice_done_slot[8*3 +: 8]),
    .slice_rdo_valid  (slice_rdo_valid[3]),
    .slice_rdo_ready  (slice_rdo_ready[3]),
    .slice_rdo_data   (slice_rdo_data[256*3 +: 256]),
    .slice_rdo_last   (slice_rdo_last[3]),
    .slice_rdo_slot   (slice_rdo_slot[8*3 +: 8]),
    .slice_rdo_bytes  (slice_rdo_bytes[6*3 +: 6]),
    .slice_scan_out   (slice_scan_out[8*3 +: 8]),
    .scan_out         (port_scan_out[8*3 +: 8]),
    .command_valid    (command_valid[3]),
    .command_slot     (command_slot),
    .command_row      (command_row),
    .command_bytes    (command_bytes),
    .command_space    (command_space[3*3 +: 3]),
    .upd_valid        (port_upd_valid[3]),
    .upd_slot         (port_upd_slot[8*3 +: 8]),
    .upd_bytes        (port_upd_bytes[14*3 +: 14]),
    .done_valid       (port_done_valid[3]),
    .done_slot        (port_done_slot[8*3 +: 8]),
    .header_valid     (port_header_valid[3]),
    .header_slot      (port_header_slot[8*1 +: 8]),
    .bist_frag_valid  (bist_frag_valid[3]),
    .bist_frag_data   (bist_frag_data[256*3 +: 256]),
    .bist_frag_last   (bist_frag_last[3]),
    .bist_frag_ready  (bist_frag_ready[3]),
    .bist_cmd_valid   (bist_cmd_valid[3]),
    .bist_cmd_row     (bist_cmd_row[10*3 +: 10]),
    .bist_cmd_bytes   (bist_cmd_bytes[14*3 +: 14]),
    .bist_cmd_ready   (bist_cmd_ready[3]),
    .bist_rdo_valid   (bist_rdo_valid[3]),
    .bist_rdo_data    (bist_rdo_data[256*3 +: 256]),
    .bist_rdo_last    (bist_rdo_last[3]),
    .bist_rdo_ready   (bist_rdo_ready[3])
  );

  tss_slice u_slice0 (
    .clk        (core_clk),
    .rst_n      (slice_rst_n[0]),
    .frag_valid (slice_frag_valid[0]),
    .frag_ready (slice_frag_ready[0]),
    .frag_data  (slice_frag_data[256*0 +: 256]),
    .frag_last  (slice_frag_last[0]),
    .upd_valid  (slice_upd_valid[0]),
    .upd_slot   (slice_upd_slot[8*0 +: 8]),
    .upd_bytes  (slice_upd_bytes[14*0 +: 14]),
    .cmd_valid  (slice_cmd_valid[0]),
    .cmd_slot   (slice_cmd_slot[8*0 +: 8]),
    .cmd_row    (slice_cmd_row[10*0 +: 10]),
    .cmd_bytes  (slice_cmd_bytes[14*0 +: 14]),
    .cmd_credit (slice_cmd_credit[0]),
    .done_valid (slice_done_valid[0]),
    .done_slot  (slice_done_slot[8*0 +: 8]),
    .rdo_valid  (slice_rdo_valid[0]),
    .rdo_ready  (slice_rdo_ready[0]),
    .rdo_data   (slice_rdo_data[256*0 +: 256]),
    .rdo_last   (slice_rdo_last[0]),
    .rdo_slot   (slice_rdo_slot[8*0 +: 8]),
    .rdo_bytes  (slice_rdo_bytes[6*0 +: 6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8*0 +: 8]),
    .scan_out   (slice_scan_out[8*0 +: 8])
  );

  tss_slice u_slice1 (
    .clk        (core_clk),
    .rst_n      (slice_rst_n[1]),
    .frag_valid (slice_frag_valid[1]),
    .frag_ready (slice_frag_ready[1]),
    .frag_data  (slice_frag_data[256*1 +: 256]),
    .frag_last  (slice_frag_last[1]),
    .upd_valid  (slice_upd_valid[1]),
    .upd_slot   (slice_upd_slot[8*1 +: 8]),
    .upd_bytes  (slice_upd_bytes[14*1 +: 14]),
    .cmd_valid  (slice_cmd_valid[1]),
    .cmd_slot   (slice_cmd_slot[8*1 +: 8]),
    .cmd_row    (slice_cmd_row[10*1 +: 10]),
    .cmd_bytes  (slice_cmd_bytes[14*1 +: 14]),
    .cmd_credit (slice_cmd_credit[1]),
    .done_valid (slice_done_valid[1]),
    .done_slot  (slice_done_slot[8*1 +: 8]),
    .rdo_valid  (slice_rdo_valid[1]),
    .rdo_ready  (slice_rdo_ready[1]),
    .rdo_data   (slice_rdo_data[256*1 +: 256]),
    .rdo_last   (slice_rdo_last[1]),
    .rdo_slot   (slice_rdo_slot[8*1 +: 8]),
    .rdo_bytes  (slice_rdo_bytes[6*1 +: 6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8*1 +: 8]),
    .scan_out   (slice_scan_out[8*1 +: 8])
  );

  tss_slice u_slice2 (
    .clk        (core_clk),
    .rst_n      (slice_rst_n[2]),
    .frag_valid (slice_frag_valid[2]),
    .frag_ready (slice_frag_ready[2]),
    .frag_data  (slice_frag_data[256*2 +: 256]),
    .frag_last  (slice_frag_last[2]),
    .upd_valid  (slice_upd_valid[2]),
    .upd_slot   (slice_upd_slot[8*2 +: 8]),
    .upd_bytes  (slice_upd_bytes[14*2 +: 14]),
    .cmd_valid  (slice_cmd_valid[2]),
    .cmd_slot   (slice_cmd_slot[8*2 +: 8]),
    .cmd_row    (slice_cmd_row[10*2 +: 10]),
    .cmd_bytes  (slice_cmd_bytes[14*2 +: 14]),
    .cmd_credit (slice_cmd_credit[2]),
    .done_valid (slice_done_valid[2]),
    .done_slot  (slice_done_slot[8*2 +: 8]),
    .rdo_valid  (slice_rdo_valid[2]),
    .rdo_ready  (slice_rdo_ready[2]),
    .rdo_data   (slice_rdo_data[256*2 +: 256]),
    .rdo_last   (slice_rdo_last[2]),
    .rdo_slot   (slice_rdo_slot[8*2 +: 8]),
    .rdo_bytes  (slice_rdo_bytes[6*2 +: 6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8*2 +: 8]),
    .scan_out   (slice_scan_out[8*2 +: 8])
  );

  tss_slice u_slice3 (
    .clk        (core_clk),
    .rst_n      (slice_rst_n[3]),
    .frag_valid (slice_frag_valid[3]),
    .frag_ready (slice_frag_ready[3]),
    .frag_data  (slice_frag_data[256*3 +: 256]),
    .frag_last  (slice_frag_last[3]),
    .upd_valid  (slice_upd_valid[3]),
    .upd_slot   (slice_upd_slot[8*3 +: 8]),
    .upd_bytes  (slice_upd_bytes[14*3 +: 14]),
    .cmd_valid  (slice_cmd_valid[3]),
    .cmd_slot   (slice_cmd_slot[8*3 +: 8]),
    .cmd_row    (slice_cmd_row[10*3 +: 10]),
    .cmd_bytes  (slice_cmd_bytes[14*3 +: 14]),
    .cmd_credit (slice_cmd_credit[3]),
    .done_valid (slice_done_valid[3]),
    .done_slot  (slice_done_slot[8*3 +: 8]),
    .rdo_valid  (slice_rdo_valid[3]),
    .rdo_ready  (slice_rdo_ready[3]),
    .rdo_data   (slice_rdo_data[256*3 +: 256]),
    .rdo_last   (slice_rdo_last[3]),
    .rdo_slot   (slice_rdo_slot[8*3 +: 8]),
    .rdo_bytes  (slice_rdo_bytes[6*3 +: 6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8*3 +: 8]),
    .scan_out   (slice_scan_out[8*3 +: 8])
  );

  // scan outputs reach the pins only in test mode; the top's own chains are stitched in the layout
  assign scan_out[31:0] = port_scan_out & {32{test_mode}};
  assign scan_out[39:32] = 8'd0;

  // configuration from port 0
  logic        config_post_valid;
  logic [7:0]  config_post_slot;
  logic [1:0]  config_post_queue;
  logic [1:0]  config_post_home;
  logic [9:0]  config_post_row;
  logic [13:0] config_post_length;
  logic [62:0] config_post_word;
  logic [3:0]  queue_enable;

  top_config #(
    .QUEUE_ENABLE_RESET (QUEUE_ENABLE_RESET)
  ) u_config (
    .clk          (core_clk),
    .rst_n        (block_rst_n),
    .frag_valid   (frag0_valid),
    .frag_ready   (frag0_ready),
    .frag_header  ({frag0_data[47:32], frag0_data[29:0]}),
    .frag_word    (frag0_data[126:64]),
    .frag_last    (frag0_last),
    .post_valid   (config_post_valid),
    .post_slot    (config_post_slot),
    .post_queue   (config_post_queue),
    .post_home    (config_post_home),
    .post_row     (config_post_row),
    .post_length  (config_post_length),
    .post_word    (config_post_word),
    .queue_enable (queue_enable)
  );

  // scoreboard and release
  logic [3:0]       upd_valid;
  logic [31:0]      upd_slot;
  logic [55:0]      upd_bytes;
  logic             post_valid;
  logic [7:0]       post_slot;
  logic [1:0]       post_queue;
  logic [1:0]       post_home;
  logic             post_bank;
  logic [14:0]      post_remaining;
  logic             post_error;
  logic [62:0]      post_word;
  logic [7:0]       refresh_slot;
  logic [SLOTS-1:0] refresh_select;
  logic [14:0]      refresh_remaining;
  logic             refresh_error;
  logic [1:0]       refresh_home;
  logic             refresh_bank;
  logic [9:0]       release_row;
  logic [13:0]      release_bytes;
  logic             release_valid;
  logic [1:0]       release_queue;
  logic [7:0]       release_slot;
  logic             release_error;
  logic             word_read_valid;
  logic [1:0]       word_read_queue;
  logic [7:0]       word_read_slot;
  logic             word_read_bank;
  logic [62:0]      read_word;
  logic [3:0]       head_from_post;
  logic             doorbell_space;

  top_scoreboard #(
    .SLOTS (SLOTS)
  ) u_scoreboard (
    .clk                (core_clk),
    .rst_n              (block_rst_n),
    .scan_en            (scan_en),
    .mbist              (mbist),
    .port_upd_valid     (port_upd_valid),
    .port_upd_slot      (port_upd_slot),
    .port_upd_bytes     (port_upd_bytes),
    .port_done_valid    (port_done_valid),
    .port_done_slot     (port_done_slot),
    .port_header_valid  (port_header_valid),
    .port_header_slot   (port_header_slot),
    .config_post_valid  (config_post_valid),
    .config_post_slot   (config_post_slot),
    .config_post_queue  (config_post_queue),
    .config_post_home   (config_post_home),
    .config_post_row    (config_post_row),
    .config_post_length (config_post_length),
    .post_bank          (post_bank),
    .slice_down         (~slice_rst_n[3:2]),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_error      (release_error),
    .refresh_slot       (refresh_slot),
    .upd_valid          (upd_valid),
    .upd_slot           (upd_slot),
    .upd_bytes          (upd_bytes),
    .post_valid         (post_valid),
    .post_slot          (post_slot),
    .post_queue         (post_queue),
    .post_home          (post_home),
    .post_remaining     (post_remaining),
    .post_error         (post_error),
    .refresh_select     (refresh_select),
    .refresh_remaining  (refresh_remaining),
    .refresh_error      (refresh_error),
    .refresh_home       (refresh_home),
    .refresh_bank       (refresh_bank),
    .command_row        (release_row),
    .command_bytes      (release_bytes)
  );

  top_release #(
    .SLOTS (SLOTS)
  ) u_release (
    .clk               (core_clk),
    .rst_n             (block_rst_n),
    .scan_en           (scan_en),
    .upd_valid         (upd_valid),
    .upd_slot          (upd_slot),
    .upd_bytes         (upd_bytes),
    .post_valid        (post_valid),
    .post_slot         (post_slot),
    .post_queue        (post_queue),
    .post_home         (post_home),
    .post_bank         (post_bank),
    .post_remaining    (post_remaining),
    .post_error        (post_error),
    .refresh_slot      (refresh_slot),
    .refresh_select    (refresh_select),
    .refresh_remaining (refresh_remaining),
    .refresh_error     (refresh_error),
    .refresh_home      (refresh_home),
    .refresh_bank      (refresh_bank),
    .slice_down        (~slice_rst_n[3:2]),
    .queue_enable      (queue_enable),
    .doorbell_space    (doorbell_space),
    .command_space     (command_space),
    .release_row       (release_row),
    .release_bytes     (release_bytes),
    .release_valid     (release_valid),
    .release_queue     (release_queue),
    .release_slot      (release_slot),
    .release_error     (release_error),
    .word_read_valid   (word_read_valid),
    .word_read_queue   (word_read_queue),
    .word_read_slot    (word_read_slot),
    .word_read_bank    (word_read_bank),
    .head_from_post    (head_from_post),
    .command_valid     (command_valid),
    .command_slot      (command_slot),
    .command_row       (command_row),
    .command_bytes     (command_bytes)
  );

  top_desc u_desc (
    .clk              (core_clk),
    .mbist_busy       (mbist_busy),
    .word_read_valid  (word_read_valid),
    .word_read_slot   (word_read_slot),
    .word_read_bank   (word_read_bank),
    .read_word        (read_word),
    .config_post_word (config_post_word),
    .post_valid       (post_valid),
    .post_slot        (post_slot),
    .post_bank        (post_bank),
    .post_word        (post_word),
    .bist_desc_ce     (bist_desc_ce),
    .bist_desc_we     (bist_desc_we),
    .bist_desc_addr   (bist_desc_addr),
    .bist_desc_wdata  (bist_desc_wdata),
    .bist_desc_rdata  (bist_desc_rdata)
  );

  top_doorbell u_doorbell (
    .clk             (core_clk),
    .rst_n           (block_rst_n),
    .scan_en         (scan_en),
    .mbist           (mbist),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .release_error   (release_error),
    .word_read_valid (word_read_valid),
    .word_read_queue (word_read_queue),
    .read_word       (read_word),
    .head_from_post  (head_from_post),
    .post_word       (post_word),
    .doorbell_space  (doorbell_space),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_data         (db_data)
  );

  top_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (block_rst_n),
    .mbist_en        (mbist_en),
    .slice_enable    ({{2{switched_on}}, 2'b11}),
    .bist_frag_valid (bist_frag_valid),
    .bist_frag_data  (bist_frag_data),
    .bist_frag_last  (bist_frag_last),
    .bist_frag_ready (bist_frag_ready),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_row    (bist_cmd_row),
    .bist_cmd_bytes  (bist_cmd_bytes),
    .bist_cmd_ready  (bist_cmd_ready),
    .bist_rdo_valid  (bist_rdo_valid),
    .bist_rdo_data   (bist_rdo_data),
    .bist_rdo_last   (bist_rdo_last),
    .bist_rdo_ready  (bist_rdo_ready),
    .bist_desc_ce    (bist_desc_ce),
    .bist_desc_we    (bist_desc_we),
    .bist_desc_addr  (bist_desc_addr),
    .bist_desc_wdata (bist_desc_wdata),
    .bist_desc_rdata (bist_desc_rdata),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

endmodule
