module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sw_rst_n,
  input  logic       pwr_iso_en,
  input  logic       mbist_en,

  output logic       block_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       switched_on,
  output logic       mbist
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  logic rst_sync;
  logic sw_sync;

  tss_sync u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  tss_sync u_sync_sw (
    .clk (clk),
    .d   (sw_rst_n),
    .q   (sw_sync)
  );

  // reset pipeline, slices 0 and 1
  logic rst_stage;

  always_ff @(posedge clk) begin
    block_rst_n <= rst_sync;
    rst_stage <= rst_sync;
    slice_rst_n[1:0] <= {2{rst_stage}};
  end

  // switched slice hold
  logic       iso;
  logic       hold;
  logic [4:0] hold_count;
  logic       switched_stage;

  assign hold = iso | ~sw_sync;
  assign switched_on = ~hold;

  always_ff @(posedge clk) begin
    iso <= pwr_iso_en;
    if (hold) begin
      hold_count <= '0;
    end else if (!rst_sync) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != HOLD_CYCLES) begin
      hold_count <= hold_count + 5'd1;
    end
    switched_stage <= rst_sync & ~hold & (hold_count == HOLD_CYCLES);
    slice_rst_n[3:2] <= {2{switched_stage}};
  end

  always_ff @(posedge clk) begin
    if (!block_rst_n) begin
      mbist <= 1'b0;
    end else begin
      mbist <= mbist_en;
    end
  end

endmodule
