module wde_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic [2:0] stages;

  // Plain flip-flops without a clear, so that assertion and release both take three edges and
  // the reset is timed as an ordinary path in its domain.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_pin};
  end

  assign rst = scan_mode ? !rst_n_pin : !stages[2];

endmodule
