module top_doorbell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist,

  input  logic        release_valid,
  input  logic [1:0]  release_queue,
  input  logic        release_error,

  input  logic        word_read_valid,
  input  logic [1:0]  word_read_queue,
  input  logic [62:0] read_word,
  input  logic [3:0]  head_from_post,
  input  logic [62:0] post_word,

  output logic        doorbell_space,

  output logic        db_valid,
  input  logic        db_ready,
  output logic [63:0] db_data
);

  // word read in flight
  logic       read_arrived;
  logic [1:0] read_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_arrived <= 1'b0;
    end else begin
      read_arrived <= word_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_queue <= word_read_queue;
  end

  // head words
  logic [251:0] head_word;

  for (genvar q = 0; q < 4; q++) begin : g_head
    logic        word_clk;
    logic        from_read;
    logic [62:0] word;

    assign from_read = read_arrived & (read_queue == 2'(q));

    tss_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (head_from_post[q] | from_read),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= head_from_post[q] ? post_word : read_word;
    end

    assign head_word[63*q +: 63] = word;
  end

  logic [62:0] release_word;

  assign release_word = (read_arrived && read_queue == release_queue) ? read_word : head_word[63*release_queue +: 63];

  // output register and two hold entries
  logic        out_fire;
  logic        out_load;
  logic [1:0]  held;
  logic        hold_write;
  logic        hold_read;
  logic [63:0] hold_head;
  logic [63:0] out_next;
  logic [63:0] hold_word [2];
  logic        out_clk;
  logic        out_valid;

  assign out_fire = out_valid & db_ready;
  assign out_load = ~out_valid | out_fire;
  assign hold_read = out_load & |held;
  assign hold_write = release_valid & (~out_load | |held);
  assign doorbell_space = ({1'b0, held} + {2'b00, out_valid} + {2'b00, release_valid}) < 3'd3;

  logic       hold_index;
  logic       hold_write_index;

  assign hold_head = hold_word[hold_index];
  assign out_next = |held ? hold_head : {release_error, release_word};

  for (genvar e = 0; e < 2; e++) begin : g_hold
    logic        hold_clk;
    logic [63:0] word;

    tss_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_write & (hold_write_index == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= {release_error, release_word};
    end

    assign hold_word[e] = word;
  end

  tss_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load & (|held | release_valid)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    db_data <= out_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      held <= '0;
      hold_index <= 1'b0;
      hold_write_index <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= |held | release_valid;
      end
      held <= held + {1'b0, hold_write} - {1'b0, hold_read};
      hold_index <= hold_index ^ hold_read;
      hold_write_index <= hold_write_index ^ hold_write;
    end
  end

  assign db_valid = out_valid & ~mbist;

endmodule
