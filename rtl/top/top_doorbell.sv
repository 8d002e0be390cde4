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

  // the read issued last cycle delivers its word now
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

  // output buffer, three entries so that one doorbell a cycle passes with one in the release register
  logic [1:0]  count;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [191:0] entry;
  logic        push;
  logic        pop;

  assign push = release_valid;
  assign pop = db_valid & db_ready;
  assign doorbell_space = ({1'b0, count} + {2'b00, release_valid}) < 3'd3;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] doorbell;

    tss_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      doorbell <= {release_error, release_word};
    end

    assign entry[64*e +: 64] = doorbell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  assign db_valid = (count != '0) & ~mbist;
  assign db_data = (read_index == 2'd0) ? entry[63:0] : (read_index == 2'd1) ? entry[127:64] : entry[191:128];

endmodule
