`timescale 1ns/1ps

module wde_tb;

  localparam int STREAM_DEPTH = 16384;
  localparam int ACT_DEPTH = 8192;
  localparam int RESULT_DEPTH = 1024;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int LOAD_DEPTH = 512;
  localparam int WAIT_LIMIT = 200000;
  localparam int QUIET_CYCLES = 200;
  localparam logic [31:0] CTRL_RESET = 32'h0400_0800;
  localparam logic [31:0] CTRL_MASK = 32'h07FF_0F01;
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam logic [31:0] ID_VALUE = {24'h574445, 8'(LANES)};
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ROWS = 3'd3;
  localparam logic [2:0] REG_BLOCKS = 3'd4;
  localparam logic [31:0] TABLES_VALID = 32'h0000_0100;
  localparam logic [31:0] VECTOR_LOADED = 32'h0000_0200;
  localparam logic [31:0] ROW_ACTIVE = 32'h0000_0400;

  // the ring clock drifts slowly against the core clock to sweep their phase
  localparam real RING_PERIOD = 10.013;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_WAIT_SENT = 8'h02;
  localparam logic [7:0] OP_JUMP = 8'h03;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h04;
  localparam logic [7:0] OP_SKIP_RESULTS = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h06;
  localparam logic [7:0] OP_RING_WRITE = 8'h07;
  localparam logic [7:0] OP_RING_READ = 8'h08;
  localparam logic [7:0] OP_EXPECT = 8'h09;
  localparam logic [7:0] OP_MASK = 8'h0A;
  localparam logic [7:0] OP_LOAD = 8'h0B;
  localparam logic [7:0] OP_WAIT_LOADS = 8'h0C;
  localparam logic [7:0] OP_R_MODE = 8'h0D;
  localparam logic [7:0] OP_W_GAP = 8'h0E;
  localparam logic [7:0] OP_A_GAP = 8'h0F;
  localparam logic [7:0] OP_W_QUIET = 8'h10;
  localparam logic [7:0] OP_A_QUIET = 8'h11;
  localparam logic [7:0] OP_CORE_RESET = 8'h12;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h13;
  localparam logic [7:0] OP_RING_RESET = 8'h14;
  localparam logic [7:0] OP_RING_RELEASE = 8'h15;
  localparam logic [7:0] OP_INTERVAL = 8'h16;
  localparam logic [7:0] OP_ROW_CYCLES = 8'h17;
  localparam logic [7:0] OP_BLOCK_BITS = 8'h18;
  localparam logic [7:0] OP_LOAD_AFTER = 8'h19;
  localparam logic [7:0] OP_LIMIT = 8'h1A;
  localparam logic [7:0] OP_RING_POST_WRITE = 8'h1B;
  localparam logic [7:0] OP_RING_POST_READ = 8'h1C;
  localparam logic [7:0] OP_RING_WAIT = 8'h1D;
  localparam logic [7:0] OP_RING_CYCLES = 8'h1E;
  localparam logic [7:0] OP_RING_FRAME = 8'h1F;
  localparam logic [7:0] OP_RING_PAIR = 8'h20;
  localparam logic [7:0] OP_EXPECT_DONE = 8'h21;
  localparam logic [7:0] OP_CHECK_ROWS = 8'h22;
  localparam logic [7:0] OP_ROWS_AT_RESET = 8'h23;
  localparam logic [7:0] OP_WAIT_SENT_WITHIN = 8'h24;
  localparam logic [7:0] OP_WAIT_LOAD_START = 8'h25;
  localparam logic [7:0] OP_WAIT_LOAD = 8'h26;
  localparam logic [7:0] OP_CTRL_AFTER_RESET = 8'h27;
  localparam logic [7:0] OP_W_MAX = 8'h28;
  localparam logic [7:0] OP_RESET_READ = 8'h29;
  localparam logic [7:0] OP_STREAM_BITS = 8'h2A;
  localparam logic [7:0] OP_DRAIN = 8'h2B;
  localparam logic [7:0] OP_CASE = 8'h7F;

  // ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic w_valid = 1'b0;
  logic w_ready;
  logic [127:0] w_data = '0;
  logic a_valid = 1'b0;
  logic a_ready;
  logic [127:0] a_data = '0;
  logic r_valid;
  logic r_ready = 1'b0;
  logic [31:0] r_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // only a build outside the sign-off bench sets another lane count
`ifdef BENCH_LANES
  wde #(.LANES(LANES)) dut (
