module top_desc (
  input  logic         clk,
  input  logic         mbist_busy,

  input  logic         word_read_valid,
  input  logic [7:0]   word_read_slot,
  input  logic         word_read_bank,
  output logic [62:0]  read_word,

  input  logic [62:0]  config_post_word,
  input  logic         post_valid,
  input  logic [7:0]   post_slot,
  output logic         post_bank,
  output logic [62:0]  post_word,

  input  logic [1:0]   bist_desc_ce,
  input  logic [1:0]   bist_desc_we,
  input  logic [7:0]   bist_desc_addr,
  input  logic [63:0]  bist_desc_wdata,
  output logic [127:0] bist_desc_rdata
);

  always_ff @(posedge clk) begin
    post_word <= config_post_word;
  end

  // a post writes the macro that the head read leaves free
  assign post_bank = word_read_valid & ~word_read_bank;

  logic [63:0] rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       read_here;
    logic       write_here;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic [63:0] wdata;

    assign read_here = word_read_valid & (word_read_bank == 1'(m));
    assign write_here = post_valid & (post_bank == 1'(m));
    assign ce = mbist_busy ? bist_desc_ce[m] : read_here | write_here;
    assign we = mbist_busy ? bist_desc_we[m] : write_here;
    assign addr = mbist_busy ? bist_desc_addr : (read_here ? word_read_slot : post_slot);
    assign wdata = mbist_busy ? bist_desc_wdata : {1'b0, post_word};

    tss_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[m])
    );
  end

  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= word_read_bank;
  end

  assign read_word = read_bank ? rdata[1][62:0] : rdata[0][62:0];
  assign bist_desc_rdata = {rdata[1], rdata[0]};

endmodule
