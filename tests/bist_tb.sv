`timescale 1ns/1ps

module bist_tb;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_first;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        rst_n = 1'b1;
  logic        bist_mode = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire  [3:0]  scan_out;

  gansu_roc dut (
    .clk       (clk),
    .rx_clk    (rx_clk),
    .rx_data   (16'h0000),
    .rx_valid  (1'b0),
    .rx_first  (1'b0),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out),
    .bist_mode (bist_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h07;
  localparam logic [6:0] BIST_PASS = 7'h08;
  localparam int LIMIT_CYCLES = 80000;

  always #(8.333 / 2.0) clk = !clk;
  always #(5.0) rx_clk = !rx_clk;

  `include "chip_spi.svh"

  initial begin
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] pass;
    int cycles;

    #(1.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(100.0);
    read_register(ID, id);

    bist_mode = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < LIMIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    read_register(STATUS, status);
    read_register(BIST_PASS, pass);
    $display("BIST id %h done %0d cycles %0d fail %0d status %h pass %h", id, bist_done, cycles, bist_fail, status, pass);
    bist_mode = 1'b0;
    $display("BIST DONE");
    $finish;
  end

endmodule
