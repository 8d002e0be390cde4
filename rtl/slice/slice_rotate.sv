module slice_rotate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] in_data,
  input  logic         in_payload,
  input  logic         in_end,
  input  logic         in_flush,
  input  logic [9:0]   in_row,
  input  logic [4:0]   in_offset,
  input  logic [5:0]   in_count,
  input  logic [7:0]   in_slot,
  input  logic [13:0]  in_bytes,

  output logic         ahead_valid,
  output logic [9:0]   ahead_row,

  output logic [255:0] out_data,
  output logic         out_payload,
  output logic         out_end,
  output logic         out_flush,
  output logic         out_spill,
  output logic [9:0]   out_row,
  output logic [31:0]  out_cover_high,
  output logic [31:0]  out_cover_low,
  output logic [7:0]   out_slot,
  output logic [13:0]  out_bytes
);

  logic [255:0] word_rotated;
  logic [255:0] byte_rotated;

  logic         first_payload_q;
  logic         first_end_q;
  logic         first_flush_q;
  logic [9:0]   first_row_q;
  logic [4:0]   first_offset_q;
  logic [5:0]   first_column_q;
  logic [7:0]   first_slot_q;
  logic [13:0]  first_bytes_q;
  logic [255:0] first_data_q;
  logic         first_clk;

  logic         second_clk;

  // rotation by whole words
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_rotated[32*w +: 32] = in_data[32*((w - int'(in_offset[4:2])) & 7) +: 32];
    end
  end

  tss_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_payload),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data_q <= word_rotated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_payload_q <= 1'b0;
      first_end_q     <= 1'b0;
      first_flush_q   <= 1'b0;
    end else begin
      first_payload_q <= in_payload;
      first_end_q     <= in_end;
      first_flush_q   <= in_flush;
    end
  end

  always_ff @(posedge clk) begin
    first_row_q    <= in_row;
    first_offset_q <= in_offset;
    first_column_q <= {1'b0, in_offset} + in_count;
    first_slot_q   <= in_slot;
    first_bytes_q  <= in_bytes;
  end

  assign ahead_valid = first_payload_q | first_flush_q;
  assign ahead_row   = first_row_q;

  // rotation by bytes within a word
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      byte_rotated[8*c +: 8] = first_data_q[8*((c - int'(first_offset_q[1:0])) & 31) +: 8];
    end
  end

  // byte lanes of this row and of the next
  tss_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_payload_q),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= byte_rotated;
    for (int c = 0; c < 32; c++) begin
      out_cover_high[c] <= (6'(c) >= {1'b0, first_offset_q}) & (6'(c) < first_column_q);
      out_cover_low[c]  <= 6'(c + 32) < first_column_q;
    end
    out_spill <= first_column_q > 6'd32;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_payload <= 1'b0;
      out_end     <= 1'b0;
      out_flush   <= 1'b0;
    end else begin
      out_payload <= first_payload_q;
      out_end     <= first_end_q;
      out_flush   <= first_flush_q;
    end
  end

  always_ff @(posedge clk) begin
    out_row   <= first_row_q;
    out_slot  <= first_slot_q;
    out_bytes <= first_bytes_q;
  end

endmodule
