`timescale 1ns / 1ps

module fp_tb;

  logic        clk;
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic [31:0] product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] sum;

  string       vector_path;
  string       result_path;
  int          vector_file;
  int          result_file;
  int          fields;
  int          cycles;

  wde_bf16_mul u_mul (
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  wde_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (sum)
  );

  // One operand line is applied per cycle. Each cycle writes the product of its own line and the
  // adder output just before the clock edge, which belongs to the line four cycles earlier.
  task automatic step();
    #1;
    $fwrite(result_file, "%h %h\n", product, sum);
    #4;
    clk = 1'b1;
    #5;
    clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE");
    end
    vector_file = $fopen(vector_path, "r");
    result_file = $fopen(result_path, "w");
    if (vector_file == 0 || result_file == 0) begin
      $fatal(1, "cannot open %s or %s", vector_path, result_path);
    end

    cycles = 0;
    while (!$feof(vector_file)) begin
      fields = $fscanf(vector_file, "%h %h %h %h\n", mul_a, mul_b, add_a, add_b);
      if (fields != 4) begin
        break;
      end
      step();
      cycles++;
    end

    // drain the adder
    repeat (4) begin
      step();
    end

    $fclose(vector_file);
    $fclose(result_file);
    $display("fp_tb: %0d vectors applied", cycles);
    $finish;
  end

endmodule
