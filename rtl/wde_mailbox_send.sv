module wde_mailbox_send #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] next_data,
  output logic             send,
  output logic [WIDTH-1:0] data,
  output logic             toggle,
  input  logic             acknowledge
);

  logic acknowledge_sync;

  wde_sync_bit u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The data changes only together with the toggle, and only once the receiver has answered the
  // previous toggle, so it is stable whenever the receiver samples it.
  assign send = (acknowledge_sync == toggle);

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
      data <= RESET_VALUE;
    end else if (send) begin
      toggle <= !toggle;
      data <= next_data;
    end
  end

endmodule
