module wde_ring_node #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  // control to the core: {clear[3:0], act_beats[10:0], row_blocks[3:0], enable}
  output logic [19:0] control_data,
  output logic        control_toggle,
  input  logic        control_acknowledge,
  // status from the core: {blocks[31:0], rows[31:0], row_active, vector_loaded, tables_valid, flags[3:0]}
  input  logic [70:0] status_data,
  input  logic        status_toggle,
  output logic        status_acknowledge
);

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_CTRL = 3'd1;
  localparam logic [2:0] ADDRESS_STATUS = 3'd2;
  localparam logic [2:0] ADDRESS_ROWS = 3'd3;
  localparam logic [2:0] ADDRESS_BLOCKS = 3'd4;
  localparam logic [31:0] ID_VALUE = {24'h574445, 8'(LANES)};

  logic        framed;
  logic [2:0]  position;
  logic        hop_zero;
  logic        take;
  logic        write;
  logic [2:0]  address;
  logic [31:0] shift_data;

  logic        accept;
  logic        take_now;
  logic [31:0] read_value;
  // reserved bits of a written value are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_now;
  logic [7:0]  out_data;

  logic        enable;
  logic [3:0]  row_blocks;
  logic [10:0] act_beats;
  logic [3:0]  pending_clear;
  logic [3:0]  clear_now;
  logic        control_send;

  logic        status_capture;
  logic [3:0]  flags;
  logic        tables_valid;
  logic        vector_loaded;
  logic        row_active;
  logic [31:0] rows;
  logic [31:0] blocks;

  // frame position
  // After a reset the node waits for a cycle without a byte, because a frame already under way
  // has no known start. Its remaining bytes are dropped and not forwarded.
  assign accept = ring_in_valid && framed;

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
      position <= 3'd0;
    end else if (!ring_in_valid) begin
      framed <= 1'b1;
      position <= 3'd0;
    end else if (accept) begin
      position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
    end
  end

  // frame header
  assign take_now = hop_zero && !ring_in_data[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_zero <= 1'b0;
      take <= 1'b0;
      write <= 1'b0;
      address <= 3'd0;
    end else if (accept && (position == 3'd0)) begin
      hop_zero <= (ring_in_data == 8'd0);
    end else if (accept && (position == 3'd1)) begin
      take <= take_now;
      write <= ring_in_data[7];
      address <= ring_in_data[2:0];
    end
  end

  // register read
  always_comb begin
    case (ring_in_data[2:0])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {5'd0, act_beats, 4'd0, row_blocks, 7'd0, enable};
      ADDRESS_STATUS: read_value = {21'd0, row_active, vector_loaded, tables_valid, 4'd0, flags};
      ADDRESS_ROWS: read_value = rows;
      ADDRESS_BLOCKS: read_value = blocks;
      default: read_value = 32'd0;
    endcase
  end

  // Data bytes of every frame pass through this register, least significant first. A read
  // loads it with the register value at byte 1 and a write collects the new value in it.
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_data <= 32'd0;
    end else if (accept && (position == 3'd1)) begin
      shift_data <= read_value;
    end else if (accept && (position >= 3'd2)) begin
      shift_data <= {ring_in_data, shift_data[31:8]};
    end
  end

  // outgoing byte
  always_comb begin
    if (position == 3'd0) begin
      out_data = ring_in_data - 8'd1;
    end else if (position == 3'd1) begin
      out_data = {ring_in_data[7], ring_in_data[6] || take_now, ring_in_data[5:0]};
    end else if (take && !write) begin
      out_data = shift_data[7:0];
    end else begin
      out_data = ring_in_data;
    end
  end

  logic port_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      port_valid <= accept;
      ring_out_data <= accept ? out_data : 8'd0;
    end
  end

  // The register clears one edge after the reset arrives, so the port is held low in that cycle.
  assign ring_out_valid = port_valid && !rst;

  // register write, on the last byte of a whole frame
  assign write_now = accept && (position == 3'd5) && take && write;
  assign write_value = {ring_in_data, shift_data[31:8]};
  assign clear_now = (write_now && (address == ADDRESS_STATUS)) ? write_value[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      row_blocks <= 4'd8;
      act_beats <= 11'd1024;
    end else if (write_now && (address == ADDRESS_CTRL)) begin
      enable <= write_value[0];
      row_blocks <= write_value[11:8];
      act_beats <= write_value[26:16];
    end
  end

  // control mailbox, resent continuously with each clear sent once
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_clear <= 4'd0;
    end else if (control_send) begin
      pending_clear <= clear_now;
    end else begin
      pending_clear <= pending_clear | clear_now;
    end
  end

  wde_mailbox_send #(
    .WIDTH       (20),
    .RESET_VALUE ({4'd0, 11'd1024, 4'd8, 1'b0})
  ) u_control (
    .clk         (clk),
    .rst         (rst),
    .next_data   ({pending_clear, act_beats, row_blocks, enable}),
    .send        (control_send),
    .data        (control_data),
    .toggle      (control_toggle),
    .acknowledge (control_acknowledge)
  );

  // status mailbox
  wde_mailbox_receive u_status (
    .clk         (clk),
    .rst         (rst),
    .toggle      (status_toggle),
    .acknowledge (status_acknowledge),
    .capture     (status_capture)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 4'd0;
      tables_valid <= 1'b0;
      vector_loaded <= 1'b0;
      row_active <= 1'b0;
      rows <= 32'd0;
      blocks <= 32'd0;
    end else if (status_capture) begin
      flags <= status_data[3:0];
      tables_valid <= status_data[4];
      vector_loaded <= status_data[5];
      row_active <= status_data[6];
      rows <= status_data[38:7];
      blocks <= status_data[70:39];
    end
  end

endmodule
