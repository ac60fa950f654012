// chip ports whose bist_fail comes from a register without reset, so it stays unknown after rst_n
module gansu_roc (
  input         clk,
  input         rx_clk,
  input  [15:0] rx_data,
  input         rx_valid,
  input         rx_first,
  output reg    tx_clk,
  output [15:0] tx_data,
  output        tx_valid,
  output        tx_first,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         bist_mode,
  output        bist_done,
  output reg    bist_fail
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_clk <= 1'b0;
    end else begin
      tx_clk <= !tx_clk;
    end
  end

  always @(posedge clk) begin
    if (bist_mode) begin
      bist_fail <= 1'b0;
    end
  end

  assign tx_data = 16'h0000;
  assign tx_valid = 1'b0;
  assign tx_first = 1'b0;
  assign spi_miso = 1'b0;
  assign scan_out = 4'h0;
  assign bist_done = 1'b0;
endmodule
