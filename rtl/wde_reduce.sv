module wde_reduce #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  // partial sums of the lanes
  input  logic [LANES-1:0]             psum_valid,
  input  logic [LANES-1:0][3:0][31:0]  psum,

  // result port
  output logic                         r_valid,
  input  logic                         r_ready,
  output logic [31:0]                  r_data,

  // rows out
  output logic                         row_done,
  output logic [31:0]                  row_count
);

  localparam int ADD_STAGES = 4;
  localparam int RESULT_LEVEL = 5;

  // partial sums, P[l][s] at index 4l + s
  logic [31:0] partial [4*LANES];
  logic [4:0]  pair;
  logic        pairs_left;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_partial
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (psum_valid[lane]) begin
          partial[4*lane + slot] <= psum[lane][slot];
        end
      end
    end
  end

  // Every level of the tree comes out of the adder in order, so one held value per level pairs
  // each even result with the odd one that follows it. A pair goes back into the adder as soon
  // as its second value appears, ahead of the next leaf pair.
  typedef struct packed {
    logic       valid;
    logic [2:0] level;
  } add_tag_t;

  add_tag_t [ADD_STAGES-1:0] tag;
  add_tag_t                  issue_tag;
  add_tag_t                  out_tag;
  logic [31:0]               held [1:4];
  logic [4:1]                held_valid;
  logic [31:0]               operand_a;
  logic [31:0]               operand_b;
  logic [31:0]               sum;
  logic                      pair_back;
  logic                      leaf_issue;
  logic                      result_valid;

  assign out_tag = tag[ADD_STAGES-1];
  assign result_valid = out_tag.valid && (out_tag.level == 3'(RESULT_LEVEL));
  assign pair_back = out_tag.valid && !result_valid && held_valid[out_tag.level];
  assign leaf_issue = !pair_back && pairs_left;

  always_comb begin
    if (pair_back) begin
      operand_a = held[out_tag.level];
      operand_b = sum;
      issue_tag.valid = 1'b1;
      issue_tag.level = out_tag.level + 3'd1;
    end else begin
      // missing lanes read as +0, which gives S[l] = +0 for them
      operand_a = (pair < 5'(2*LANES)) ? partial[{pair[3:0], 1'b0}] : 32'd0;
      operand_b = (pair < 5'(2*LANES)) ? partial[{pair[3:0], 1'b1}] : 32'd0;
      issue_tag.valid = leaf_issue;
      issue_tag.level = 3'd1;
    end
  end

  wde_fp32_add u_add (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
      held_valid <= '0;
      pair <= 5'd0;
      pairs_left <= 1'b0;
    end else begin
      tag <= {tag[ADD_STAGES-2:0], issue_tag};
      if (pair_back) begin
        held_valid[out_tag.level] <= 1'b0;
      end else if (out_tag.valid && !result_valid) begin
        held_valid[out_tag.level] <= 1'b1;
      end
      if (psum_valid[0]) begin
        pair <= 5'd0;
        pairs_left <= 1'b1;
      end else if (leaf_issue) begin
        pair <= pair + 5'd1;
        pairs_left <= pair != 5'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_tag.valid && !result_valid && !pair_back) begin
      held[out_tag.level] <= sum;
    end
  end

  // result queue behind the port register
  // Row credits keep at most four results in the port register and the three entries behind it.
  logic [2:0][31:0] queue;
  logic [1:0]       queue_count;
  logic             transfer;
  logic             port_load;
  logic             queue_out;
  logic [1:0]       queue_kept;
  logic             port_valid;

  // The handshake reads the register, which differs from r_valid only in the cycle where the
  // reset already overrides all that it drives.
  assign transfer = port_valid && r_ready;
  assign port_load = !port_valid || transfer;
  assign queue_out = port_load && (queue_count != 2'd0);
  assign queue_kept = queue_count - 2'(queue_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      r_data <= 32'd0;
      queue_count <= 2'd0;
      row_done <= 1'b0;
      row_count <= 32'd0;
    end else begin
      if (port_load) begin
        port_valid <= queue_out || result_valid;
      end
      if (queue_out) begin
        r_data <= queue[0];
      end else if (port_load && result_valid) begin
        r_data <= sum;
      end
      queue_count <= queue_kept + 2'(result_valid && !(port_load && (queue_count == 2'd0)));
      row_done <= transfer;
      row_count <= row_count + 32'(transfer);
    end
  end

  // The register clears one edge after the reset arrives, so the port is held low in that cycle.
  assign r_valid = port_valid && !rst;

  always_ff @(posedge clk) begin
    if (queue_out) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (result_valid && !(port_load && (queue_count == 2'd0))) begin
      queue[queue_kept] <= sum;
    end
  end

endmodule
