module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0]  words [256];
  string        path;
  int unsigned  epoch = 0;
  bit           faulty = 0;
  int unsigned  decoder_seen = 0;
  bit           misdecoded = 0;

  initial path = $sformatf("%m");

  function automatic logic [63:0] stored(logic [7:0] address);
    logic [63:0] word;
    word = words[address];
    if (faulty && int'(address) == tss_tb_pkg::stuck_row)
      word[tss_tb_pkg::stuck_bit] = tss_tb_pkg::stuck_value;
    return word;
  endfunction

  function automatic logic [7:0] word_address(logic [7:0] address);
    if (misdecoded && int'(address) == tss_tb_pkg::decoder_address)
      return 8'(tss_tb_pkg::decoder_target);
    return address;
  endfunction

  always @(posedge clk) begin
    if (epoch != tss_tb_pkg::stuck_epoch) begin
      epoch = tss_tb_pkg::stuck_epoch;
      faulty = tss_tb_pkg::stuck_here(path, 64);
    end
    if (decoder_seen != tss_tb_pkg::decoder_epoch) begin
      decoder_seen = tss_tb_pkg::decoder_epoch;
      misdecoded = tss_tb_pkg::decoder_here(path, 64);
    end
    if (ce_in === 1'b1) begin
      rd_out <= stored(word_address(addr_in));
      if (we_in === 1'b1)
        words[word_address(addr_in)] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
