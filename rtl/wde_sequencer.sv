module wde_sequencer #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,

  // lanes
  input  logic [LANES-1:0]  lane_ready,
  input  logic [LANES-1:0]  lane_busy,
  input  logic [LANES-1:0]  lane_decode_error,
  input  logic [LANES-1:0]  lane_chunk_overrun,
  output logic [LANES-1:0]  lane_advance,
  output logic [LANES-1:0]  lane_column,
  output logic [LANES-1:0]  lane_block_last,
  output logic [LANES-1:0]  lane_row_first,
  output logic [LANES-1:0]  lane_row_last,

  // blocks parsed by ingress
  input  logic              block_push,
  input  logic              block_row_first,
  input  logic              block_row_last,
  input  logic              block_last_use,
  input  logic [2:0]        block_index,
  input  logic              block_epoch,
  input  logic              raw_available,
  input  logic              tables_valid,
  input  logic              tables_epoch,
  output logic              raw_pop,
  output logic              sequencer_idle,

  // raw bytes of the advance
  output logic              raw_advance,
  output logic              raw_fetch,
  output logic [6:0]        raw_word,
  output logic              raw_parity,
  output logic [2:0]        raw_residual,

  // activation of the advance
  input  logic              vector_loaded,
  output logic              act_advance,
  output logic [9:0]        act_word,
  output logic [2:0]        act_offset,
  output logic              act_release,

  // result credits
  input  logic              row_done,

  // status
  input  logic              table_rejected_set,
  input  logic              record_error_set,
  input  logic              block_taken,
  input  logic              row_open,
  input  logic [3:0]        clear_flags,
  output logic [3:0]        flags,
  output logic [31:0]       block_count,
  output logic              row_active
);

  localparam int BLOCK_BYTES = 1024;
  localparam int ROW_CREDITS = 4;

  // block queue, two deep
  // A third block can't be parsed before the oldest has finished, because its header follows
  // the raw section of the second, which only advances after the oldest block.
  typedef struct packed {
    logic       epoch;
    logic [2:0] index;
    logic       last_use;
    logic       row_last;
    logic       row_first;
  } block_entry_t;

  block_entry_t [1:0] queue;
  logic [1:0]         queue_count;
  block_entry_t       head;
  block_entry_t       pushed;

  assign head = queue[0];
  assign pushed.epoch = block_epoch;
  assign pushed.index = block_index;
  assign pushed.last_use = block_last_use;
  assign pushed.row_last = block_row_last;
  assign pushed.row_first = block_row_first;

  // position of the next advance
  // The shape of the next advance is held in registers, so the decision below is a plain AND.
  logic [9:0]  position;
  logic [7:0]  words_fetched;
  logic [2:0]  residual;
  logic        parity;
  logic        block_first;
  logic        advance_last;
  logic [3:0]  columns;
  logic        fetch;
  logic        fetch_low;
  logic [9:0]  position_after;
  logic [7:0]  words_after;
  logic [2:0]  residual_after;
  logic [10:0] end_after;
  logic        last_after;
  logic [3:0]  columns_after;
  logic        fetch_after;
  logic        row_start;

  assign position_after = advance_last ? 10'd0 : position + 10'(LANES);
  assign words_after = advance_last ? 8'd0 : words_fetched + 8'(fetch);
  assign residual_after = advance_last ? 3'd0 : 3'({1'b0, residual} + (fetch ? 4'd8 : 4'd0) - 4'(LANES));
  assign end_after = {1'b0, position_after} + 11'(LANES);
  assign last_after = end_after >= 11'(BLOCK_BYTES);
  assign columns_after = last_after ? 4'(BLOCK_BYTES - 32'(position_after)) : 4'(LANES);
  assign fetch_after = {1'b0, residual_after} < columns_after;
  assign row_start = head.row_first && block_first;

  // advance decision
  logic [2:0] outstanding_rows;
  logic       block_ready;
  logic       vector_ready;
  logic       credit_ready;
  logic       advance_ready;
  logic       advance_next;

  assign block_ready = (queue_count != 2'd0) && (head.epoch == tables_epoch);
  assign vector_ready = vector_loaded && !act_release;
  assign credit_ready = outstanding_rows < 3'(ROW_CREDITS);

  // Raw availability is the late input, so it joins last.
  assign advance_ready = block_ready
                      && tables_valid
                      && (&lane_ready)
                      && vector_ready
                      && (!row_start || credit_ready);

  assign advance_next = advance_ready && (!fetch_low || raw_available);
  assign raw_pop = advance_ready && fetch_low && raw_available;

  // block queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(block_push) - 2'(advance_next && advance_last);
    end
  end

  always_ff @(posedge clk) begin
    if (advance_next && advance_last) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : pushed;
    end else if (queue_count == 2'd0) begin
      queue[0] <= pushed;
    end
    if (block_push) begin
      queue[1] <= pushed;
    end
  end

  // position update
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 10'd0;
      words_fetched <= 8'd0;
      residual <= 3'd0;
      parity <= 1'b0;
      block_first <= 1'b1;
      advance_last <= 1'b0;
      columns <= 4'(LANES);
      fetch <= 1'b1;
      fetch_low <= 1'b1;
    end else if (advance_next) begin
      position <= position_after;
      words_fetched <= words_after;
      residual <= residual_after;
      parity <= parity ^ advance_last;
      block_first <= advance_last;
      advance_last <= last_after;
      columns <= columns_after;
      fetch <= fetch_after;
      fetch_low <= fetch_after && !words_after[6];
    end
  end

  // per-lane advance registers
  // The copies are kept apart through synthesis, so that each drives only its own lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_advance[lane] <= 1'b0;
        lane_column[lane] <= 1'b0;
        lane_block_last[lane] <= 1'b0;
        lane_row_first[lane] <= 1'b0;
        lane_row_last[lane] <= 1'b0;
      end else begin
        lane_advance[lane] <= advance_next;
        lane_column[lane] <= advance_next && (columns > 4'(lane));
        lane_block_last[lane] <= advance_next && advance_last;
        lane_row_first[lane] <= advance_next && row_start;
        lane_row_last[lane] <= advance_next && advance_last && head.row_last;
      end
    end
  end

  // raw and activation copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_advance <= 1'b0;
      act_advance <= 1'b0;
      act_release <= 1'b0;
    end else begin
      raw_advance <= advance_next;
      act_advance <= advance_next;
      act_release <= advance_next && advance_last && head.row_last && head.last_use;
    end
  end

  always_ff @(posedge clk) begin
    raw_fetch <= fetch;
    raw_word <= words_fetched[6:0];
    raw_parity <= parity;
    raw_residual <= residual;
    act_word <= {head.index, position[9:3]};
    act_offset <= position[2:0];
  end

  // row credits
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_rows <= 3'd0;
    end else begin
      outstanding_rows <= outstanding_rows + 3'(advance_next && row_start) - 3'(row_done);
    end
  end

  // idle for a table write
  // The last code of an advance in cycle A reads its table in A+1, so the tables may be written
  // once no advance of the old tables is queued and none came in the last three cycles.
  logic [2:0] advance_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_history <= 3'd0;
    end else begin
      advance_history <= {advance_history[1:0], raw_advance};
    end
  end

  assign sequencer_idle = ((queue_count == 2'd0) || (head.epoch != tables_epoch))
                       && !raw_advance
                       && (advance_history == 3'd0);

  // status
  logic [3:0] flag_set;

  assign flag_set = {|lane_chunk_overrun, |lane_decode_error, record_error_set, table_rejected_set};

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 4'd0;
      block_count <= 32'd0;
      row_active <= 1'b0;
    end else begin
      flags <= (flags & ~clear_flags) | flag_set;
      block_count <= block_count + 32'(block_taken);
      row_active <= row_open || (queue_count != 2'd0) || (lane_busy != '0);
    end
  end

endmodule
