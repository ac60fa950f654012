module out_framer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_first,
  output logic        busy,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_first
);

  logic        tx_phase;
  logic        launch;
  logic        holding;
  logic [1:0]  beat;
  logic        take;
  logic        hold_clock;
  logic [47:0] hold_data;
  logic [15:0] next_beat;

  // tx_clk divider
  // The pad has a divider of its own that drives nothing else, so that placement can put it beside the
  // pad as the output registers sit beside theirs. Only the core reset stops both, so the receiver keeps
  // its clock while the pipeline is held in reset.
  (* keep *) logic tx_clk_divider;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_phase       <= 1'b0;
      tx_clk_divider <= 1'b0;
    end else begin
      tx_phase       <= !tx_phase;
      tx_clk_divider <= !tx_clk_divider;
    end
  end

  assign tx_clk = tx_clk_divider;

  // outputs load on the edge that raises tx_clk
  assign launch = !tx_phase;
  assign word_ready = launch && !holding;
  assign take = word_ready && word_valid;
  assign busy = holding || tx_valid;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= word_data[63:16];
  end

  always_comb begin
    case (beat)
      2'd1: next_beat = hold_data[15:0];
      2'd2: next_beat = hold_data[31:16];
      default: next_beat = hold_data[47:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      beat <= '0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
    end else if (launch) begin
      if (holding) begin
        tx_data <= next_beat;
        tx_valid <= 1'b1;
        tx_first <= 1'b0;
        beat <= beat + 1'b1;
        holding <= beat != 2'd3;
      end else if (word_valid) begin
        tx_data <= word_data[15:0];
        tx_valid <= 1'b1;
        tx_first <= word_first;
        beat <= 2'd1;
        holding <= 1'b1;
      end else begin
        tx_data <= '0;
        tx_valid <= 1'b0;
        tx_first <= 1'b0;
      end
    end
  end

endmodule
