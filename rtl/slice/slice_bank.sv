module slice_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   req_ce,
  input  logic         req_we,
  input  logic [7:0]   req_addr,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_keep,

  output logic [255:0] read_data
);

  logic [1:0]   ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         read_pending_q;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic [255:0] capture_q;
  logic         capture_clk;

  // macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q           <= 2'b00;
      we_q           <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      ce_q           <= req_ce;
      we_q           <= req_we;
      read_pending_q <= ce_q[0] & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|req_ce) begin
      addr_q <= req_addr;
    end
  end

  // bytes marked keep come from the row just read, which completes a merge
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      macro_wdata[8*c +: 8] = write_keep[c] ? capture_q[8*c +: 8] : write_data[8*c +: 8];
    end
  end

  tss_sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (macro_wdata[127:0]),
    .rdata (macro_rdata[127:0])
  );

  tss_sram_256x128 u_sram_hi (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (macro_wdata[255:128]),
    .rdata (macro_rdata[255:128])
  );

  // read capture
  tss_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= macro_rdata;
  end

  assign read_data = capture_q;

endmodule
