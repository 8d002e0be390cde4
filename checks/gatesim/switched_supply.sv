package switched_supply_pkg;

  // VDD_SW, and the isolation enable as the slices see it
  bit vdd_sw_on = 1'b1;
  bit isolated = 1'b0;

endpackage

// An unpowered slice sees unknown inputs, its clock among them, so its registers lose their
// state. Its outputs are unknown for as long as the isolation enable is high.
module tss_slice_switched (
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

  import switched_supply_pkg::*;

  wire         slice_frag_ready;
  wire         slice_upd_valid;
  wire [7:0]   slice_upd_slot;
  wire [13:0]  slice_upd_bytes;
  wire         slice_cmd_credit;
  wire         slice_done_valid;
  wire [7:0]   slice_done_slot;
  wire         slice_rdo_valid;
  wire [255:0] slice_rdo_data;
  wire         slice_rdo_last;
  wire [7:0]   slice_rdo_slot;
  wire [5:0]   slice_rdo_bytes;
  wire [7:0]   slice_scan_out;

  tss_slice u_slice (
    .clk        (vdd_sw_on ? clk : 1'bx),
    .rst_n      (vdd_sw_on ? rst_n : 1'bx),
    .frag_valid (vdd_sw_on ? frag_valid : 1'bx),
    .frag_ready (slice_frag_ready),
    .frag_data  (vdd_sw_on ? frag_data : {256{1'bx}}),
    .frag_last  (vdd_sw_on ? frag_last : 1'bx),
    .upd_valid  (slice_upd_valid),
    .upd_slot   (slice_upd_slot),
    .upd_bytes  (slice_upd_bytes),
    .cmd_valid  (vdd_sw_on ? cmd_valid : 1'bx),
    .cmd_slot   (vdd_sw_on ? cmd_slot : 8'bx),
    .cmd_row    (vdd_sw_on ? cmd_row : 10'bx),
    .cmd_bytes  (vdd_sw_on ? cmd_bytes : 14'bx),
    .cmd_credit (slice_cmd_credit),
    .done_valid (slice_done_valid),
    .done_slot  (slice_done_slot),
    .rdo_valid  (slice_rdo_valid),
    .rdo_ready  (vdd_sw_on ? rdo_ready : 1'bx),
    .rdo_data   (slice_rdo_data),
    .rdo_last   (slice_rdo_last),
    .rdo_slot   (slice_rdo_slot),
    .rdo_bytes  (slice_rdo_bytes),
    .scan_en    (vdd_sw_on ? scan_en : 1'bx),
    .scan_in    (vdd_sw_on ? scan_in : 8'bx),
    .scan_out   (slice_scan_out)
  );

  assign frag_ready = isolated ? 1'bx : slice_frag_ready;
  assign upd_valid = isolated ? 1'bx : slice_upd_valid;
  assign upd_slot = isolated ? 8'bx : slice_upd_slot;
  assign upd_bytes = isolated ? 14'bx : slice_upd_bytes;
  assign cmd_credit = isolated ? 1'bx : slice_cmd_credit;
  assign done_valid = isolated ? 1'bx : slice_done_valid;
  assign done_slot = isolated ? 8'bx : slice_done_slot;
  assign rdo_valid = isolated ? 1'bx : slice_rdo_valid;
  assign rdo_data = isolated ? {256{1'bx}} : slice_rdo_data;
  assign rdo_last = isolated ? 1'bx : slice_rdo_last;
  assign rdo_slot = isolated ? 8'bx : slice_rdo_slot;
  assign rdo_bytes = isolated ? 6'bx : slice_rdo_bytes;
  assign scan_out = isolated ? 8'bx : slice_scan_out;

  // what BIST offers a slice that it must skip
  int offered_beats = 0;
  int offered_commands = 0;

  always @(posedge clk) begin
    if (!vdd_sw_on && frag_valid === 1'b1)
      offered_beats++;
    if (!vdd_sw_on && cmd_valid === 1'b1)
      offered_commands++;
  end

endmodule
