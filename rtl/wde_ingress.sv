module wde_ingress #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // weight port
  input  logic                    w_valid,
  output logic                    w_ready,
  input  logic [127:0]            w_data,

  // control and status
  input  logic                    enable,
  input  logic [3:0]              row_blocks,
  input  logic                    port_stopped,
  output logic                    table_rejected_set,
  output logic                    record_error_set,
  output logic                    block_taken,
  output logic                    row_open,

  // sequencer
  output logic                    block_push,
  output logic                    block_row_first,
  output logic                    block_row_last,
  output logic                    block_last_use,
  output logic [2:0]              block_index,
  output logic                    block_epoch,
  output logic                    raw_available,
  output logic                    tables_valid,
  output logic                    tables_epoch,
  input  logic                    raw_pop,
  input  logic                    sequencer_idle,
  input  logic                    raw_advance,
  input  logic                    raw_fetch,
  input  logic [6:0]              raw_word,
  input  logic                    raw_parity,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              raw_residual,
  /* verilator lint_on UNUSEDSIGNAL */

  // lanes
  input  logic [LANES-1:0]        ring_port_free,
  output logic [LANES-1:0]        ring_write,
  output logic [LANES-1:0][31:0]  ring_word,
  input  logic [LANES-1:0][8:0]   ring_free_words,
  output logic                    chunk_push,
  output logic [LANES-1:0][5:0]   chunk_words,
  input  logic [LANES-1:0]        chunk_space,
  output logic                    table_write,
  output logic [5:0]              table_rank,
  output logic [7:0]              table_exponent,
  output logic                    canon_load,
  output logic [9:0][10:0]        canon_limit,
  output logic [9:0][5:0]         canon_offset,
  output logic [LANES-1:0][7:0]   raw_byte,

  // staging macros
  output logic [1:0]              staging_enable,
  output logic [1:0]              staging_write,
  output logic [1:0][7:0]         staging_address,
  output logic [63:0]             staging_write_data,
  input  logic [1:0][63:0]        staging_read_data
);

  localparam int TAIL_ENTRIES = 16;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_TABLE_HOLD,
    PARSE_TABLE_STORE,
    PARSE_EXPONENT,
    PARSE_RAW
  } parse_state_t;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_CHECK,
    LOAD_STORE,
    LOAD_WAIT,
    LOAD_WRITE,
    LOAD_REJECT
  } load_state_t;

  // port register and skid buffer
  logic         input_valid;
  logic [127:0] input_data;
  logic [1:0]   skid_count;
  logic [127:0] skid_head;
  logic [127:0] skid_next;
  logic         pop;
  logic         pop_next;
  logic [1:0]   kept;
  logic [1:0]   count_after;
  logic [127:0] head_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= w_valid && w_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= w_data;
  end

  assign kept = skid_count - 2'(pop);
  assign count_after = kept + 2'(input_valid);

  always_comb begin
    if (pop) begin
      head_after = (skid_count == 2'd2) ? skid_next : input_data;
    end else begin
      head_after = (skid_count != 2'd0) ? skid_head : input_data;
    end
  end

  always_ff @(posedge clk) begin
    skid_head <= head_after;
    if (input_valid && (kept != 2'd0)) begin
      skid_next <= input_data;
    end
  end

  // The ready for the next cycle leaves room for the beat that may be taken in this cycle and
  // for one more, and counts only the pop already decided for the next cycle. The fill is
  // worked out for both values of pop, which is selected last.
  logic [1:0] fill_loose;
  logic [1:0] fill_tight;
  logic       fill_fits;

  assign fill_fits = pop ? (fill_loose[1] || (pop_next && fill_tight[1]))
                         : (fill_loose[0] || (pop_next && fill_tight[0]));

  logic port_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      pop <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      skid_count <= count_after;
      pop <= pop_next;
      port_ready <= enable
              && !port_stopped
              && !table_rejected_set
              && !record_error_set
              && fill_fits;
    end
  end

  // The register clears one edge after the reset arrives, so the port is held low in that cycle.
  assign w_ready = port_ready && !rst;

  // header fields
  logic [3:0]             head_type;
  logic [LANES-1:0][5:0]  head_words;
  logic [9:0][6:0]        head_counts;
  logic                   head_empty;

  assign head_type = skid_head[3:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head_words
    assign head_words[lane] = skid_head[8 + 6*lane +: 6];
  end

  for (genvar length = 0; length < 10; length++) begin : g_head_counts
    assign head_counts[length] = skid_head[16 + 7*length +: 7];
  end

  assign head_empty = head_words == '0;

  // parser
  parse_state_t state;
  parse_state_t state_after;
  load_state_t  load_state;
  logic [5:0]   raw_index;
  logic [1:0]   table_beat;
  logic         table_half;
  logic         table_half_after;
  logic [8:0]   words_left;
  logic         table_accepted;
  logic         check_accept;
  logic         check_reject;
  logic         header_pop;
  logic         header_block;
  logic         header_table;
  logic         header_error;
  logic         block_pop;
  logic         table_pop;
  logic         exponent_pop;
  logic         store_step;

  assign header_pop = pop && (state == PARSE_HEADER);
  assign header_block = (head_type == 4'd2) && table_accepted;
  assign header_table = (head_type == 4'd1) && !row_open;
  assign header_error = (state == PARSE_HEADER) && !header_block && !header_table;
  assign block_pop = header_pop && header_block;
  assign table_pop = header_pop && header_table;
  assign exponent_pop = pop && (state == PARSE_EXPONENT);
  assign store_step = (state == PARSE_TABLE_STORE) && (skid_count != 2'd0);

  assign record_error_set = pop && header_error;
  assign table_half_after = store_step ? !table_half : table_half;

  // next state for either value of pop
  parse_state_t state_choice [2];

  for (genvar popped = 0; popped < 2; popped++) begin : g_state_choice
    always_comb begin
      state_choice[popped] = state;
      case (state)
        PARSE_HEADER: begin
          if ((popped == 1) && header_block && head_empty) begin
            state_choice[popped] = PARSE_RAW;
          end else if ((popped == 1) && header_block) begin
            state_choice[popped] = PARSE_EXPONENT;
          end else if ((popped == 1) && header_table) begin
            state_choice[popped] = PARSE_TABLE_HOLD;
          end
        end
        PARSE_TABLE_HOLD: begin
          if (check_accept) begin
            state_choice[popped] = PARSE_TABLE_STORE;
          end else if (check_reject) begin
            state_choice[popped] = PARSE_HEADER;
          end
        end
        PARSE_TABLE_STORE: begin
          if (store_step && table_half && (table_beat == 2'd3)) begin
            state_choice[popped] = PARSE_HEADER;
          end
        end
        PARSE_EXPONENT: begin
          if ((popped == 1) && (words_left <= 9'd4)) begin
            state_choice[popped] = PARSE_RAW;
          end
        end
        PARSE_RAW: begin
          if ((popped == 1) && (raw_index == 6'd63)) begin
            state_choice[popped] = PARSE_HEADER;
          end
        end
        default: begin
          state_choice[popped] = PARSE_HEADER;
        end
      endcase
    end
  end

  assign state_after = pop ? state_choice[1] : state_choice[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_HEADER;
      raw_index <= 6'd0;
      table_beat <= 2'd0;
      table_half <= 1'b0;
    end else begin
      state <= state_after;
      table_half <= table_half_after;
      if (state != PARSE_RAW) begin
        raw_index <= 6'd0;
      end else if (pop) begin
        raw_index <= raw_index + 6'd1;
      end
      if (state != PARSE_TABLE_STORE) begin
        table_beat <= 2'd0;
      end else if (store_step && table_half) begin
        table_beat <= table_beat + 2'd1;
      end
    end
  end

  // pop of the next cycle's head
  // Pop is the latest of the parser registers, so the decision is made for both of its values
  // and pop selects at the end. A raw pop from the sequencer implies a raw head, so it is
  // added after the select.
  logic [2:0][3:0] candidate_type;
  logic [2:0]      candidate_ready;
  logic [1:0]      pop_choice;
  logic [1:0]      raw_choice;
  logic [1:0]      tail_room;

  assign candidate_type = {input_data[3:0], skid_next[3:0], skid_head[3:0]};

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_candidate
    always_comb begin
      case (candidate_type[candidate])
        4'd1: candidate_ready[candidate] = row_open || (load_state == LOAD_IDLE);
        4'd2: candidate_ready[candidate] = !table_accepted || (&chunk_space);
        default: candidate_ready[candidate] = 1'b1;
      endcase
    end
  end

  for (genvar popped = 0; popped < 2; popped++) begin : g_pop_choice
    logic [1:0] count;
    logic [2:0] fill;
    logic       present;
    logic       ready;
    logic       room;

    assign count = skid_count - 2'(popped) + 2'(input_valid);
    assign present = count != 2'd0;
    assign fill = 3'(count) + 3'(w_ready);
    assign fill_loose[popped] = fill <= 3'd1;
    assign fill_tight[popped] = fill == 3'd2;

    if (popped == 1) begin : g_popped
      assign ready = (skid_count == 2'd2) ? candidate_ready[1] : candidate_ready[2];
      assign room = (state == PARSE_EXPONENT) ? tail_room[1] : tail_room[0];
    end else begin : g_held
      assign ready = (skid_count != 2'd0) ? candidate_ready[0] : candidate_ready[2];
      assign room = tail_room[0];
    end

    always_comb begin
      pop_choice[popped] = 1'b0;
      if (present) begin
        case (state_choice[popped])
          PARSE_HEADER: pop_choice[popped] = ready && !port_stopped && !table_rejected_set
                                          && !((popped == 1) && header_error);
          PARSE_TABLE_STORE: pop_choice[popped] = table_half_after;
          PARSE_EXPONENT: pop_choice[popped] = room;
          default: pop_choice[popped] = 1'b0;
        endcase
      end
    end

  end

  // raw section in the next cycle, written out flat for the sequencer
  logic raw_entry;

  assign raw_entry = ((state == PARSE_HEADER) && header_block && head_empty)
                  || ((state == PARSE_EXPONENT) && (words_left <= 9'd4))
                  || ((state == PARSE_RAW) && (raw_index != 6'd63));
  assign raw_choice[0] = g_pop_choice[0].present && (state == PARSE_RAW);
  assign raw_choice[1] = g_pop_choice[1].present && raw_entry;

  assign pop_next = (pop ? pop_choice[1] : pop_choice[0]) || raw_pop;
  assign raw_available = pop ? raw_choice[1] : raw_choice[0];

  // row tracking
  logic [3:0] row_length;
  logic [3:0] row_length_now;
  logic [2:0] row_position;
  logic [2:0] row_position_now;
  logic       row_last_use;
  logic       row_last_now;

  assign row_length_now = row_open ? row_length
                        : (((row_blocks == 4'd0) || (row_blocks > 4'd8)) ? 4'd8 : row_blocks);
  assign row_position_now = row_open ? row_position : 3'd0;
  assign row_last_now = ({1'b0, row_position_now} + 4'd1) == row_length_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
    end else if (block_pop) begin
      row_open <= !row_last_now;
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      row_length <= row_length_now;
      row_position <= row_position_now + 3'd1;
      if (!row_open) begin
        row_last_use <= skid_head[4];
      end
    end
  end

  // block descriptor, pushed with the chunk lengths
  logic parse_epoch;
  logic next_block_parity;
  logic block_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_push <= 1'b0;
      chunk_push <= 1'b0;
      next_block_parity <= 1'b0;
    end else begin
      block_push <= block_pop;
      chunk_push <= block_pop;
      if (block_pop) begin
        next_block_parity <= !next_block_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      block_row_first <= !row_open;
      block_row_last <= row_last_now;
      block_last_use <= row_open ? row_last_use : skid_head[4];
      block_index <= row_position_now;
      block_epoch <= parse_epoch;
      block_parity <= next_block_parity;
      chunk_words <= head_words;
    end
  end

  assign block_taken = block_push;

  // lane tags of the exponent words
  // The tags of the next exponent beat are computed ahead into registers. Segment 0 holds the
  // lanes still to come in the current round and segment s the lanes with words s rounds
  // later. The four words are the first four set bits of the segments in order, which always
  // hold four words while four remain, because a round without words ends the section. Counts
  // are held at 4 and kept as thermometer codes, and the segments are registers, so that the
  // search loop holds no adder and no length compare.
  localparam int SEGMENTS = 5;
  localparam int BEYOND = 2 * SEGMENTS - 1;
  localparam int PREFIX_STEPS = $clog2(LANES);

  typedef logic [4:1] count_t;

  function automatic count_t count_sum(input count_t first, input count_t second);
    count_t sum;
    for (int total = 1; total <= 4; total++) begin
      sum[total] = first[total] || second[total];
      for (int part = 1; part < total; part++) begin
        sum[total] = sum[total] || (first[part] && second[total-part]);
      end
    end
    return sum;
  endfunction

  function automatic logic [2:0] lane_number(input logic [LANES-1:0] pick);
    logic [2:0] number;
    number = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      number = number | (pick[lane] ? 3'(lane) : 3'd0);
    end
    return number;
  endfunction

  logic [LANES-1:0][5:0]          tag_left;
  logic [SEGMENTS-1:0][LANES-1:0] tag_segment;
  logic [3:0][2:0]                slot_lane;
  logic [3:0]                     slot_valid;
  logic [BEYOND-1:0][LANES-1:0]   head_beyond;
  logic [BEYOND-1:1][LANES-1:0]   tag_beyond;
  logic [BEYOND-1:1][LANES-1:0]   beyond;
  logic [LANES-1:0][5:0]          search_left;
  logic [SEGMENTS-1:0][LANES-1:0] segment;
  logic [3:0][2:0]                found_lane;
  logic [3:0]                     found_valid;
  logic [LANES-1:0][5:0]          found_left;
  logic [SEGMENTS-1:0][LANES-1:0] found_segment;

  // lanes with more than k words left, for the header and for the running state
  // The header compares are registered with the head itself.
  for (genvar round = 0; round < BEYOND; round++) begin : g_beyond
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        head_beyond[round][lane] <= head_after[8 + 6*lane +: 6] > 6'(round);
      end
      if (round > 0) begin : g_running
        assign tag_beyond[round][lane] = tag_left[lane] > 6'(round);
      end
    end
  end

  // The search registers load only on a pop, so the header is chosen without pop. The choice is
  // registered a cycle ahead, because it steers the whole search.
  logic search_header;
  logic table_accepted_after;

  assign table_accepted_after = ((load_state == LOAD_CHECK) && (check_accept || check_reject)) ? check_accept : table_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_header <= 1'b0;
    end else begin
      search_header <= (state_after == PARSE_HEADER) && (head_after[3:0] == 4'd2) && table_accepted_after;
    end
  end
  assign beyond = search_header ? head_beyond[BEYOND-1:1] : tag_beyond;
  assign search_left = search_header ? head_words : tag_left;
  assign segment = search_header ? head_beyond[SEGMENTS-1:0] : tag_segment;

  for (genvar round = 0; round < SEGMENTS; round++) begin : g_segment
    // rank of every set bit within the segment, by a prefix count over the lanes
    for (genvar step = 0; step <= PREFIX_STEPS; step++) begin : g_prefix
      count_t [LANES-1:0] total;
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        if (step == 0) begin : g_start
          assign total[lane] = {3'd0, segment[round][lane]};
        end else if (lane >= (1 << (step - 1))) begin : g_add
          assign total[lane] = count_sum(g_prefix[step-1].total[lane], g_prefix[step-1].total[lane - (1 << (step - 1))]);
        end else begin : g_keep
          assign total[lane] = g_prefix[step-1].total[lane];
        end
      end
    end

    count_t [LANES-1:0] rank;
    count_t             count;
    count_t             base;
    count_t             base_after;
    logic [3:0]         base_is;
    logic               last;
    logic [3:0][2:0]    nth_lane;

    assign rank[0] = '0;
    for (genvar lane = 1; lane < LANES; lane++) begin : g_rank
      assign rank[lane] = g_prefix[PREFIX_STEPS].total[lane-1];
    end
    assign count = g_prefix[PREFIX_STEPS].total[LANES-1];

    // words before the segment
    if (round == 0) begin : g_first
      assign base = '0;
    end else begin : g_later
      assign base = g_segment[round-1].base_after;
    end
    assign base_after = count_sum(base, count);
    assign base_is = {base[3] && !base[4], base[2] && !base[3], base[1] && !base[2], !base[1]};
    assign last = !base[4] && base_after[4];

    // lane of the n-th word of the segment
    for (genvar index = 0; index < 4; index++) begin : g_nth
      logic [LANES-1:0] pick;
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        if (index == 0) begin : g_first
          assign pick[lane] = segment[round][lane] && !rank[lane][1];
        end else begin : g_later
          assign pick[lane] = segment[round][lane] && rank[lane][index] && !rank[lane][index+1];
        end
      end
      assign nth_lane[index] = lane_number(pick);
    end

    // slot lanes and state after the fourth word, gathered over the segments
    logic [3:0][2:0]                gathered_lane;
    logic [LANES-1:0][5:0]          gathered_left;
    logic [SEGMENTS-1:0][LANES-1:0] gathered_segment;
    logic [3:0][2:0]                own_lane;
    logic [LANES-1:0]               own_pending;
    logic [LANES-1:0][5:0]          own_left;
    logic [SEGMENTS-1:0][LANES-1:0] own_segment;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      for (genvar index = 0; index <= slot; index++) begin : g_index
        logic [2:0] upto;
        logic [2:0] term;
        assign term = (base_is[slot - index] && count[index + 1]) ? nth_lane[index] : 3'd0;
        if (index == 0) begin : g_first
          assign upto = term;
        end else begin : g_later
          assign upto = g_index[index-1].upto | term;
        end
      end
      assign own_lane[slot] = g_index[slot].upto;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_state
      assign own_pending[lane] = last && segment[round][lane]
                              && ((base_is[0] && rank[lane][4]) || (base_is[1] && rank[lane][3])
                                  || (base_is[2] && rank[lane][2]) || (base_is[3] && rank[lane][1]));
      assign own_left[lane] = (last && (search_left[lane] > 6'(round))) ? search_left[lane] - 6'(round) : 6'd0;
    end

    assign own_segment[0] = own_pending;
    for (genvar later = 1; later < SEGMENTS; later++) begin : g_next
      assign own_segment[later] = last ? beyond[later + round] : '0;
    end

    if (round == 0) begin : g_gather_first
      assign gathered_lane = own_lane;
      assign gathered_left = own_left;
      assign gathered_segment = own_segment;
    end else begin : g_gather_later
      assign gathered_lane = g_segment[round-1].gathered_lane | own_lane;
      assign gathered_left = g_segment[round-1].gathered_left | own_left;
      assign gathered_segment = g_segment[round-1].gathered_segment | own_segment;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_found
    assign found_valid[slot] = g_segment[SEGMENTS-1].base_after[slot + 1];
  end

  assign found_lane = g_segment[SEGMENTS-1].gathered_lane;
  assign found_left = g_segment[SEGMENTS-1].gathered_left;
  assign found_segment = g_segment[SEGMENTS-1].gathered_segment;

  always_ff @(posedge clk) begin
    if (block_pop || exponent_pop) begin
      tag_left <= found_left;
      tag_segment <= found_segment;
      slot_lane <= found_lane;
      slot_valid <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      words_left <= words_total(head_words);
    end else if (exponent_pop) begin
      words_left <= (words_left > 9'd4) ? words_left - 9'd4 : 9'd0;
    end
  end

  function automatic logic [8:0] words_total(input logic [LANES-1:0][5:0] words);
    logic [8:0] sum;
    sum = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum + 9'(words[lane]);
    end
    return sum;
  endfunction

  // tail buffer
  // Entry e takes only words of beat slot e mod 4, so each slot has four entries to choose
  // from and no word is steered between slots. Each entry keeps its lane and a per-lane
  // sequence number, and the oldest word of a lane is the entry whose number matches that
  // lane's read count.
  logic [TAIL_ENTRIES-1:0]            tail_valid;
  logic [TAIL_ENTRIES-1:0]            tail_valid_after;
  logic [TAIL_ENTRIES-1:0]            tail_kept;
  logic [TAIL_ENTRIES-1:0]            allocate_ready;
  logic [TAIL_ENTRIES-1:0][2:0]       tail_lane;
  logic [TAIL_ENTRIES-1:0][3:0]       tail_sequence;
  logic [TAIL_ENTRIES-1:0][31:0]      tail_word;
  logic [LANES-1:0][3:0]              write_sequence;
  logic [LANES-1:0][3:0]              read_sequence;
  logic [LANES-1:0][4:0]              lane_waiting;
  logic [TAIL_ENTRIES-1:0]            allocate;
  logic [3:0][3:0]                    slot_sequence;
  logic [LANES-1:0][2:0]              lane_added;
  logic [LANES-1:0][TAIL_ENTRIES-1:0] drain_match;
  logic [TAIL_ENTRIES-1:0]            drained;
  logic [3:0]                         slot_room;
  logic [3:0]                         slot_room_taken;

  always_comb begin
    logic [3:0] placed;
    placed = 4'd0;
    allocate_ready = '0;
    for (int entry = 0; entry < TAIL_ENTRIES; entry++) begin
      if (!tail_valid[entry] && !placed[entry % 4]) begin
        allocate_ready[entry] = slot_valid[entry % 4];
        placed[entry % 4] = 1'b1;
      end
    end
  end

  assign allocate = exponent_pop ? allocate_ready : '0;

  // words of the beat per lane, and the earlier words of the same lane for each slot
  always_comb begin
    logic [1:0] earlier;
    for (int slot = 0; slot < 4; slot++) begin
      earlier = 2'd0;
      for (int prior = 0; prior < slot; prior++) begin
        earlier = earlier + 2'(slot_valid[prior] && (slot_lane[prior] == slot_lane[slot]));
      end
      slot_sequence[slot] = write_sequence[slot_lane[slot]] + 4'(earlier);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_added[lane] = 3'd0;
      for (int slot = 0; slot < 4; slot++) begin
        lane_added[lane] = lane_added[lane] + 3'(slot_valid[slot] && (slot_lane[slot] == 3'(lane)));
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drain
    for (genvar entry = 0; entry < TAIL_ENTRIES; entry++) begin : g_match
      assign drain_match[lane][entry] = tail_valid[entry]
                                     && (tail_lane[entry] == 3'(lane))
                                     && (tail_sequence[entry] == read_sequence[lane]);
    end

    always_comb begin
      ring_word[lane] = 32'd0;
      for (int entry = 0; entry < TAIL_ENTRIES; entry++) begin
        ring_word[lane] = ring_word[lane] | (drain_match[lane][entry] ? tail_word[entry] : 32'd0);
      end
    end

    // The write strobe comes from a count of the lane's waiting words, so that only the port's
    // own free signal is on the path back to the lane. A lane may report free words one cycle
    // late, so one word is always left spare.
    assign ring_write[lane] = (lane_waiting[lane] != 5'd0) && ring_port_free[lane] && (ring_free_words[lane] >= 9'd2);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_sequence[lane] <= 4'd0;
        read_sequence[lane] <= 4'd0;
        lane_waiting[lane] <= 5'd0;
      end else begin
        lane_waiting[lane] <= lane_waiting[lane] + (exponent_pop ? 5'(lane_added[lane]) : 5'd0) - 5'(ring_write[lane]);
        if (exponent_pop) begin
          write_sequence[lane] <= write_sequence[lane] + 4'(lane_added[lane]);
        end
        if (ring_write[lane]) begin
          read_sequence[lane] <= read_sequence[lane] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    drained = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drained = drained | (ring_write[lane] ? drain_match[lane] : '0);
    end
  end

  // A beat is taken when every slot has a free entry in the next cycle, with or without the
  // words of an exponent beat popped in this cycle.
  assign tail_kept = tail_valid & ~drained;
  assign tail_valid_after = tail_kept | allocate;

  always_comb begin
    slot_room = 4'd0;
    slot_room_taken = 4'd0;
    for (int entry = 0; entry < TAIL_ENTRIES; entry++) begin
      slot_room[entry % 4] = slot_room[entry % 4] || !tail_kept[entry];
      slot_room_taken[entry % 4] = slot_room_taken[entry % 4] || !(tail_kept[entry] || allocate_ready[entry]);
    end
  end

  assign tail_room = {&slot_room_taken, &slot_room};

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= tail_valid_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAIL_ENTRIES; entry++) begin
      if (allocate[entry]) begin
        tail_lane[entry] <= slot_lane[entry % 4];
        tail_sequence[entry] <= slot_sequence[entry % 4];
        tail_word[entry] <= skid_head[32*(entry % 4) +: 32];
      end
    end
  end

  // table check
  // The canonical registers are built one length a cycle: LIM[L] = (C[L] + N[L]) 2^(10-L),
  // OFF[L] = B[L] - C[L] and C[L+1] = 2 (C[L] + N[L]). The last sum is the Kraft sum, and the
  // verdict is registered before it steers the parser.
  logic [69:0]  check_counts;
  logic [3:0]   check_step;
  logic [17:0]  check_code;
  logic [10:0]  check_base;
  logic [17:0]  check_sum;
  logic [10:0]  check_base_next;
  logic         check_done;
  logic         check_fits;

  assign check_sum = check_code + 18'(check_counts[6:0]);
  assign check_base_next = check_base + 11'(check_counts[6:0]);
  assign check_accept = check_done && check_fits;
  assign check_reject = check_done && !check_fits;
  assign table_rejected_set = check_reject;

  always_ff @(posedge clk) begin
    if (table_pop) begin
      check_counts <= head_counts;
      check_step <= 4'd0;
      check_code <= 18'd0;
      check_base <= 11'd0;
    end else if (load_state == LOAD_CHECK) begin
      check_counts <= {7'd0, check_counts[69:7]};
      check_step <= check_step + 4'd1;
      check_code <= {check_sum[16:0], 1'b0};
      check_base <= check_base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_done <= 1'b0;
    end else begin
      check_done <= (load_state == LOAD_CHECK) && (check_step == 4'd9);
    end
  end

  always_ff @(posedge clk) begin
    check_fits <= (check_sum <= 18'd1024) && (check_base_next != 11'd0) && (check_base_next <= 11'd64);
  end

  for (genvar length = 0; length < 10; length++) begin : g_canon
    always_ff @(posedge clk) begin
      if ((load_state == LOAD_CHECK) && (check_step == 4'(length))) begin
        canon_limit[length] <= 11'(check_sum << (9 - length));
        canon_offset[length] <= 6'(check_base - 11'(check_code));
      end
    end
  end

  // table loader
  // The table beats are kept in the staging macro of the next block, at addresses 64 to 71,
  // which no raw beat uses. That macro is free until the first low-half advance after the new
  // table is loaded, and the table is read back from it once the lanes are idle.
  logic       table_parity;
  logic [6:0] read_rank;
  logic [1:0] read_pending;
  logic [5:0] rank_first;
  logic [5:0] rank_second;
  logic [63:0] table_word;

  assign table_word = table_parity ? staging_read_data[1] : staging_read_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      table_accepted <= 1'b0;
      parse_epoch <= 1'b0;
      tables_valid <= 1'b0;
      tables_epoch <= 1'b0;
      canon_load <= 1'b0;
    end else begin
      canon_load <= 1'b0;
      case (load_state)
        LOAD_IDLE: begin
          if (table_pop) begin
            load_state <= LOAD_CHECK;
          end
        end
        LOAD_CHECK: begin
          if (check_accept) begin
            load_state <= LOAD_STORE;
            table_accepted <= 1'b1;
            parse_epoch <= !parse_epoch;
          end else if (check_reject) begin
            load_state <= LOAD_REJECT;
            table_accepted <= 1'b0;
          end
        end
        LOAD_STORE: begin
          if (store_step && table_half && (table_beat == 2'd3)) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (sequencer_idle) begin
            load_state <= LOAD_WRITE;
            tables_valid <= 1'b0;
          end
        end
        LOAD_WRITE: begin
          // the decode registers load with the last rank
          if ((read_rank == 7'd64) && read_pending[1] && !read_pending[0]) begin
            load_state <= LOAD_IDLE;
            canon_load <= 1'b1;
            tables_valid <= 1'b1;
            tables_epoch <= !tables_epoch;
          end
        end
        LOAD_REJECT: begin
          if (sequencer_idle) begin
            load_state <= LOAD_IDLE;
            tables_valid <= 1'b0;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // table read back, two cycles from the read register to the write register
  logic table_read;

  assign table_read = (load_state == LOAD_WRITE) && (read_rank != 7'd64);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_rank <= 7'd0;
      read_pending <= 2'd0;
      table_write <= 1'b0;
    end else begin
      if (load_state != LOAD_WRITE) begin
        read_rank <= 7'd0;
      end else if (table_read) begin
        read_rank <= read_rank + 7'd1;
      end
      read_pending <= {read_pending[0], table_read};
      table_write <= read_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    if (store_step && !table_half && (table_beat == 2'd0)) begin
      table_parity <= next_block_parity;
    end
    rank_first <= read_rank[5:0];
    rank_second <= rank_first;
    table_rank <= rank_second;
    table_exponent <= table_word[8*rank_second[2:0] +: 8];
  end

  // staging macro requests
  // Each macro sees at most one request a cycle. A raw write and a high-half read never meet,
  // and table beats are stored in the macro that the last block's high-half reads do not use.
  logic       raw_take;
  logic       high_read;

  assign raw_take = pop && (state == PARSE_RAW);
  assign high_read = raw_advance && raw_fetch && raw_word[6];

  for (genvar macro = 0; macro < 2; macro++) begin : g_staging
    always_ff @(posedge clk) begin
      if (rst) begin
        staging_enable[macro] <= 1'b0;
        staging_write[macro] <= 1'b0;
      end else begin
        staging_enable[macro] <= (raw_take && (block_parity == 1'(macro)))
                              || (store_step && (next_block_parity == 1'(macro)))
                              || (high_read && (raw_parity == 1'(macro)))
                              || (table_read && (table_parity == 1'(macro)));
        staging_write[macro] <= (raw_take && (block_parity == 1'(macro)))
                             || (store_step && (next_block_parity == 1'(macro)));
      end
    end

    always_ff @(posedge clk) begin
      if (raw_take && (block_parity == 1'(macro))) begin
        staging_address[macro] <= {2'd0, raw_index};
      end else if (store_step && (next_block_parity == 1'(macro))) begin
        staging_address[macro] <= {2'd1, 3'd0, table_beat, table_half};
      end else if (high_read && (raw_parity == 1'(macro))) begin
        staging_address[macro] <= {2'd0, raw_word[5:0]};
      end else if (table_read && (table_parity == 1'(macro))) begin
        staging_address[macro] <= {2'd1, 3'd0, read_rank[5:3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_take || (store_step && table_half)) begin
      staging_write_data <= skid_head[127:64];
    end else if (store_step) begin
      staging_write_data <= skid_head[63:0];
    end
  end

  // raw bytes to the lanes
  // The low half leaves the skid buffer in the advance cycle A and the staging read data
  // arrives in A+2, so the low half is delayed twice to meet it. The byte registers at the end
  // are placed between ingress and the lanes and present the bytes in A+3.
  logic [63:0] low_first;
  logic [63:0] low_second;
  logic        high_first;
  logic        high_second;
  logic        parity_first;
  logic        parity_second;
  logic [63:0] fetched_word;

  always_ff @(posedge clk) begin
    low_first <= skid_head[63:0];
    low_second <= low_first;
    high_first <= raw_word[6];
    high_second <= high_first;
    parity_first <= raw_parity;
    parity_second <= parity_first;
  end

  assign fetched_word = high_second ? staging_read_data[parity_second] : low_second;

  if (LANES == 8) begin : g_direct
    always_ff @(posedge clk) begin
      raw_byte <= fetched_word;
    end
  end else begin : g_realign
    // Bytes left over from the last word are kept in a realignment register and the new word is
    // placed behind them. An advance takes the first LANES bytes.
    logic             advance_first;
    logic             advance_second;
    logic             fetch_first;
    logic             fetch_second;
    logic [2:0]       residual_first;
    logic [2:0]       residual_second;
    logic [6:0][7:0]  leftover;
    logic [14:0][7:0] joined;

    always_ff @(posedge clk) begin
      if (rst) begin
        advance_first <= 1'b0;
        advance_second <= 1'b0;
      end else begin
        advance_first <= raw_advance;
        advance_second <= advance_first;
      end
    end

    always_ff @(posedge clk) begin
      fetch_first <= raw_fetch;
      fetch_second <= fetch_first;
      residual_first <= raw_residual;
      residual_second <= residual_first;
    end

    always_comb begin
      joined = {64'd0, leftover};
      if (fetch_second) begin
        joined = joined | ({56'd0, fetched_word} << (8 * residual_second));
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        raw_byte[lane] <= joined[lane];
      end
    end

    // The leftover bytes are ORed into the next word, so they must be zero after a reset that cut a block.
    always_ff @(posedge clk) begin
      if (rst) begin
        leftover <= '0;
      end else if (advance_second) begin
        for (int index = 0; index < 7; index++) begin
          leftover[index] <= joined[index + LANES];
        end
      end
    end
  end

endmodule
