module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] words [256];
  string        path;
  int unsigned  epoch = 0;
  bit           faulty = 0;

  initial path = $sformatf("%m");

  function automatic logic [127:0] stored(logic [7:0] address);
    logic [127:0] word;
    word = words[address];
    if (faulty && int'(address) == tss_tb_pkg::stuck_row)
      word[tss_tb_pkg::stuck_bit] = tss_tb_pkg::stuck_value;
    return word;
  endfunction

  always @(posedge clk) begin
    if (epoch != tss_tb_pkg::stuck_epoch) begin
      epoch = tss_tb_pkg::stuck_epoch;
      faulty = tss_tb_pkg::stuck_here(path, 128);
    end
    if (ce_in === 1'b1) begin
      rd_out <= stored(addr_in);
      if (we_in === 1'b1)
        words[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
