/* verilator lint_off UNUSEDPARAM */
module wde_lane #(
  parameter int LANE = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              ring_port_free,
  input  logic              ring_write,
  input  logic [31:0]       ring_word,
  output logic [8:0]        ring_free_words,
  input  logic              chunk_push,
  input  logic [5:0]        chunk_words,
  output logic              chunk_space,
  input  logic              table_write,
  input  logic [5:0]        table_rank,
  input  logic [7:0]        table_exponent,
  input  logic              canon_load,
  input  logic [9:0][10:0]  canon_limit,
  input  logic [9:0][5:0]   canon_offset,
  input  logic              advance,
  input  logic              advance_column,
  input  logic              advance_block_last,
  input  logic              advance_row_first,
  input  logic              advance_row_last,
  output logic              lane_ready,
  input  logic [7:0]        raw_byte,
  input  logic [15:0]       activation,
  output logic              psum_valid,
  output logic [3:0][31:0]  psum,
  output logic              lane_busy,
  output logic              decode_error,
  output logic              chunk_overrun
);

  logic gated_clk;
  logic clock_enable;

  // canonical decode registers
  logic [9:0][10:0] limit;
  logic [9:0][5:0]  offset;

  // exponent ring
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  word_pointer;
  logic        ring_read;
  logic        ring_read_head;
  logic [7:0]  read_address;
  logic        land_word;
  logic        land_head;
  logic        write_accept;
  logic [31:0] ring_data;

  // chunk lengths
  logic [3:0][5:0] chunk_length;
  logic [1:0]      chunk_head;
  logic [2:0]      chunk_count;
  logic            chunk_known;
  logic [5:0]      next_length;
  logic [8:0]      chunk_end;
  logic [5:0]      words_left;
  logic [5:0]      words_ahead;

  // bit buffer
  logic [2:0][31:0] buffer_word;
  logic [1:0]       buffer_count;
  logic [41:0]      bit_select;
  logic [31:0]      word_select;
  logic             word_done;
  logic [31:0]      head_word;
  logic             head_valid;
  logic             overrun;

  // decode
  logic        consume;
  logic        switch_chunk;
  logic [63:0] window_source;
  logic [9:0]  window;
  logic [9:0]  window_mask;
  logic [9:0]  below;
  logic [9:0]  code_length;
  logic [41:0] next_select;
  logic [9:0]  code_fits;
  logic        overrun_now;
  logic        padded_match;

  // rank stage
  logic        rank_valid;
  logic        rank_column;
  logic        rank_zero;
  logic        rank_row_first;
  logic        rank_row_last;
  logic [9:0]  rank_window;
  logic [9:0]  rank_length;
  logic [5:0]  rank_code;
  logic [5:0]  rank_offset;
  logic [5:0]  rank;
  logic        lookup_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] lookup_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup stage
  logic        lookup_valid;
  logic        lookup_column;
  logic        lookup_hit;
  logic        lookup_row_first;
  logic        lookup_row_last;

  // join stage
  logic        join_valid;
  logic        join_column;
  logic        join_row_first;
  logic        join_row_last;
  logic [7:0]  join_exponent;

  logic        mac_busy;

  // lane clock gate
  wde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // canonical decode registers
  always_ff @(posedge gated_clk) begin
    if (canon_load) begin
      limit <= canon_limit;
      offset <= canon_offset;
    end
  end

  // chunk length fifo
  // chunk_end is the ring pointer past the current chunk, or past the last one while no chunk
  // is known.
  logic       chunk_pop;
  logic       chunk_take;
  logic [5:0] end_step;

  assign chunk_known = chunk_count != 3'd0;
  assign next_length = chunk_length[chunk_head + 2'd1];
  assign switch_chunk = advance && advance_block_last;
  assign chunk_pop = switch_chunk && chunk_known;
  assign chunk_take = chunk_push && chunk_space;

  always_comb begin
    end_step = 6'd0;
    if (chunk_pop && (chunk_count > 3'd1)) begin
      end_step = next_length;
    end else if (chunk_take && (chunk_count == 3'(chunk_pop))) begin
      end_step = chunk_words;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_take) begin
      chunk_length[chunk_head + chunk_count[1:0]] <= chunk_words;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      chunk_head <= 2'd0;
      chunk_count <= 3'd0;
      chunk_space <= 1'b1;
      chunk_end <= 9'd0;
    end else begin
      chunk_head <= chunk_head + 2'(chunk_pop);
      chunk_count <= chunk_count - 3'(chunk_pop) + 3'(chunk_take);
      chunk_space <= (chunk_count - 3'(chunk_pop) + 3'(chunk_take)) != 3'd4;
      chunk_end <= chunk_end + 9'(end_step);
    end
  end

  // words of the chunk from buffer word 0 on
  logic [8:0] words_remaining;

  assign words_remaining = chunk_end - word_pointer;
  assign words_left = (words_remaining > 9'd63) ? 6'd0 : words_remaining[5:0];
  assign words_ahead = (word_done && (words_left != 6'd0)) ? words_left - 6'd1 : words_left;

  // bit position
  // the position is one-hot over the 42 offsets that a code can start at in buffer words 0 and 1,
  // so the window select is a single and-or level. a code that ends in word 1 leaves the position
  // past 31, and the spent word leaves the buffer in the next cycle, outside the loop.
  assign word_done = bit_select[41:32] != 10'd0;
  assign word_select = {bit_select[31:10], bit_select[9:0] | bit_select[41:32]};

  // window select
  assign window_source = {buffer_word[0], buffer_word[1]};

  always_comb begin
    window = 10'd0;
    for (int index = 0; index < 42; index++) begin
      window = window | ({10{bit_select[index]}} & window_source[63-index -: 10]);
    end
  end

  // length decode
  // LIM[L] is a multiple of 2^(10-L), so only the top L window bits are compared. the compare
  // is written as a tree because the carry chain that synthesis builds for < is too slow here.
  function automatic logic below_limit(input logic [10:0] value, input logic [10:0] bound);
    logic [15:0] less;
    logic [15:0] equal;
    less = {5'd0, ~value & bound};
    equal = {5'h1f, ~(value ^ bound)};
    for (int level = 0; level < 4; level++) begin
      for (int index = 0; index < (8 >> level); index++) begin
        less[index] = less[2*index+1] || (equal[2*index+1] && less[2*index]);
        equal[index] = equal[2*index+1] && equal[2*index];
      end
    end
    return less[0];
  endfunction

  for (genvar length = 1; length <= 10; length++) begin : g_compare
    assign below[length-1] = below_limit(11'({1'b0, window[9 -: length]}), 11'(limit[length-1][10 -: length+1]));
  end

  // limits never fall with length, so the compares form a thermometer. a window that matches
  // no length takes length 10.
  assign code_length[0] = below[0];
  for (genvar index = 1; index < 9; index++) begin : g_one_hot
    assign code_length[index] = below[index] && !below[index-1];
  end
  assign code_length[9] = !below[8];

  // next position
  for (genvar index = 0; index < 10; index++) begin : g_fits
    assign code_fits[index] = (words_ahead > 6'd1) || ((words_ahead == 6'd1) && (word_select[31-index:0] != '0));
    assign window_mask[9-index] = code_fits[index];
  end

  always_comb begin
    next_select = 42'd0;
    for (int index = 0; index < 10; index++) begin
      next_select = next_select | ({42{code_length[index]}} & (42'(word_select) << (index + 1)));
    end
  end

  assign consume = advance && advance_column && !overrun;
  assign overrun_now = consume && ((code_length & ~code_fits) != 10'd0);

  // the error flag reads the bits past the chunk end as zero, so that a code cut by the chunk end
  // flags the same whatever follows it in the buffer.
  assign padded_match = below_limit({1'b0, window & window_mask}, limit[9]);

  always_ff @(posedge gated_clk) begin
    if (rst || switch_chunk) begin
      bit_select <= 42'd1;
    end else if (consume) begin
      bit_select <= next_select;
    end else begin
      bit_select <= 42'(word_select);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || switch_chunk) begin
      overrun <= 1'b0;
    end else if (overrun_now) begin
      overrun <= 1'b1;
    end
  end

  // bit buffer
  logic [1:0] kept_count;
  logic       land_into_buffer;
  logic       head_into_buffer;

  assign kept_count = (word_done && (buffer_count != 2'd0)) ? buffer_count - 2'd1 : buffer_count;
  assign land_into_buffer = land_word && !switch_chunk;
  assign head_into_buffer = head_valid && (next_length != 6'd0) && (chunk_count > 3'd1);

  always_ff @(posedge gated_clk) begin
    if (switch_chunk) begin
      buffer_word[0] <= head_word;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (land_into_buffer && (kept_count == 2'(index))) begin
          buffer_word[index] <= ring_data;
        end else if (word_done && (index < 2)) begin
          buffer_word[index] <= buffer_word[index+1];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      word_pointer <= 9'd0;
    end else if (switch_chunk) begin
      buffer_count <= 2'(head_into_buffer);
      word_pointer <= chunk_end;
    end else begin
      buffer_count <= kept_count + 2'(land_into_buffer);
      if (word_done && (buffer_count != 2'd0)) begin
        word_pointer <= word_pointer + 9'd1;
      end
    end
  end

  // head word of the next chunk
  // the head word is taken from the ingress write as it arrives, and read back from the ring
  // only when it was written before its chunk became the next one.
  logic head_bypass;

  assign head_bypass = write_accept
                    && (write_pointer == chunk_end)
                    && (chunk_count > 3'd1)
                    && (next_length != 6'd0)
                    && !head_valid
                    && !switch_chunk;

  always_ff @(posedge gated_clk) begin
    if (land_head) begin
      head_word <= ring_data;
    end else if (head_bypass) begin
      head_word <= ring_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || switch_chunk) begin
      head_valid <= 1'b0;
    end else if (land_head || head_bypass) begin
      head_valid <= 1'b1;
    end
  end

  // refill
  // a read is chosen from registered state and issued from a register, so the ring port is known
  // free one cycle ahead. no read is chosen in the cycle of a chunk switch, and the reads in
  // flight then are dropped.
  logic [1:0] words_after;
  logic [8:0] word_unread;
  logic [8:0] head_unread;
  logic       want_word;
  logic       want_head;
  logic       read_word;
  logic       read_head;

  assign words_after = kept_count + 2'(land_word);

  // the differences are read as signed, since a jump past a long chunk can put the read pointer
  // up to 63 words ahead of the writes.
  assign word_unread = write_pointer - read_pointer;
  assign head_unread = write_pointer - chunk_end;

  assign want_word = chunk_known
                  && (read_pointer != chunk_end)
                  && (word_unread != 9'd0)
                  && (word_unread <= 9'd256)
                  && ((3'(words_after) + 3'(ring_read && !ring_read_head)) <= 3'd2);

  assign want_head = (chunk_count > 3'd1)
                  && (next_length != 6'd0)
                  && !head_valid
                  && !land_head
                  && !(ring_read && ring_read_head)
                  && (head_unread != 9'd0)
                  && (head_unread <= 9'd256);

  assign read_word = want_word && !switch_chunk;
  assign read_head = want_head && !want_word && !switch_chunk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ring_read <= 1'b0;
      ring_read_head <= 1'b0;
      land_word <= 1'b0;
      land_head <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      ring_read <= read_word || read_head;
      ring_read_head <= read_head;
      land_word <= ring_read && !ring_read_head && !switch_chunk;
      land_head <= ring_read && ring_read_head && !switch_chunk;
      if (switch_chunk) begin
        read_pointer <= chunk_end + 9'(head_into_buffer);
      end else if (read_word) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= want_word ? read_pointer[7:0] : chunk_end[7:0];
  end

  // ring writes and free words
  logic [8:0] held;

  assign write_accept = ring_write && !ring_read;
  assign ring_port_free = !ring_read;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= 9'd0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // reads and jumps release words one cycle late, which only understates the free count.
  assign held = write_pointer + 9'(write_accept) - read_pointer;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ring_free_words <= 9'd256;
    end else if (held > 9'd256) begin
      ring_free_words <= 9'd256;
    end else begin
      ring_free_words <= 9'd256 - held;
    end
  end

  wde_sram_256x32 u_ring (
    .clk   (gated_clk),
    .ce    (ring_read || write_accept),
    .we    (write_accept),
    .addr  (ring_read ? read_address : write_pointer[7:0]),
    .wdata (ring_word),
    .rdata (ring_data)
  );

  // lane ready
  // a block's last advance comes without notice. in a well-formed chunk the last code starts at
  // most 41 bits before the chunk end, so from there on the next chunk's first word must be held
  // once it is in the ring. a lane never waits for a word that has not been written, since the
  // port may not take it until the row has drained. the chunk switch then refills from the ring.
  logic [2:0] words_held;
  logic       rest_held;
  logic       bits_held;
  logic       near_end;
  logic       next_held;
  logic       head_written;

  assign head_written = (head_unread != 9'd0) && (head_unread <= 9'd256);
  assign words_held = 3'(buffer_count) + 3'(land_word);
  assign rest_held = {3'd0, words_held} >= words_left;
  assign bits_held = (words_held > 3'd1) || ((words_held == 3'd1) && !word_done && (word_select[12:0] != 13'd0));
  assign near_end = (words_ahead < 6'd2) || ((words_ahead == 6'd2) && (word_select[22:0] == 23'd0));
  assign next_held = (chunk_count < 3'd2) || (next_length == 6'd0) || head_valid || !head_written;
  assign lane_ready = chunk_known
                   && (overrun || rest_held || bits_held)
                   && (next_held || !(overrun || near_end));

  // rank stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
      rank_column <= 1'b0;
      decode_error <= 1'b0;
      chunk_overrun <= 1'b0;
    end else begin
      rank_valid <= advance;
      rank_column <= advance && advance_column;
      decode_error <= consume && !padded_match;
      chunk_overrun <= overrun_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    rank_zero <= !consume || overrun_now || !below[9];
    rank_row_first <= advance_row_first;
    rank_row_last <= advance_row_last;
    rank_window <= window;
    rank_length <= code_length;
  end

  always_comb begin
    rank_code = 6'd0;
    rank_offset = 6'd0;
    for (int index = 0; index < 10; index++) begin
      if (rank_length[index]) begin
        rank_code = rank_code | 6'(rank_window >> (9 - index));
        rank_offset = rank_offset | offset[index];
      end
    end
  end

  assign rank = rank_code + rank_offset;
  assign lookup_read = rank_column && !rank_zero;

  wde_sram_64x21 u_table (
    .clk   (gated_clk),
    .ce    (table_write || lookup_read),
    .we    (table_write),
    .addr  (table_write ? table_rank : rank),
    .wdata ({13'd0, table_exponent}),
    .rdata (lookup_data)
  );

  // lookup stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_column <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      lookup_valid <= rank_valid;
      lookup_column <= rank_column;
      lookup_hit <= lookup_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_row_first <= rank_row_first;
    lookup_row_last <= rank_row_last;
  end

  // join stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      join_valid <= 1'b0;
      join_column <= 1'b0;
    end else begin
      join_valid <= lookup_valid;
      join_column <= lookup_column;
    end
  end

  always_ff @(posedge gated_clk) begin
    join_exponent <= lookup_hit ? lookup_data[7:0] : 8'd0;
    join_row_first <= lookup_row_first;
    join_row_last <= lookup_row_last;
  end

  wde_mac u_mac (
    .clk        (gated_clk),
    .rst        (rst),
    .valid      (join_valid),
    .column     (join_column),
    .row_first  (join_row_first),
    .row_last   (join_row_last),
    .weight     ({raw_byte[7], join_exponent, raw_byte[6:0]}),
    .activation (activation),
    .psum_valid (psum_valid),
    .psum       (psum),
    .busy       (mac_busy)
  );

  // activity
  assign lane_busy = rank_valid || lookup_valid || join_valid || mac_busy || ring_read || land_word || land_head;

  assign clock_enable = rst
                     || advance
                     || ring_write
                     || chunk_push
                     || canon_load
                     || table_write
                     || want_word
                     || want_head
                     || lane_busy;

endmodule
