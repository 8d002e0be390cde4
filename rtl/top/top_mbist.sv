module top_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  input  logic [3:0]    slice_enable,
  output logic [3:0]    bist_frag_valid,
  output logic [1023:0] bist_frag_data,
  output logic [3:0]    bist_frag_last,
  input  logic [3:0]    bist_frag_ready,
  output logic [3:0]    bist_cmd_valid,
  output logic [39:0]   bist_cmd_row,
  output logic [55:0]   bist_cmd_bytes,
  input  logic [3:0]    bist_cmd_ready,
  input  logic [3:0]    bist_rdo_valid,
  input  logic [1023:0] bist_rdo_data,
  input  logic [3:0]    bist_rdo_last,
  output logic [3:0]    bist_rdo_ready,
  output logic [1:0]    bist_desc_ce,
  output logic [1:0]    bist_desc_we,
  output logic [7:0]    bist_desc_addr,
  output logic [63:0]   bist_desc_wdata,
  input  logic [127:0]  bist_desc_rdata,
  output logic          mbist_busy,
  output logic          mbist_done,
  output logic [4:0]    mbist_fail
);

  localparam logic [13:0] FRAGMENT_BYTES = 14'd8192;
  localparam logic [13:0] ROW_BYTES = 14'd32;

  typedef enum logic [2:0] {
    SLICE_IDLE,
    SLICE_WRITE,
    SLICE_DRAIN,
    SLICE_READ,
    SLICE_DONE
  } slice_state_t;

  // A background holds one value on every even bit and its inverse on every
  // odd bit, so each half of the word is reduced on its own.
  function automatic logic pattern_mismatch(input logic [63:0] word, input logic even_value);
    logic [31:0] even_bits;
    logic [31:0] odd_bits;
    for (int i = 0; i < 32; i++) begin
      even_bits[i] = word[2*i];
      odd_bits[i] = word[2*i+1];
    end
    if (even_value) begin
      return ~&even_bits | |odd_bits;
    end
    return |even_bits | ~&odd_bits;
  endfunction

  // Bits 1 to 9 of every 64-bit group of a staging row are inverted where the same bits of
  // the row number are 1, so no two rows of a slice hold the same word and a decoder fault
  // reads another row's mark. Bit 0 stays plain, since the row's own bit 0 sets the background.
  function automatic logic [63:0] row_mark(input logic [9:0] row);
    return {54'd0, row[9:1], 1'b0};
  endfunction

  // start and result
  logic       started;
  logic       start;
  logic [3:0] slice_finished;
  logic       desc_finished;
  logic       all_finished;
  logic [3:0] slice_fail;
  logic       desc_fail;

  assign start = mbist_en & ~started;
  assign all_finished = started & (&slice_finished) & desc_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      if (start) begin
        started <= 1'b1;
        mbist_busy <= 1'b1;
      end
      if (all_finished) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  assign mbist_fail = {desc_fail, slice_fail};

  // slices
  for (genvar s = 0; s < 4; s++) begin : g_slice
    slice_state_t state;
    logic         complement;
    logic [9:0]   send_row;
    logic [9:0]   receive_row;
    logic [8:0]   idle_cycles;
    logic         frag_valid;
    logic         frag_last;
    logic         frag_header;
    logic         frag_even;
    logic         frag_odd;
    logic [255:0] frag_header_word;
    logic [63:0]  frag_mark;
    logic         cmd_valid;
    logic         rdo_ready;
    logic         frag_fire;
    logic         cmd_fire;
    logic         rdo_fire;
    logic         stalled;
    logic [255:0] rdo_word;
    logic         expect_even;
    logic         expect_last;
    logic [9:0]   expect_row;
    logic         compare_valid;
    logic [3:0]   group_bad;
    logic         last_bad;
    logic         fail;

    assign frag_fire = frag_valid & bist_frag_ready[s];
    assign cmd_fire = cmd_valid & bist_cmd_ready[s];
    assign rdo_fire = rdo_ready & bist_rdo_valid[s];
    assign stalled = idle_cycles[8];

    // sequencer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLICE_IDLE;
        complement <= 1'b0;
        send_row <= '0;
        receive_row <= '0;
        frag_valid <= 1'b0;
        frag_last <= 1'b0;
        frag_header <= 1'b0;
        frag_even <= 1'b0;
        frag_odd <= 1'b0;
        cmd_valid <= 1'b0;
        rdo_ready <= 1'b0;
      end else begin
        case (state)
          SLICE_IDLE: begin
            if (start) begin
              if (slice_enable[s]) begin
                state <= SLICE_WRITE;
                frag_valid <= 1'b1;
                frag_header <= 1'b1;
              end else begin
                state <= SLICE_DONE;
              end
            end
          end

          SLICE_WRITE: begin
            if (stalled) begin
              state <= SLICE_DONE;
              frag_valid <= 1'b0;
            end else if (frag_fire && frag_header) begin
              frag_header <= 1'b0;
              frag_even <= ~complement;
              frag_odd <= complement;
            end else if (frag_fire) begin
              send_row <= send_row + 10'd1;
              frag_even <= ~frag_even;
              frag_odd <= ~frag_odd;
              frag_last <= send_row[7:0] == 8'hfe;
              if (frag_last) begin
                frag_header <= 1'b1;
                frag_even <= 1'b0;
                frag_odd <= 1'b0;
              end
              if (frag_last && send_row[9:8] == 2'd3) begin
                state <= SLICE_DRAIN;
                frag_valid <= 1'b0;
              end
            end
          end

          SLICE_DRAIN: begin
            if (idle_cycles[6]) begin
              state <= SLICE_READ;
              send_row <= {10{complement}};
              receive_row <= '0;
              cmd_valid <= 1'b1;
              rdo_ready <= 1'b1;
            end
          end

          SLICE_READ: begin
            if (stalled) begin
              state <= SLICE_DONE;
              cmd_valid <= 1'b0;
              rdo_ready <= 1'b0;
            end else begin
              if (cmd_fire && complement) begin
                send_row <= send_row - 10'd1;
                if (send_row == 10'd0) begin
                  cmd_valid <= 1'b0;
                end
              end
              if (cmd_fire && !complement) begin
                send_row[9:8] <= send_row[9:8] + 2'd1;
                if (send_row[9:8] == 2'd3) begin
                  cmd_valid <= 1'b0;
                end
              end

              if (rdo_fire) begin
                receive_row <= receive_row + 10'd1;
              end
              if (rdo_fire && receive_row == 10'h3ff) begin
                rdo_ready <= 1'b0;
                if (complement) begin
                  state <= SLICE_DONE;
                end else begin
                  state <= SLICE_WRITE;
                  complement <= 1'b1;
                  send_row <= '0;
                  frag_valid <= 1'b1;
                  frag_header <= 1'b1;
                end
              end
            end
          end

          default: begin
          end
        endcase
      end
    end

    // Cycles without a transfer time both the write drain (bit 6, so reads
    // start 65 cycles after the last fragment beat) and the stall limit (bit 8).
    // A slice that moves nothing for 256 cycles is failed and released, so that
    // a slice isolated or hung during the run cannot keep BIST from ending.
    always_ff @(posedge clk) begin
      if (!rst_n || start || frag_fire || cmd_fire || rdo_fire) begin
        idle_cycles <= '0;
      end else if (!stalled) begin
        idle_cycles <= idle_cycles + 9'd1;
      end
    end

    // fragment beat
    always_comb begin
      frag_header_word = '0;
      if (frag_header) begin
        frag_header_word[7:0] = 8'h01;
        frag_header_word[30:16] = {send_row[9:8], 13'd0};
        frag_header_word[47:32] = {2'b00, FRAGMENT_BYTES};
      end
    end

    assign bist_frag_valid[s] = frag_valid;
    assign bist_frag_last[s] = frag_last;
    assign frag_mark = frag_header ? 64'd0 : row_mark(send_row);
    assign bist_frag_data[256*s +: 256] = ({128{frag_odd, frag_even}} ^ {4{frag_mark}}) | frag_header_word;

    // read-out command
    assign bist_cmd_valid[s] = cmd_valid;
    assign bist_cmd_row[10*s +: 10] = send_row;
    assign bist_cmd_bytes[14*s +: 14] = complement ? ROW_BYTES : FRAGMENT_BYTES;
    assign bist_rdo_ready[s] = rdo_ready;

    // Beat k of either read element holds even bits of ~k[0], as the ascending
    // read starts on row 0 and the complemented descending one on row 1023.
    assign rdo_word = bist_rdo_data[256*s +: 256];
    assign expect_even = ~receive_row[0];
    assign expect_last = complement | (receive_row[7:0] == 8'hff);
    assign expect_row = complement ? ~receive_row : receive_row;

    // compare stage
    always_ff @(posedge clk) begin
      for (int g = 0; g < 4; g++) begin
        group_bad[g] <= pattern_mismatch(rdo_word[64*g +: 64] ^ row_mark(expect_row), expect_even);
      end
      last_bad <= bist_rdo_last[s] ^ expect_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        compare_valid <= 1'b0;
      end else begin
        compare_valid <= rdo_fire;
      end
    end

    // sticky result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail <= 1'b0;
      end else if (compare_valid && (|group_bad || last_bad)) begin
        fail <= 1'b1;
      end else if (stalled && (state == SLICE_WRITE || state == SLICE_READ)) begin
        fail <= 1'b1;
      end
    end

    assign slice_fail[s] = fail;
    assign slice_finished[s] = state == SLICE_DONE && !compare_valid;
  end

  // descriptor memories, march c-
  logic [2:0] desc_element;
  logic [7:0] desc_addr;
  logic       desc_ce;
  logic       desc_write;
  logic       desc_even;
  logic       desc_down;
  logic       desc_pair;
  logic       desc_last_op;
  logic [2:0] next_element;
  logic [7:0] next_addr;
  logic       next_write;
  logic       next_value;
  logic       desc_check;
  logic       desc_expect_even;
  logic       desc_compare_valid;
  logic [1:0] desc_word_bad;

  assign desc_down = desc_element == 3'd3 || desc_element == 3'd4;
  assign desc_pair = desc_element != 3'd0 && desc_element != 3'd5;
  assign desc_last_op = (desc_down ? desc_addr == 8'h00 : desc_addr == 8'hff) && (desc_write || !desc_pair);

  // next operation
  always_comb begin
    next_element = desc_element;
    next_addr = desc_addr;
    next_write = desc_element == 3'd0;
    if (desc_last_op) begin
      next_element = desc_element + 3'd1;
      next_addr = (next_element == 3'd3 || next_element == 3'd4) ? 8'hff : 8'h00;
      next_write = 1'b0;
    end else if (desc_pair && !desc_write) begin
      next_write = 1'b1;
    end else if (desc_down) begin
      next_addr = desc_addr - 8'd1;
    end else begin
      next_addr = desc_addr + 8'd1;
    end
  end

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse, and the
  // background of word a holds 0x55 bytes for 0 when a is even.
  assign next_value = next_write ? next_element[0] : ~next_element[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_element <= 3'd0;
      desc_addr <= 8'd0;
      desc_ce <= 1'b0;
      desc_write <= 1'b0;
      desc_even <= 1'b0;
    end else if (start) begin
      desc_ce <= 1'b1;
      desc_write <= 1'b1;
      desc_even <= 1'b1;
    end else if (desc_ce) begin
      desc_element <= next_element;
      desc_addr <= next_addr;
      desc_ce <= next_element != 3'd6;
      desc_write <= next_write;
      desc_even <= ~next_addr[0] ^ next_value;
    end
  end

  assign bist_desc_ce = {2{desc_ce}};
  assign bist_desc_we = {2{desc_write}};
  assign bist_desc_addr = desc_addr;
  assign bist_desc_wdata = {32{~desc_even, desc_even}};

  // The word read on one edge appears on the next, so the expected value is
  // held one cycle before the compare stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_check <= 1'b0;
      desc_compare_valid <= 1'b0;
    end else begin
      desc_check <= desc_ce & ~desc_write;
      desc_compare_valid <= desc_check;
    end
  end

  always_ff @(posedge clk) begin
    desc_expect_even <= desc_even;
    desc_word_bad[0] <= pattern_mismatch(bist_desc_rdata[63:0], desc_expect_even);
    desc_word_bad[1] <= pattern_mismatch(bist_desc_rdata[127:64], desc_expect_even);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_fail <= 1'b0;
    end else if (desc_compare_valid && |desc_word_bad) begin
      desc_fail <= 1'b1;
    end
  end

  assign desc_finished = desc_element == 3'd6 && !desc_check && !desc_compare_valid;

endmodule
