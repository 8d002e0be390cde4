module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int WINDOW = 256;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // shift mode: scan_en high, and at the top test_mode high with scan_clk as the clock
`ifdef TSS_TOP
  tss_top dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .sw_rst_n   (1'b1),
    .pwr_iso_en (1'b0),
    .mbist_en   (1'b0),
    .scan_clk   (clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tss_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clk = ~clk;

  int  longest = 0;
  int  shortest = 0;
  int  shifts;
  bit  sent [CHAINS][];
  int  arrival [CHAINS];
  bit  inverted [CHAINS];
  int  wrong [CHAINS];
  int  unknown [CHAINS];

  initial begin
    int errors;
    int delivered;
    int seed;
    errors = 0;
    delivered = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shortest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[c]) begin
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
      if (CHAIN_LENGTH[c] < shortest)
        shortest = CHAIN_LENGTH[c];
    end
    shifts = longest + WINDOW;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[shifts + 2];
      arrival[c] = -1;
      wrong[c] = 0;
      unknown[c] = 0;
      sent[c][1] = $urandom_range(1);
      scan_in[c] = sent[c][1];
    end

    // Every flop starts unknown, so the first known bit at scan_out is the first bit shifted
    // in, and the edge that brings it gives the chain's length.
    for (int edge_index = 1; edge_index <= shifts; edge_index++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (arrival[c] < 0 && !$isunknown(scan_out[c])) begin
          arrival[c] = edge_index;
          inverted[c] = scan_out[c] != sent[c][1];
        end
        if (arrival[c] >= 0) begin
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if ((scan_out[c] ^ inverted[c]) != sent[c][edge_index - arrival[c] + 1])
            wrong[c]++;
        end
        sent[c][edge_index + 1] = $urandom_range(1);
        scan_in[c] = sent[c][edge_index + 1];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      automatic int checked = arrival[c] < 0 ? 0 : shifts - arrival[c] + 1;
      automatic string verdict = "ok";
      if (arrival[c] < 0)
        verdict = $sformatf("nothing delivered in %0d shifts", shifts);
      else if (arrival[c] != CHAIN_LENGTH[c])
        verdict = $sformatf("length %0d, netlist traces %0d", arrival[c], CHAIN_LENGTH[c]);
      else if (inverted[c] != CHAIN_INVERTS[c])
        verdict = $sformatf("parity %s, netlist traces %s", inverted[c] ? "inverted" : "true",
                            CHAIN_INVERTS[c] ? "inverted" : "true");
      else if (wrong[c] != 0 || unknown[c] != 0)
        verdict = $sformatf("%0d bits wrong and %0d unknown", wrong[c], unknown[c]);
      else if (checked < WINDOW)
        verdict = $sformatf("only %0d bits checked", checked);
      if (verdict != "ok")
        errors++;
      else
        delivered += arrival[c];
      $display("chain %0d: %0d shifts, %s, %0d bits checked: %s", c, arrival[c],
               inverted[c] ? "inverted" : "true", checked, verdict);
    end
    if (errors == 0 && delivered != TOTAL_FLOPS) begin
      $display("chains deliver %0d flops, the netlist holds %0d scan flops", delivered, TOTAL_FLOPS);
      errors++;
    end
    if (errors != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d flops in all, %0d shifts", CHAINS, shortest, longest,
             delivered, shifts);
    $finish;
  end

endmodule
