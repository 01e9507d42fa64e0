module wde_act_store #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // activation port
  input  logic                    a_valid,
  output logic                    a_ready,
  input  logic [127:0]            a_data,

  // control
  input  logic                    enable,
  input  logic [10:0]             act_beats,
  output logic                    vector_loaded,

  // advance
  input  logic                    act_advance,
  input  logic [9:0]              act_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              act_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    act_release,
  output logic [LANES-1:0][15:0]  activation
);

  localparam int VECTOR_WORDS = 1024;

  // load
  logic         take;
  logic         loading;
  logic [9:0]   beat;
  logic [10:0]  beats;
  logic [10:0]  beats_now;
  logic         last_beat;
  logic         loaded_after;
  logic [127:0] write_data;

  logic         port_ready;

  assign take = a_valid && a_ready;
  assign beats_now = loading ? beats
                   : (((act_beats == 11'd0) || (act_beats > 11'(VECTOR_WORDS))) ? 11'(VECTOR_WORDS) : act_beats);
  assign last_beat = ({1'b0, beat} + 11'd1) == beats_now;
  assign loaded_after = (vector_loaded && !act_release) || (take && last_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
      loading <= 1'b0;
      vector_loaded <= 1'b0;
      beat <= 10'd0;
    end else begin
      port_ready <= enable && !loaded_after;
      vector_loaded <= loaded_after;
      if (take) begin
        loading <= !last_beat;
        beat <= last_beat ? 10'd0 : beat + 10'd1;
      end
    end
  end

  // The register clears one edge after the reset arrives, so the port is held low in that cycle.
  assign a_ready = port_ready && !rst;

  always_ff @(posedge clk) begin
    if (take && !loading) begin
      beats <= beats_now;
    end
    write_data <= a_data;
  end

  // bank requests
  // A load only runs while the store is empty, so a write and an advancing read never meet.
  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_address;
  logic [9:0]      word_next;
  logic [3:0]      read_select;

  assign word_next = act_word + 10'd1;

  always_comb begin
    read_select = 4'd0;
    read_select[act_word[1:0]] = act_advance;
    if (LANES < 8) begin
      read_select[word_next[1:0]] = act_advance;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_request
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= (take && (beat[1:0] == 2'(bank))) || read_select[bank];
        bank_write[bank] <= take && (beat[1:0] == 2'(bank));
      end
    end

    always_ff @(posedge clk) begin
      if (take && (beat[1:0] == 2'(bank))) begin
        bank_address[bank] <= beat[9:2];
      end else if (act_advance && (act_word[1:0] == 2'(bank))) begin
        bank_address[bank] <= act_word[9:2];
      end else if (act_advance && (LANES < 8) && (word_next[1:0] == 2'(bank))) begin
        bank_address[bank] <= word_next[9:2];
      end
    end
  end

  // banks
  logic [3:0][127:0] bank_data;

  wde_sram_256x128 u_bank [3:0] (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_address),
    .wdata (write_data),
    .rdata (bank_data)
  );

  // element select
  // The read data of advance A arrives in A+2. The element registers are placed between the
  // banks and the lanes and present each lane's activation in A+3.
  logic [1:0] bank_first;
  logic [1:0] bank_second;

  always_ff @(posedge clk) begin
    bank_first <= act_word[1:0];
    bank_second <= bank_first;
  end

  if (LANES == 8) begin : g_direct
    logic [7:0][15:0] word_elements;

    assign word_elements = bank_data[bank_second];

    always_ff @(posedge clk) begin
      activation <= word_elements;
    end
  end else begin : g_realign
    logic [15:0][15:0] pair_elements;
    logic [2:0]        offset_first;
    logic [2:0]        offset_second;

    always_ff @(posedge clk) begin
      offset_first <= act_offset;
      offset_second <= offset_first;
    end

    assign pair_elements = {bank_data[bank_second + 2'd1], bank_data[bank_second]};

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        activation[lane] <= pair_elements[4'(offset_second) + 4'(lane)];
      end
    end
  end

endmodule
