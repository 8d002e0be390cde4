module tss_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic         frag_last,

  output logic         upd_valid,
  output logic [7:0]   upd_slot,
  output logic [13:0]  upd_bytes,

  input  logic         cmd_valid,
  input  logic [7:0]   cmd_slot,
  input  logic [9:0]   cmd_row,
  input  logic [13:0]  cmd_bytes,
  output logic         cmd_credit,

  output logic         done_valid,
  output logic [7:0]   done_slot,

  output logic         rdo_valid,
  input  logic         rdo_ready,
  output logic [255:0] rdo_data,
  output logic         rdo_last,
  output logic [7:0]   rdo_slot,
  output logic [5:0]   rdo_bytes,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic          admit;
  logic          ahead_valid;
  logic [9:0]    ahead_row;

  logic [255:0]  beat_data;
  logic          beat_payload;
  logic          beat_end;
  logic          beat_flush;
  logic [9:0]    beat_row;
  logic [4:0]    beat_offset;
  logic [5:0]    beat_count;
  logic [7:0]    beat_slot;
  logic [13:0]   beat_bytes;

  logic [255:0]  rotated_data;
  logic          rotated_payload;
  logic          rotated_end;
  logic          rotated_flush;
  logic          rotated_spill;
  logic [9:0]    rotated_row;
  logic [31:0]   rotated_cover_high;
  logic [31:0]   rotated_cover_low;
  logic [7:0]    rotated_slot;
  logic [13:0]   rotated_bytes;

  logic          ro_valid;
  logic [9:0]    ro_row;
  logic          ro_start;
  logic          ro_grant;

  logic [7:0]    bank_ce;
  logic [3:0]    bank_we;
  logic [31:0]   bank_addr;
  logic [1023:0] bank_wdata;
  logic [127:0]  bank_keep;
  logic [1023:0] bank_rdata;

  // scan chains are stitched in the layout
  logic          unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = 8'd0;

  slice_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_last    (frag_last),
    .admit        (admit),
    .beat_data    (beat_data),
    .beat_payload (beat_payload),
    .beat_end     (beat_end),
    .beat_flush   (beat_flush),
    .beat_row     (beat_row),
    .beat_offset  (beat_offset),
    .beat_count   (beat_count),
    .beat_slot    (beat_slot),
    .beat_bytes   (beat_bytes)
  );

  slice_rotate u_rotate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_data        (beat_data),
    .in_payload     (beat_payload),
    .in_end         (beat_end),
    .in_flush       (beat_flush),
    .in_row         (beat_row),
    .in_offset      (beat_offset),
    .in_count       (beat_count),
    .in_slot        (beat_slot),
    .in_bytes       (beat_bytes),
    .ahead_valid    (ahead_valid),
    .ahead_row      (ahead_row),
    .out_data       (rotated_data),
    .out_payload    (rotated_payload),
    .out_end        (rotated_end),
    .out_flush      (rotated_flush),
    .out_spill      (rotated_spill),
    .out_row        (rotated_row),
    .out_cover_high (rotated_cover_high),
    .out_cover_low  (rotated_cover_low),
    .out_slot       (rotated_slot),
    .out_bytes      (rotated_bytes)
  );

  slice_combine u_combine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .admit         (admit),
    .ingress_valid (beat_payload | beat_flush),
    .ingress_bank  (beat_row[1:0]),
    .ahead_valid   (ahead_valid),
    .ahead_row     (ahead_row),
    .in_data       (rotated_data),
    .in_payload    (rotated_payload),
    .in_end        (rotated_end),
    .in_flush      (rotated_flush),
    .in_spill      (rotated_spill),
    .in_row        (rotated_row),
    .in_cover_high (rotated_cover_high),
    .in_cover_low  (rotated_cover_low),
    .in_slot       (rotated_slot),
    .in_bytes      (rotated_bytes),
    .upd_valid     (upd_valid),
    .upd_slot      (upd_slot),
    .upd_bytes     (upd_bytes),
    .ro_valid      (ro_valid),
    .ro_row        (ro_row),
    .ro_start      (ro_start),
    .ro_grant      (ro_grant),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_keep     (bank_keep)
  );

  slice_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_ce     (bank_ce[1:0]),
    .req_we     (bank_we[0]),
    .req_addr   (bank_addr[7:0]),
    .write_data (bank_wdata[255:0]),
    .write_keep (bank_keep[31:0]),
    .read_data  (bank_rdata[255:0])
  );

  slice_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_ce     (bank_ce[3:2]),
    .req_we     (bank_we[1]),
    .req_addr   (bank_addr[15:8]),
    .write_data (bank_wdata[511:256]),
    .write_keep (bank_keep[63:32]),
    .read_data  (bank_rdata[511:256])
  );

  slice_bank u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_ce     (bank_ce[5:4]),
    .req_we     (bank_we[2]),
    .req_addr   (bank_addr[23:16]),
    .write_data (bank_wdata[767:512]),
    .write_keep (bank_keep[95:64]),
    .read_data  (bank_rdata[767:512])
  );

  slice_bank u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_ce     (bank_ce[7:6]),
    .req_we     (bank_we[3]),
    .req_addr   (bank_addr[31:24]),
    .write_data (bank_wdata[1023:768]),
    .write_keep (bank_keep[127:96]),
    .read_data  (bank_rdata[1023:768])
  );

  slice_readout u_readout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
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
    .ro_valid   (ro_valid),
    .ro_row     (ro_row),
    .ro_start   (ro_start),
    .ro_grant   (ro_grant),
    .bank_data  (bank_rdata)
  );

endmodule
