module wde #(
  parameter int LANES = 8
) (
  // weight stream
  input  logic          w_valid,
  output logic          w_ready,
  input  logic [127:0]  w_data,

  // activation load
  input  logic          a_valid,
  output logic          a_ready,
  input  logic [127:0]  a_data,

  // result
  output logic          r_valid,
  input  logic          r_ready,
  output logic [31:0]   r_data,

  // register ring
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n
);

  // Scan chains are stitched after synthesis, which drives scan_out from the chain ends.
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic ring_rst;

  wde_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  wde_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // control and status
  logic        ctrl_enable;
  logic [3:0]  ctrl_row_blocks;
  logic [10:0] ctrl_act_beats;
  logic [3:0]  clear_flags;
  logic [3:0]  flags;
  logic [31:0] row_count;
  logic [31:0] block_count;
  logic        tables_valid;
  logic        vector_loaded;
  logic        row_active;

  wde_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ctrl_enable     (ctrl_enable),
    .ctrl_row_blocks (ctrl_row_blocks),
    .ctrl_act_beats  (ctrl_act_beats),
    .clear_flags     (clear_flags),
    .status_flags    (flags),
    .tables_valid    (tables_valid),
    .vector_loaded   (vector_loaded),
    .row_active      (row_active),
    .rows_count      (row_count),
    .blocks_count    (block_count)
  );

  // lane signals
  logic [LANES-1:0]             ring_port_free;
  logic [LANES-1:0]             ring_write;
  logic [LANES-1:0][31:0]       ring_word;
  logic [LANES-1:0][8:0]        ring_free_words;
  logic                         chunk_push;
  logic [LANES-1:0][5:0]        chunk_words;
  logic [LANES-1:0]             chunk_space;
  logic                         table_write;
  logic [5:0]                   table_rank;
  logic [7:0]                   table_exponent;
  logic                         canon_load;
  logic [9:0][10:0]             canon_limit;
  logic [9:0][5:0]              canon_offset;
  logic [LANES-1:0]             lane_advance;
  logic [LANES-1:0]             lane_column;
  logic [LANES-1:0]             lane_block_last;
  logic [LANES-1:0]             lane_row_first;
  logic [LANES-1:0]             lane_row_last;
  logic [LANES-1:0]             lane_ready;
  logic [LANES-1:0][7:0]        raw_byte;
  logic [LANES-1:0][15:0]       activation;
  logic [LANES-1:0]             psum_valid;
  logic [LANES-1:0][3:0][31:0]  psum;
  logic [LANES-1:0]             lane_busy;
  logic [LANES-1:0]             decode_error;
  logic [LANES-1:0]             chunk_overrun;

  // ingress and sequencer signals
  logic        table_rejected_set;
  logic        record_error_set;
  logic        block_taken;
  logic        row_open;
  logic        block_push;
  logic        block_row_first;
  logic        block_row_last;
  logic        block_last_use;
  logic [2:0]  block_index;
  logic        block_epoch;
  logic        raw_available;
  logic        tables_epoch;
  logic        raw_pop;
  logic        sequencer_idle;
  logic        raw_advance;
  logic        raw_fetch;
  logic [6:0]  raw_word;
  logic        raw_parity;
  logic [2:0]  raw_residual;
  logic        act_advance;
  logic [9:0]  act_word;
  logic [2:0]  act_offset;
  logic        act_release;
  logic        row_done;

  // staging macros
  logic [1:0]       staging_enable;
  logic [1:0]       staging_write;
  logic [1:0][7:0]  staging_address;
  logic [63:0]      staging_write_data;
  logic [1:0][63:0] staging_read_data;

  wde_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                (core_clk),
    .rst                (core_rst),
    .w_valid            (w_valid),
    .w_ready            (w_ready),
    .w_data             (w_data),
    .enable             (ctrl_enable),
    .row_blocks         (ctrl_row_blocks),
    .port_stopped       (flags[0] || flags[1]),
    .table_rejected_set (table_rejected_set),
    .record_error_set   (record_error_set),
    .block_taken        (block_taken),
    .row_open           (row_open),
    .block_push         (block_push),
    .block_row_first    (block_row_first),
    .block_row_last     (block_row_last),
    .block_last_use     (block_last_use),
    .block_index        (block_index),
    .block_epoch        (block_epoch),
    .raw_available      (raw_available),
    .tables_valid       (tables_valid),
    .tables_epoch       (tables_epoch),
    .raw_pop            (raw_pop),
    .sequencer_idle     (sequencer_idle),
    .raw_advance        (raw_advance),
    .raw_fetch          (raw_fetch),
    .raw_word           (raw_word),
    .raw_parity         (raw_parity),
    .raw_residual       (raw_residual),
    .ring_port_free     (ring_port_free),
    .ring_write         (ring_write),
    .ring_word          (ring_word),
    .ring_free_words    (ring_free_words),
    .chunk_push         (chunk_push),
    .chunk_words        (chunk_words),
    .chunk_space        (chunk_space),
    .table_write        (table_write),
    .table_rank         (table_rank),
    .table_exponent     (table_exponent),
    .canon_load         (canon_load),
    .canon_limit        (canon_limit),
    .canon_offset       (canon_offset),
    .raw_byte           (raw_byte),
    .staging_enable     (staging_enable),
    .staging_write      (staging_write),
    .staging_address    (staging_address),
    .staging_write_data (staging_write_data),
    .staging_read_data  (staging_read_data)
  );

  wde_sram_256x64 u_staging [1:0] (
    .clk   (core_clk),
    .ce    (staging_enable),
    .we    (staging_write),
    .addr  (staging_address),
    .wdata (staging_write_data),
    .rdata (staging_read_data)
  );

  wde_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .rst                (core_rst),
    .lane_ready         (lane_ready),
    .lane_busy          (lane_busy),
    .lane_decode_error  (decode_error),
    .lane_chunk_overrun (chunk_overrun),
    .lane_advance       (lane_advance),
    .lane_column        (lane_column),
    .lane_block_last    (lane_block_last),
    .lane_row_first     (lane_row_first),
    .lane_row_last      (lane_row_last),
    .block_push         (block_push),
    .block_row_first    (block_row_first),
    .block_row_last     (block_row_last),
    .block_last_use     (block_last_use),
    .block_index        (block_index),
    .block_epoch        (block_epoch),
    .raw_available      (raw_available),
    .tables_valid       (tables_valid),
    .tables_epoch       (tables_epoch),
    .raw_pop            (raw_pop),
    .sequencer_idle     (sequencer_idle),
    .raw_advance        (raw_advance),
    .raw_fetch          (raw_fetch),
    .raw_word           (raw_word),
    .raw_parity         (raw_parity),
    .raw_residual       (raw_residual),
    .vector_loaded      (vector_loaded),
    .act_advance        (act_advance),
    .act_word           (act_word),
    .act_offset         (act_offset),
    .act_release        (act_release),
    .row_done           (row_done),
    .table_rejected_set (table_rejected_set),
    .record_error_set   (record_error_set),
    .block_taken        (block_taken),
    .row_open           (row_open),
    .clear_flags         (clear_flags),
    .flags              (flags),
    .block_count        (block_count),
    .row_active         (row_active)
  );

  wde_act_store #(
    .LANES (LANES)
  ) u_act_store (
    .clk           (core_clk),
    .rst           (core_rst),
    .a_valid       (a_valid),
    .a_ready       (a_ready),
    .a_data        (a_data),
    .enable        (ctrl_enable),
    .act_beats     (ctrl_act_beats),
    .vector_loaded (vector_loaded),
    .act_advance   (act_advance),
    .act_word      (act_word),
    .act_offset    (act_offset),
    .act_release   (act_release),
    .activation    (activation)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wde_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                (core_clk),
      .rst                (core_rst),
      .scan_en            (scan_en),
      .ring_port_free     (ring_port_free[lane]),
      .ring_write         (ring_write[lane]),
      .ring_word          (ring_word[lane]),
      .ring_free_words    (ring_free_words[lane]),
      .chunk_push         (chunk_push),
      .chunk_words        (chunk_words[lane]),
      .chunk_space        (chunk_space[lane]),
      .table_write        (table_write),
      .table_rank         (table_rank),
      .table_exponent     (table_exponent),
      .canon_load         (canon_load),
      .canon_limit        (canon_limit),
      .canon_offset       (canon_offset),
      .advance            (lane_advance[lane]),
      .advance_column     (lane_column[lane]),
      .advance_block_last (lane_block_last[lane]),
      .advance_row_first  (lane_row_first[lane]),
      .advance_row_last   (lane_row_last[lane]),
      .lane_ready         (lane_ready[lane]),
      .raw_byte           (raw_byte[lane]),
      .activation         (activation[lane]),
      .psum_valid         (psum_valid[lane]),
      .psum               (psum[lane]),
      .lane_busy          (lane_busy[lane]),
      .decode_error       (decode_error[lane]),
      .chunk_overrun      (chunk_overrun[lane])
    );
  end

  wde_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk        (core_clk),
    .rst        (core_rst),
    .psum_valid (psum_valid),
    .psum       (psum),
    .r_valid    (r_valid),
    .r_ready    (r_ready),
    .r_data     (r_data),
    .row_done   (row_done),
    .row_count  (row_count)
  );

endmodule