`else
  wde dut (
`endif
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .a_valid(a_valid),
    .a_ready(a_ready),
    .a_data(a_data),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n)
  );

  // case data
  logic [127:0] stream [STREAM_DEPTH];
  logic [127:0] act_words [ACT_DEPTH];
  logic [31:0] expected [RESULT_DEPTH];
  logic [63:0] script [SCRIPT_DEPTH];
  string case_name = "";
  string cases_left = "";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  int expected_rows = 0;
  real core_period = 1.0;
  real watchdog_ns = 1.0e6;
  real watchdog_end = 0.0;
  bit ready_to_run = 1'b0;
  bit powered = 1'b0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // beats of the record that starts with this header
  function automatic int record_length(input logic [127:0] header);
    int words;
    case (header[3:0])
      4'd1: return 5;
      4'd2: begin
        words = 0;
        for (int lane = 0; lane < 8; lane++)
          words = words + int'(header[8 + 6 * lane +: 6]);
        return 1 + (words + 3) / 4 + 64;
      end
      default: return 1;
    endcase
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %t", case_name, message, $realtime);
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // reset pins and the cycles around them
  real core_assert_time = 0.0;
  real ring_assert_time = 0.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit core_pin_before = 1'b1;
  bit ring_pin_before = 1'b1;
  bit core_window = 1'b0;
  bit ring_window = 1'b0;
  bit core_settled = 1'b0;
  bit core_was_reset = 1'b0;
  bit ring_was_reset = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges = core_pin_before ? 1 : core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
    end
    core_pin_before = core_rst_n;

    // The reset reaches the logic on the fourth edge after the pin falls, so nothing may transfer on that edge.
    // The ports stay low up to the second edge after the synchronized reset ends, the fifth after the pin rises.
    core_window = core_low_edges >= 4 && (!core_rst_n || core_high_edges <= 5);
    core_settled = core_rst_n && core_high_edges > 8;
    if (!core_rst_n && core_low_edges == 4 && ((w_valid && w_ready) || (a_valid && a_ready) || (r_valid && r_ready)))
      fail($sformatf("transfer on the fourth edge of the core reset (weight %0b, activation %0b, result %0b)",
                     w_valid && w_ready, a_valid && a_ready, r_valid && r_ready));
    if (core_window && w_ready)
      fail("w_ready high during core reset");
    if (core_window && a_ready)
      fail("a_ready high during core reset");
    if (core_window && r_valid)
      fail("r_valid high during core reset");
  end

  // ring monitor
  bit ring_in_before = 1'b0;
  bit ring_synced = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges = ring_pin_before ? 1 : ring_low_edges + 1;
      ring_high_edges = 0;
      ring_synced = 1'b0;
    end else begin
      ring_high_edges = ring_high_edges + 1;
    end
    ring_pin_before = ring_rst_n;

    // low from the fourth edge after the pin falls to the cycle after the synchronized reset ends
    ring_window = ring_low_edges >= 4 && (!ring_rst_n || ring_high_edges <= 4);
    if (ring_window && ring_out_valid)
      fail("ring_out_valid high during ring reset");

    // bytes pass with one cycle of delay, checked from the first idle cycle after a reset
    if (ring_synced && ring_out_valid !== ring_in_before)
      fail($sformatf("ring_out_valid %0b one cycle after ring_in_valid %0b", ring_out_valid, ring_in_before));
    if (ring_rst_n && ring_high_edges > 4 && !ring_in_before)
      ring_synced = 1'b1;
    ring_in_before = ring_in_valid;
  end

  always @(posedge core_clk)
    if (cycle > 40 && scan_out !== '0)
      fail("scan_out not low outside shift");

  // weight source
  int w_index = 0;
  int w_limit = 0;
  int w_gap_percent = 0;
  int w_gap = 0;
  bit w_stopped = 1'b0;
  longint w_taken [STREAM_DEPTH];
  logic [31:0] w_random = 32'h1234_5678;

  // records taken since the core reset; blocks are counted at their header and at their last beat
  int record_left = 0;
  logic [3:0] record_type = '0;
  int tables_taken = 0;
  int blocks_started = 0;
  int blocks_ended = 0;
  longint block_end_cycle [STREAM_DEPTH];

  always @(posedge core_clk) begin
    if (w_valid && w_ready) begin
      w_taken[w_index] = cycle;
      w_index = w_index + 1;
      if (record_left == 0) begin
        record_left = record_length(w_data);
        record_type = w_data[3:0];
        if (record_type == 4'd2)
          blocks_started = blocks_started + 1;
      end
      record_left = record_left - 1;
      if (record_left == 0 && record_type == 4'd1)
        tables_taken = tables_taken + 1;
      if (record_left == 0 && record_type == 4'd2) begin
        block_end_cycle[blocks_ended] = cycle;
        blocks_ended = blocks_ended + 1;
      end
      if (w_gap_percent != 0) begin
        w_random = next_random(w_random);
        if (w_random % 100 < w_gap_percent)
          w_gap = 1 + int'(w_random[31:30]);
      end
    end else if (w_gap > 0) begin
      w_gap = w_gap - 1;
    end
    if (!w_stopped && w_gap == 0 && w_index < w_limit) begin
      w_valid <= 1'b1;
      w_data <= stream[w_index];
    end else begin
      w_valid <= 1'b0;
    end
  end

  // activation source
  int load_offset [LOAD_DEPTH];
  int load_beats [LOAD_DEPTH];
  longint load_first [LOAD_DEPTH];
  bit load_started [LOAD_DEPTH];
  int loads_issued = 0;
  int load_next = 0;
  int load_beat = 0;
  int a_transfers = 0;
  int a_gap_percent = 0;
  int a_gap = 0;
  bit a_stopped = 1'b0;
  int loads_done = 0;
  logic [31:0] a_random = 32'h9E37_79B9;

  always @(posedge core_clk) begin
    if (a_valid && a_ready) begin
      a_transfers = a_transfers + 1;
      if (load_beat == 0) begin
        load_first[load_next] = cycle;
        load_started[load_next] = 1'b1;
      end
      load_beat = load_beat + 1;
      if (load_beat == load_beats[load_next]) begin
        load_next = load_next + 1;
        load_beat = 0;
        loads_done = loads_done + 1;
      end
      if (a_gap_percent != 0) begin
        a_random = next_random(a_random);
        if (a_random % 100 < a_gap_percent)
          a_gap = 1 + int'(a_random[31:30]);
      end
    end else if (a_gap > 0) begin
      a_gap = a_gap - 1;
    end
    if (!a_stopped && a_gap == 0 && load_next < loads_issued) begin
      a_valid <= 1'b1;
      a_data <= act_words[load_offset[load_next] + load_beat];
    end else begin
      a_valid <= 1'b0;
    end
  end

  // result sink
  int result_index = 0;
  longint result_cycle [RESULT_DEPTH];
  longint last_result_cycle = 0;
  int rows_since_reset = 0;
  int rows_at_assert = 0;
  int r_mode = 0;
  bit r_held = 1'b0;
  logic [31:0] r_held_data = '0;
  logic [31:0] r_random = 32'h0BAD_CAFE;

  always @(posedge core_clk) begin
    if (r_held && core_settled && (!r_valid || r_data !== r_held_data))
      fail("r_valid fell or r_data changed before the transfer");
    if (r_valid && r_ready) begin
      if (result_index >= expected_rows)
        fail($sformatf("result %08x with no row left", r_data));
      if (r_data !== expected[result_index])
        fail($sformatf("row %0d result %08x, expected %08x", result_index, r_data, expected[result_index]));
      result_cycle[result_index] = cycle;
      result_index = result_index + 1;
      last_result_cycle = cycle;
      if (core_rst_n)
        rows_since_reset = rows_since_reset + 1;
      else
        rows_at_assert = rows_at_assert + 1;
    end
    r_held = r_valid && !r_ready;
    r_held_data = r_data;

    r_random = next_random(r_random);
    if (!powered)
      r_ready <= 1'b0;
    else case (r_mode)
      0: r_ready <= 1'b1;
      1: r_ready <= r_random[31:30] != 2'b00;
      default: r_ready <= 1'b0;
    endcase
  end

  // ring master, one request at a time; bytes change 1 ns after a ring edge, and returned byte n is
  // sampled two edges after byte n is driven
  logic [7:0] ring_send [12];
  logic [7:0] ring_got [12];
  bit ring_got_valid [12];
  int ring_count = 6;
  bit ring_request = 1'b0;
  bit ring_sample_valid = 1'b0;
  logic [7:0] ring_sample_data = '0;
  real ring_frame_time = 0.0;

  always @(posedge ring_clk) begin
    ring_sample_valid = ring_out_valid;
    ring_sample_data = ring_out_data;
  end

  initial begin
    forever begin
      wait (ring_request);
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = ring_send[0];
      ring_frame_time = $realtime;
      for (int edge_index = 1; edge_index <= ring_count + 1; edge_index++) begin
        @(posedge ring_clk);
        #1.0;
        if (edge_index >= 2) begin
          ring_got_valid[edge_index - 2] = ring_sample_valid;
          ring_got[edge_index - 2] = ring_sample_data;
        end
        if (edge_index < ring_count)
          ring_in_data = ring_send[edge_index];
        else
          ring_in_valid = 1'b0;
      end
      ring_request = 1'b0;
    end
  end

  bit ring_ok = 1'b0;
  logic [31:0] ring_data = '0;
  logic [31:0] last_value = '0;
  logic [31:0] mask = 32'hFFFF_FFFF;

  task automatic ring_fill(input int frame, input logic [7:0] hop, input logic [7:0] control, input logic [31:0] data);
    ring_send[6 * frame] = hop;
    ring_send[6 * frame + 1] = control;
    for (int index = 0; index < 4; index++)
      ring_send[6 * frame + 2 + index] = data[8 * index +: 8];
  endtask

  task automatic ring_post(input logic [7:0] hop, input logic [7:0] control, input logic [31:0] data);
    wait (!ring_request);
    ring_fill(0, hop, control, data);
    ring_count = 6;
    ring_request = 1'b1;
  endtask

  // judges returned frame n against the rules for a frame that passes or is taken
  task automatic ring_judge(input int frame, output bit complete, output bit right, output logic [31:0] data);
    logic [7:0] hop;
    logic [7:0] control;
    bit taken;
    hop = ring_send[6 * frame];
    control = ring_send[6 * frame + 1];
    taken = hop == 8'd0 && !control[6];
    complete = 1'b1;
    for (int index = 0; index < 6; index++)
      complete = complete && ring_got_valid[6 * frame + index];
    for (int index = 0; index < 4; index++)
      data[8 * index +: 8] = ring_got[6 * frame + 2 + index];
    right = complete && ring_got[6 * frame] == hop - 8'd1;
    if (taken)
      right = right && ring_got[6 * frame + 1] == (control | 8'h40);
    else
      right = right && ring_got[6 * frame + 1] == control && data == {ring_send[6 * frame + 5], ring_send[6 * frame + 4],
                                                                      ring_send[6 * frame + 3], ring_send[6 * frame + 2]};
  endtask

  // CTRL holds its reset value, or the last write that the node took after the last ring reset ended
  logic [31:0] ctrl_expected = CTRL_RESET;
  real ring_release_time = 0.0;

  task automatic note_write(input bit right);
    if (right && ring_send[0] == 8'd0 && ring_send[1][7:3] == 5'b10000 && ring_send[1][2:0] == REG_CTRL
        && ring_frame_time > ring_release_time)
      ctrl_expected = {ring_send[5], ring_send[4], ring_send[3], ring_send[2]};
  endtask

  task automatic ring_finish();
    bit complete;
    bit right;
    wait (!ring_request);
    ring_judge(0, complete, right, ring_data);
    ring_ok = complete && right;
    last_value = ring_data;
    note_write(ring_ok);
  endtask

  task automatic ring_access(input logic [7:0] control, input logic [31:0] data);
    ring_post(8'd0, control, data);
    ring_finish();
    if (!ring_ok)
      fail($sformatf("ring frame %02x not returned done", control));
  endtask

  task automatic ring_read(input logic [2:0] address);
    ring_access({5'b00000, address}, 32'h0);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(input int limit, input longint start, input string what);
    while (w_index < w_limit) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: beat %0d of %0d not taken within %0d cycles", what, w_index, w_limit, limit));
    end
    if (w_limit > 0 && w_taken[w_limit - 1] - start > limit)
      fail($sformatf("%s: beat %0d taken %0d cycles after the start, more than %0d", what, w_limit - 1,
                     w_taken[w_limit - 1] - start, limit));
  endtask

  task automatic wait_results(input int count);
    longint start;
    start = cycle;
    while (result_index < count) begin
      @(posedge core_clk);
      if (cycle - start > WAIT_LIMIT)
        fail($sformatf("waiting for result %0d, %0d received", count, result_index));
    end
  endtask

  task automatic wait_load(input int count, input bit started);
    longint start;
    start = cycle;
    while (load_next < count && !(started && load_started[count - 1])) begin
      @(posedge core_clk);
      if (cycle - start > WAIT_LIMIT)
        fail($sformatf("load %0d not taken", count - 1));
    end
  endtask

  task automatic check_rows();
    while (cycle - last_result_cycle < QUIET_CYCLES || !core_settled)
      @(posedge core_clk);
    wait_cycles(QUIET_CYCLES);

    // the status crossing is resent every few ring cycles, so the reads land on three phases of it
    for (int read = 0; read < 3; read++) begin
      repeat (read) @(posedge ring_clk);
      ring_read(REG_ROWS);
      if (last_value != rows_since_reset)
        fail($sformatf("ROWS %0d, %0d results since the core reset", last_value, rows_since_reset));
    end
  endtask

  // every register right after a reset, against its reset value
  longint reset_read_cycle = 0;

  task automatic read_expect(input logic [2:0] address, input string name, input string kind, input logic [31:0] value);
    ring_read(address);
    if (last_value !== value)
      fail($sformatf("%s read %08x after the %s, expected %08x", name, last_value, kind, value));
  endtask

  task automatic reset_read();
    string kind;
    logic [31:0] state;
    longint start;
    int recent;
    int lowest;
    if (!core_was_reset && !ring_was_reset)
      fail("register read after a reset, but no reset since the last one");
    kind = !ring_was_reset ? "core reset" : (!core_was_reset ? "ring reset" : "core and ring resets");
    reset_read_cycle = cycle;

    // the node leaves its reset three cycles after the pin, and takes a frame only after an idle cycle
    while ($realtime < ring_release_time + 6.0 * RING_PERIOD)
      @(posedge ring_clk);
    read_expect(REG_ID, "ID", kind, ID_VALUE);
    read_expect(REG_CTRL, "CTRL", kind, ctrl_expected);

    // the snapshot may be 100 ns old, so after a core reset it is read once the reset has been in it that long
    if (core_was_reset)
      while ($realtime < core_assert_time + 3.0 * core_period + 110.0)
        @(posedge ring_clk);

    // STATUS, ROWS and BLOCKS read 0 until the first snapshot after a ring reset, and after a core reset
    // until the core has taken something. No run that resets raises a flag.
    state = (loads_done > 0 ? VECTOR_LOADED : 32'h0) | (tables_taken > 0 ? TABLES_VALID : 32'h0)
          | (blocks_started > 0 ? ROW_ACTIVE : 32'h0);
    ring_read(REG_STATUS);
    if ((last_value & ~state) != 0)
      fail($sformatf("STATUS read %08x after the %s, expected 0 apart from %08x", last_value, kind, state));

    start = cycle;
    recent = 0;
    for (int index = result_index - 1; index >= 0 && result_cycle[index] > start - 110; index--)
      recent = recent + 1;
    lowest = rows_since_reset - recent;
    ring_read(REG_ROWS);
    if (last_value != 0 && (int'(last_value) < lowest || int'(last_value) > rows_since_reset))
      fail($sformatf("ROWS read %0d after the %s, expected 0 or %0d to %0d", last_value, kind, lowest, rows_since_reset));

    start = cycle;
    recent = 0;
    for (int index = blocks_ended - 1; index >= 0 && block_end_cycle[index] > start - 110; index--)
      recent = recent + 1;
    lowest = blocks_ended - recent;
    ring_read(REG_BLOCKS);
    if (last_value != 0 && (int'(last_value) < lowest || int'(last_value) > blocks_started))
      fail($sformatf("BLOCKS read %0d after the %s, expected 0 or %0d to %0d", last_value, kind, lowest, blocks_started));

    for (int address = 5; address < 8; address++)
      read_expect(3'(address), $sformatf("register %0d", address), kind, 32'h0);
    core_was_reset = 1'b0;
    ring_was_reset = 1'b0;
  endtask

  // core reset at a random phase; the sources stop before the pin falls and stay stopped release_time told
  logic [31:0] phase_random = 32'h2545_F491;

  task automatic forget_taken(input int next_load);
    tables_taken = 0;
    blocks_started = 0;
    blocks_ended = 0;
    record_left = 0;
    loads_done = 0;
    load_next = next_load;
    load_beat = 0;
    a_gap = 0;
    w_gap = 0;
  endtask

  // With offered set, the pin falls 0.1 cycle after an edge and the task returns at once, so that the ops
  // behind it offer a stream, a load and result ready from the second edge on.
  bit offered_reset = 1'b0;
  int offered_edges = 0;
  int offered_beat = 0;
  int offered_load = 0;

  task automatic core_reset_assert(input bit offered);
    @(posedge core_clk);
    phase_random = next_random(phase_random);
    if (!offered) begin
      w_stopped = 1'b1;
      a_stopped = 1'b1;
    end
    #(core_period * (offered ? 0.1 : (0.05 + 0.9 * real'(phase_random % 1000) / 1000.0)));
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    core_was_reset = 1'b1;
    rows_at_assert = rows_since_reset;
    rows_since_reset = 0;
    if (offered) begin
      offered_edges = 0;
      offered_reset = 1'b1;
      return;
    end
    repeat (5) @(posedge core_clk);
    forget_taken(loads_issued);
    a_stopped = 1'b0;
  endtask

  // What the ports take before the reset reaches the logic is lost with it, so once the reset is there the
  // stream and the load start again where they stood at the first edge.
  always @(posedge core_clk)
    if (offered_reset) begin
      offered_edges = offered_edges + 1;
      if (offered_edges == 1) begin
        offered_beat = w_index;
        offered_load = load_next;
      end
      if (offered_edges == 4) begin
        if (!w_valid || !a_valid || !r_ready)
          fail("the sources did not offer on the fourth edge of the core reset");
        forget_taken(offered_load);
        w_index = offered_beat;
        offered_reset = 1'b0;
      end
    end

  task automatic core_reset_release(input int length);
    real release_time;
    release_time = core_assert_time + core_period * length;
    if ($realtime < release_time)
      #(release_time - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    phase_random = next_random(phase_random);
    #(RING_PERIOD * (0.05 + 0.9 * real'(phase_random % 1000) / 1000.0));
    ring_rst_n = 1'b0;
    ring_assert_time = $realtime;
    ring_was_reset = 1'b1;
  endtask

  task automatic ring_reset_release(input int length);
    real release_time;
    release_time = ring_assert_time + RING_PERIOD * length;
    if ($realtime < release_time)
      #(release_time - $realtime);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ctrl_expected = CTRL_RESET;
  endtask

  // block-record beats of the stream between two beats, found from the record headers
  task automatic block_bits(input int first, input int last, input bit each_record);
    int index;
    int beats;
    int records;
    int length;
    real bits;
    index = first;
    beats = 0;
    records = 0;
    if (w_index < last)
      fail("block_bits: beats not taken yet");
    while (index < last) begin
      length = record_length(stream[index]);
      if (stream[index][3:0] == 4'd2) begin
        if (each_record && (length < 116 || length > 120))
          fail($sformatf("block record at beat %0d has %0d beats, outside 14.5 to 15 bits a weight", index, length));
        beats = beats + length;
        records = records + 1;
      end
      index = index + length;
    end
    bits = 128.0 * beats / (1024.0 * records);
    $display("FIGURE stream_bits_per_weight %0.4f", bits);
  endtask

  // script
  int limit = 0;

  // the result of a row against the transfer of its last beat, with limit as the latency
  task automatic drain_check(input int row, input int beat);
    longint start;
    int past;
    start = cycle;
    while (w_index <= beat) begin
      @(posedge core_clk);
      if (cycle - start > WAIT_LIMIT)
        fail($sformatf("beat %0d not taken", beat));
    end
    while (result_index <= row && cycle - w_taken[beat] <= limit)
      @(posedge core_clk);

    // beats after the row's last one that the port took up to its result
    past = 0;
    while (beat + 1 + past < w_index && (result_index <= row || w_taken[beat + 1 + past] <= result_cycle[row]))
      past = past + 1;
    if (result_index <= row) begin
      fail($sformatf("row %0d: no result %0d cycles after its last beat %0d, %0d beats taken past it", row, limit, beat, past));
    end else begin
      $display("row %0d: result %0d cycles after its last beat %0d, at most %0d, %0d beats taken past it", row,
               result_cycle[row] - w_taken[beat], beat, limit, past);
      if (result_cycle[row] - w_taken[beat] > limit)
        fail($sformatf("row %0d: result %0d cycles after its last beat, more than %0d", row, result_cycle[row] - w_taken[beat], limit));
    end
  endtask

  // A run may name several cases, separated by commas. They run in turn, each from both resets at their
  // minimum lengths as after power-up.
  longint case_start = 0;

  task automatic read_case();
    int comma;
    comma = cases_left.len();
    for (int index = 0; index < cases_left.len(); index++)
      if (cases_left[index] == ",") begin
        comma = index;
        break;
      end
    case_name = cases_left.substr(0, comma - 1);
    cases_left = comma < cases_left.len() ? cases_left.substr(comma + 1, cases_left.len() - 1) : "";

    for (int index = 0; index < STREAM_DEPTH; index++) begin
      stream[index] = '0;
      w_taken[index] = 0;
    end
    for (int index = 0; index < ACT_DEPTH; index++)
      act_words[index] = '0;
    for (int index = 0; index < LOAD_DEPTH; index++) begin
      load_offset[index] = 0;
      load_beats[index] = 1;
      load_first[index] = 0;
      load_started[index] = 1'b0;
    end
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      expected[index] = '0;
      result_cycle[index] = 0;
    end
    for (int index = 0; index < SCRIPT_DEPTH; index++)
      script[index] = {OP_END, 56'h0};

    $readmemh({case_folder, "/", case_name, "/stream.hex"}, stream);
    $readmemh({case_folder, "/", case_name, "/act.hex"}, act_words);
    $readmemh({case_folder, "/", case_name, "/expect.hex"}, expected);
    $readmemh({case_folder, "/", case_name, "/script.hex"}, script);
    if (script[0][63:56] != OP_CASE)
      fail("script does not start with its case entry");
    watchdog_ns = 1000.0 * script[0][55:32];
    watchdog_end = $realtime + watchdog_ns;
    for (int index = 1; index < SCRIPT_DEPTH; index++)
      if (script[index][63:56] == OP_END) begin
        expected_rows = script[index][31:0];
        break;
      end
    case_start = cycle;
  endtask

  task automatic next_case();
    wait (!ring_request);
    ring_reset_assert();
    core_reset_assert(1'b0);
    read_case();
    w_index = 0;
    w_limit = 0;
    w_stopped = 1'b0;
    w_gap_percent = 0;
    a_gap_percent = 0;
    loads_issued = 0;
    forget_taken(0);
    result_index = 0;
    r_mode = 0;
    mask = 32'hFFFF_FFFF;
    limit = 0;
    ring_reset_release(4);
    core_reset_release(48);
    repeat (6) @(posedge ring_clk);
    reset_read();
  endtask

  initial begin
    logic [7:0] op;
    int a;
    logic [31:0] b;
    int pc;
    longint start;
    logic [7:0] op_before;
    real mean;
    bit complete;
    bit right;
    logic [31:0] first_data;

    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("case=%s", cases_left))
      fail("no +case given");
    if ($value$plusargs("seed=%d", seed)) begin
      w_random = w_random ^ seed;
      a_random = a_random ^ (seed * 7);
      r_random = r_random ^ (seed * 13);
      phase_random = phase_random ^ (seed * 17);
    end
    void'($value$plusargs("cases=%s", case_folder));
    read_case();
    ready_to_run = 1'b1;

    // both resets at their minimum lengths from power-up
    core_assert_time = 0.0;
    ring_assert_time = 0.0;
    ring_reset_release(4);
    core_reset_release(48);
    repeat (6) @(posedge ring_clk);
    powered = 1'b1;
    core_was_reset = 1'b1;
    ring_was_reset = 1'b1;
    reset_read();

    pc = 1;
    op = OP_CASE;
    forever begin
      op_before = op;
      op = script[pc][63:56];
      a = int'(script[pc][55:32]);
      b = script[pc][31:0];
      pc = pc + 1;
      case (op)
        OP_END: begin
          if (result_index != b)
            fail($sformatf("%0d results at the end, %0d rows", result_index, b));
          $display("%s: %0d rows checked in %0d cycles", case_name, b, cycle - case_start);
          if (cases_left == "") begin
            $display("BENCH PASS");
            $finish;
          end
          next_case();
          pc = 1;
          op = OP_CASE;
        end
        OP_SEND: w_limit = b;
        OP_WAIT_SENT: wait_sent(WAIT_LIMIT, cycle, "send");
        // a register read after the reset does not delay the start of the deadline
        OP_WAIT_SENT_WITHIN: wait_sent(b, op_before == OP_RESET_READ ? reset_read_cycle : cycle, "after reset");
        OP_JUMP: begin
          w_index = b;
          w_limit = b;
          w_stopped = 1'b0;
        end
        OP_WAIT_RESULTS: wait_results(b);
        OP_SKIP_RESULTS: begin
          if (result_index > b)
            fail($sformatf("%0d results before a reset, rows before it end at %0d", result_index, b));
          result_index = b;
        end
        OP_WAIT_CYCLES: wait_cycles(b);
        OP_RING_WRITE: ring_access({5'b10000, a[2:0]}, b);
        OP_RING_READ: ring_read(a[2:0]);
        OP_MASK: mask = b;
        OP_EXPECT: if ((last_value & mask) != b)
          fail($sformatf("register read %08x, mask %08x, expected %08x", last_value, mask, b));
        OP_LOAD: begin
          load_offset[loads_issued] = b;
          load_beats[loads_issued] = a;
          loads_issued = loads_issued + 1;
        end
        OP_WAIT_LOADS: wait_load(loads_issued, 1'b0);
        OP_WAIT_LOAD: wait_load(a + 1, 1'b0);
        OP_WAIT_LOAD_START: wait_load(a + 1, 1'b1);
        OP_R_MODE: r_mode = b;
        OP_W_GAP: w_gap_percent = b;
        OP_A_GAP: a_gap_percent = b;
        OP_W_QUIET: begin
          start = w_index;
          repeat (b) begin
            @(posedge core_clk);
            if (w_index != start)
              fail($sformatf("weight beat %0d taken while the port must be stopped", start));
          end
          if (start >= w_limit)
            $display("note: no weight beat was offered during the quiet check at %t", $realtime);
        end
        OP_A_QUIET: begin
          start = a_transfers;
          repeat (b) begin
            @(posedge core_clk);
            if (a_transfers != start)
              fail("activation beat taken while the store holds an unreleased vector");
          end
        end
        OP_W_MAX: if (w_index > b)
          fail($sformatf("%0d weight beats taken, at most %0d may be taken behind four outstanding rows", w_index, b));
        OP_CORE_RESET: core_reset_assert(a[0]);
        OP_CORE_RELEASE: core_reset_release(b);
        OP_RING_RESET: ring_reset_assert();
        OP_RING_RELEASE: ring_reset_release(b);
        OP_INTERVAL: begin
          $display("row %0d: %0d cycles after the previous result, at most %0d", a, result_cycle[a] - result_cycle[a - 1], b);
          if (result_cycle[a] - result_cycle[a - 1] > b)
            fail($sformatf("row %0d took %0d cycles, more than %0d", a, result_cycle[a] - result_cycle[a - 1], b));
        end
        OP_ROW_CYCLES: begin
          mean = real'(result_cycle[b] - result_cycle[a]) / real'(b - a);
          $display("FIGURE row_cycles %0.2f", mean);
          if (mean > limit)
            fail($sformatf("mean row time %0.2f cycles, more than %0d", mean, limit));
        end
        OP_BLOCK_BITS: block_bits(a, b, 1'b1);
        OP_STREAM_BITS: block_bits(a, b, 1'b0);
        OP_DRAIN: drain_check(a, int'(b));
        OP_LOAD_AFTER: begin
          wait_load(a + 1, 1'b1);
          if (w_index <= b || load_first[a] <= w_taken[b])
            fail($sformatf("load %0d started before its vector was released at beat %0d", a, b));
        end
        OP_LIMIT: limit = b;
        OP_RING_POST_WRITE: ring_post(8'd0, {5'b10000, a[2:0]}, b);
        OP_RING_POST_READ: ring_post(8'd0, {5'b00000, a[2:0]}, 32'h0);
        OP_RING_WAIT: ring_finish();
        OP_RESET_READ: reset_read();
        OP_RING_CYCLES: repeat (b) @(posedge ring_clk);
        OP_RING_FRAME: begin
          ring_post(a[15:8], a[7:0], b);
          wait (!ring_request);
          ring_judge(0, complete, right, last_value);
          if (!right)
            fail($sformatf("frame hop %0d control %02x came back wrong", a[15:8], a[7:0]));
          note_write(right);
        end
        OP_RING_PAIR: begin
          wait (!ring_request);
          ring_fill(0, 8'd0, {5'b00000, REG_ID}, 32'h0);
          ring_fill(1, 8'd0, {5'b00000, a[2:0]}, 32'h0);
          ring_count = 12;
          ring_request = 1'b1;
          wait (!ring_request);
          ring_judge(0, complete, right, first_data);
          if (!right || first_data != ID_VALUE)
            fail("first of two frames without a gap came back wrong");
          ring_judge(1, complete, right, last_value);
          if (!right)
            fail("second of two frames without a gap came back wrong");
        end
        OP_EXPECT_DONE: if (ring_ok != b[0])
          fail($sformatf("ring frame done %0b, expected %0b", ring_ok, b[0]));
        OP_CHECK_ROWS: check_rows();
        OP_ROWS_AT_RESET: if (last_value != 0 && last_value != rows_at_assert)
          fail($sformatf("ROWS read %0d across a core reset, expected 0 or %0d", last_value, rows_at_assert));
        OP_CTRL_AFTER_RESET: begin
          complete = ring_ok;
          ring_read(REG_CTRL);
          if ((last_value & CTRL_MASK) != (complete ? b : CTRL_RESET))
            fail($sformatf("CTRL %08x after a write that was %s", last_value, complete ? "done" : "lost"));
        end
        default: fail($sformatf("unknown script entry %016x", script[pc - 1]));
      endcase
    end
  end

  initial begin
    wait (ready_to_run);
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

endmodule
