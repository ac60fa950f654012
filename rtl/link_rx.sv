module link_rx (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic [4:0]  fifo_level,
  output logic        fifo_write,
  output logic [32:0] fifo_data,
  output logic [15:0] drop_gray,
  output logic [15:0] error_gray
);

  logic [15:0] pad_data;
  logic        pad_valid;
  logic        pad_first;

  logic        high_held;
  logic [15:0] high_half;
  logic        word_valid;
  logic [32:0] word;
  logic        beat_error;

  logic        room;
  logic        word_drop;

  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [15:0] error_count;
  logic [15:0] error_count_next;

  // pad capture
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
      pad_first <= 1'b0;
    end else begin
      pad_valid <= rx_valid;
      pad_first <= rx_first;
    end
  end

  always_ff @(posedge rx_clk) begin
    pad_data <= rx_data;
  end

  // beat pairing
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_held <= 1'b0;
      word_valid <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      word_valid <= pad_valid && !pad_first && high_held;
      beat_error <= pad_valid && (pad_first == high_held);
      if (pad_valid) begin
        high_held <= pad_first;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (pad_valid && pad_first) begin
      high_half <= pad_data;
    end
    if (pad_valid && !pad_first) begin
      word <= {pad_data[7:0] == 8'd0, high_half, pad_data};
    end
  end

  // fifo write, the last place kept for a marker
  assign room = word[32] ? (fifo_level != 5'd16) : (fifo_level < 5'd15);
  assign fifo_write = word_valid && room;
  assign word_drop = word_valid && !room;
  assign fifo_data = word;

  // status counters, gray coded for the core domain
  assign drop_count_next = drop_count + 16'd1;
  assign error_count_next = error_count + 16'd1;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else if (word_drop) begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      error_gray <= '0;
    end else if (beat_error) begin
      error_count <= error_count_next;
      error_gray <= error_count_next ^ (error_count_next >> 1);
    end
  end

endmodule
