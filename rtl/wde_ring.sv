module wde_ring #(
  parameter int LANES = 8
) (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  // core side
  input  logic        core_clk,
  input  logic        core_rst,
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

  logic [19:0] control_data;
  logic        control_toggle;
  logic        control_acknowledge;
  logic [70:0] status_data;
  logic        status_toggle;
  logic        status_acknowledge;

  wde_ring_node #(
    .LANES (LANES)
  ) u_node (
    .clk                 (ring_clk),
    .rst                 (ring_rst),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .control_data        (control_data),
    .control_toggle      (control_toggle),
    .control_acknowledge (control_acknowledge),
    .status_data         (status_data),
    .status_toggle       (status_toggle),
    .status_acknowledge  (status_acknowledge)
  );

  wde_ring_core_side u_core_side (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .ring_rst            (ring_rst),
    .control_data        (control_data),
    .control_toggle      (control_toggle),
    .control_acknowledge (control_acknowledge),
    .status_data         (status_data),
    .status_toggle       (status_toggle),
    .status_acknowledge  (status_acknowledge),
    .ctrl_enable         (ctrl_enable),
    .ctrl_row_blocks     (ctrl_row_blocks),
    .ctrl_act_beats      (ctrl_act_beats),
    .clear_flags         (clear_flags),
    .status_flags        (status_flags),
    .tables_valid        (tables_valid),
    .vector_loaded       (vector_loaded),
    .row_active          (row_active),
    .rows_count          (rows_count),
    .blocks_count        (blocks_count)
  );

endmodule
