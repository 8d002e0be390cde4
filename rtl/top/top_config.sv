module top_config #(
  parameter logic [3:0] QUEUE_ENABLE_RESET = 4'h0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frag_valid,
  input  logic         frag_ready,
  input  logic [45:0]  frag_header,
  input  logic [62:0]  frag_word,
  input  logic         frag_last,

  output logic         post_valid,
  output logic [7:0]   post_slot,
  output logic [1:0]   post_queue,
  output logic [1:0]   post_home,
  output logic [9:0]   post_row,
  output logic [13:0]  post_length,
  output logic [62:0]  post_word,

  output logic [3:0]   queue_enable
);

  localparam logic [7:0] TYPE_POST = 8'h02;
  localparam logic [7:0] TYPE_WRITE = 8'h03;
  localparam logic [7:0] QUEUE_ENABLE_ADDRESS = 8'h00;

  logic        in_packet;
  logic        fire;
  logic        header;
  logic [15:0] length_field;
  logic        length_legal;
  logic        write_valid;

  assign fire = frag_valid & frag_ready;
  assign header = fire & ~in_packet;
  assign length_field = frag_header[45:30];
  assign length_legal = (length_field != '0) & (length_field <= 16'd8192);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      post_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (fire) begin
        in_packet <= ~frag_last;
      end
      post_valid <= header & (frag_header[7:0] == TYPE_POST) & length_legal;
      write_valid <= header & (frag_header[7:0] == TYPE_WRITE);
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    post_slot <= frag_header[15:8];
    post_queue <= frag_header[17:16];
    post_home <= frag_header[19:18];
    post_row <= frag_header[29:20];
    post_length <= length_field[13:0];
    post_word <= frag_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_enable <= QUEUE_ENABLE_RESET;
    end else if (write_valid && post_slot == QUEUE_ENABLE_ADDRESS) begin
      queue_enable <= post_length[3:0];
    end
  end

endmodule
