module wde_ring_core_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst,
  // control from the ring node: {clear[3:0], act_beats[10:0], row_blocks[3:0], enable}
  input  logic [19:0] control_data,
  input  logic        control_toggle,
  output logic        control_acknowledge,
  // status to the ring node: {blocks[31:0], rows[31:0], row_active, vector_loaded, tables_valid, flags[3:0]}
  output logic [70:0] status_data,
  output logic        status_toggle,
  input  logic        status_acknowledge,
  // core registers and state
  output logic        ctrl_enable,
  output logic [3:0]  ctrl_row_blocks,
  output logic [10:0] ctrl_act_beats,
  output logic [3:0]  clear_flags,
  input  logic [3:0]  status_flags,
  input  logic        tables_valid,
  input  logic        vector_loaded,
  input  logic        row_active,
  input  logic [31:0] rows_count,
  input  logic [31:0] blocks_count
);

  logic crossing_rst;
  logic control_capture;

  // The crossing is reset with the ring node, not with the core, so that a core reset never
  // changes the status word while the ring node may be sampling it.
  wde_sync_bit u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (crossing_rst)
  );

  // control mailbox
  wde_mailbox_receive u_control (
    .clk         (clk),
    .rst         (crossing_rst),
    .toggle      (control_toggle),
    .acknowledge (control_acknowledge),
    .capture     (control_capture)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_row_blocks <= 4'd8;
      ctrl_act_beats <= 11'd1024;
    end else if (control_capture) begin
      ctrl_enable <= control_data[0];
      ctrl_row_blocks <= control_data[4:1];
      ctrl_act_beats <= control_data[15:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_flags <= 4'd0;
    end else begin
      clear_flags <= control_capture ? control_data[19:16] : 4'd0;
    end
  end

  // status mailbox, resent continuously, also during a core reset
  // Every send carries the whole status word, so the send strobe is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  wde_mailbox_send #(
    .WIDTH (71)
  ) u_status (
    .clk         (clk),
    .rst         (crossing_rst),
    .next_data   ({blocks_count, rows_count, row_active, vector_loaded, tables_valid, status_flags}),
    .send        (),
    .data        (status_data),
    .toggle      (status_toggle),
    .acknowledge (status_acknowledge)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
