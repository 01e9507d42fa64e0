module wde_mailbox_receive (
  input  logic clk,
  input  logic rst,
  input  logic toggle,
  output logic acknowledge,
  output logic capture
);

  logic toggle_sync;

  wde_sync_bit u_toggle_sync (
    .clk (clk),
    .rst (rst),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // the sender holds its data until this acknowledge returns
  assign capture = (toggle_sync != acknowledge);

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= toggle_sync;
    end
  end

endmodule
