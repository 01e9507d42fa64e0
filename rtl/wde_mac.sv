module wde_mac (
  input  logic             clk,
  input  logic             rst,
  input  logic             valid,
  input  logic             column,
  input  logic             row_first,
  input  logic             row_last,
  input  logic [15:0]      weight,
  input  logic [15:0]      activation,
  output logic             psum_valid,
  output logic [3:0][31:0] psum,
  output logic             busy
);

  localparam int ADD_STAGES = 4;

  typedef struct packed {
    logic       valid;
    logic       column;
    logic [1:0] slot;
    logic       row_first;
    logic       row_last;
  } tag_t;

  logic [1:0]  next_slot;
  logic        first_round;
  logic [1:0]  slot;
  logic        first;

  logic        operand_valid;
  logic        operand_column;
  logic [1:0]  operand_slot;
  logic        operand_first;
  logic        operand_row_first;
  logic        operand_row_last;
  logic [15:0] operand_weight;
  logic [15:0] operand_activation;
  logic [31:0] product;

  logic        product_valid;
  logic        product_column;
  logic [1:0]  product_slot;
  logic        product_first;
  logic        product_row_first;
  logic        product_row_last;
  logic [31:0] product_q;

  tag_t [ADD_STAGES-1:0] tag;
  tag_t                  exit_tag;
  logic [31:0]           sum;
  logic [31:0]           held_sum;
  logic [31:0]           accumulator;
  logic                  forward;
  logic [3:0][31:0]      partial;

  // column slot
  assign slot = row_first ? 2'd0 : next_slot;
  assign first = row_first | first_round;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 2'd0;
      first_round <= 1'b1;
    end else if (valid && column) begin
      next_slot <= slot + 2'd1;
      first_round <= first && (slot != 2'd3);
    end else if (valid && row_first) begin
      next_slot <= 2'd0;
      first_round <= 1'b1;
    end
  end

  // operands
  // the weight and activation are registered here, so the multiplier has a cycle of its own
  // after the long wires from the raw-byte and activation registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_column <= 1'b0;
    end else begin
      operand_valid <= valid;
      operand_column <= valid && column;
    end
  end

  always_ff @(posedge clk) begin
    operand_slot <= slot;
    operand_first <= first;
    operand_row_first <= row_first;
    operand_row_last <= row_last;
    operand_weight <= weight;
    operand_activation <= activation;
  end

  // exact product
  wde_bf16_mul u_mul (
    .a       (operand_activation),
    .b       (operand_weight),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_column <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_column <= operand_column;
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= operand_slot;
    product_first <= operand_first;
    product_row_first <= operand_row_first;
    product_row_last <= operand_row_last;
    product_q <= product;
  end

  // accumulation
  // the sum of column k leaves the adder in the cycle in which column k + 4 can enter, so it is
  // forwarded to the operand before it is written back. the select is taken one stage early from
  // the tag pipeline, to leave a single multiplexer between the sum and the adder.
  assign exit_tag = tag[ADD_STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= 1'b0;
    end else begin
      forward <= tag[ADD_STAGES-2].column && (tag[ADD_STAGES-2].slot == operand_slot) && !operand_first;
    end
  end

  assign held_sum = product_first ? 32'd0 : partial[product_slot];
  assign accumulator = forward ? sum : held_sum;

  wde_fp32_add u_add (
    .clk (clk),
    .a   (product_q),
    .b   (accumulator),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
    end else begin
      tag[0].valid <= product_valid;
      tag[0].column <= product_column;
      tag[0].slot <= product_slot;
      tag[0].row_first <= product_row_first;
      tag[0].row_last <= product_row_last;
      for (int stage = 1; stage < ADD_STAGES; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // partial sums
  // the first sum of a row clears the other slots, so a slot without a column in the row reads +0.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (exit_tag.column && (exit_tag.slot == 2'(index))) begin
        partial[index] <= sum;
      end else if (exit_tag.valid && exit_tag.row_first) begin
        partial[index] <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= exit_tag.valid && exit_tag.row_last;
    end
  end

  assign psum = partial;

  always_comb begin
    busy = operand_valid || product_valid || psum_valid;
    for (int stage = 0; stage < ADD_STAGES; stage++) begin
      busy = busy || tag[stage].valid;
    end
  end

endmodule
