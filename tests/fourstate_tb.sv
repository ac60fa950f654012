`timescale 1ns/1ps

module fourstate_tb;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_first = 1'b0;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_first;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b0;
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
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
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
  localparam logic [6:0] WINDOW = 7'h02;
  localparam logic [6:0] STATUS = 7'h07;
  localparam logic [6:0] BIST_PASS = 7'h08;

  always #(8.333 / 2.0) clk = !clk;
  always #(5.0) rx_clk = !rx_clk;

  `include "chip_spi.svh"

  // control and status outputs
  // scan_out is not judged, because outside shift it shows the last flop of each chain, which can be a
  // register without reset.
  wire [5:0] control = {tx_clk, tx_valid, tx_first, spi_miso, bist_done, bist_fail};
  logic checking = 1'b0;
  int unknowns = 0;
  int tx_clk_edges = 0;
  int tx_valid_rises = 0;
  int tx_first_rises = 0;
  int miso_ones = 0;
  int bist_done_rises = 0;

  task automatic judge();
    if (checking && $isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("FOURSTATE X at %0.3f ns: tx_clk %b tx_valid %b tx_first %b spi_miso %b bist_done %b bist_fail %b",
                 $realtime, tx_clk, tx_valid, tx_first, spi_miso, bist_done, bist_fail);
      end
    end
  endtask

  always @(control) #0 judge();
  always @(posedge clk) judge();
  always @(posedge tx_clk) tx_clk_edges++;
  always @(posedge tx_valid) tx_valid_rises++;
  always @(posedge tx_first) tx_first_rises++;
  always @(posedge bist_done) bist_done_rises++;
  always @(posedge spi_sck) if (spi_miso === 1'b1) miso_ones++;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // link beats are driven 2 ns after the rx_clk edge
  task automatic send_word(input logic [31:0] word);
    @(posedge rx_clk);
    #(2.0);
    rx_valid = 1'b1;
    rx_first = 1'b1;
    rx_data = word[31:16];
    @(posedge rx_clk);
    #(2.0);
    rx_first = 1'b0;
    rx_data = word[15:0];
    @(posedge rx_clk);
    #(2.0);
    rx_valid = 1'b0;
    rx_data = '0;
  endtask

  function automatic logic [31:0] hit(input int row, input int column, input int energy);
    return {7'(row), 7'(column), 10'd100, 8'(energy)};
  endfunction

  initial begin
    logic [15:0] value;
    int limit;

    // the spi flops see their reset only on an edge, so rst_n and spi_cs_n start released
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(0.5);
    checking = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    #(100.0);

    read_register(ID, value);
    if (value !== 16'h4752) $display("FOURSTATE ERROR ID reads %h", value);
    write_register(WINDOW, 16'd16);

    limit = 0;
    value = 16'h0001;
    while (value[0] !== 1'b0 && limit < 40) begin
      wait_clk(250);
      read_register(STATUS, value);
      limit++;
    end
    if (value[0] !== 1'b0) $display("FOURSTATE ERROR zero sweep still running, STATUS %h", value);

    // a few clusters across a stripe edge, then a marker, so that one frame streams out
    send_word(hit(10, 31, 40));
    send_word(hit(10, 32, 30));
    send_word(hit(11, 32, 20));
    send_word(hit(40, 5, 70));
    send_word(hit(41, 6, 60));
    send_word(hit(90, 100, 90));
    send_word({14'd1, 10'd0, 8'd0});
    limit = 0;
    while (tx_first !== 1'b1 && limit < 4000) begin
      wait_clk(1);
      limit++;
    end
    if (tx_first !== 1'b1) $display("FOURSTATE ERROR no frame started");
    wait_clk(400);

    // bist in the middle of the frame, to its end
    // bist_mode changes 1 ns after a clk edge, so that the first synchronizer stage never races it.
    #(1.0);
    bist_mode = 1'b1;
    limit = 0;
    while (bist_done !== 1'b1 && limit < 60000) begin
      wait_clk(100);
      limit += 100;
    end
    if (bist_done !== 1'b1) $display("FOURSTATE ERROR bist_done did not rise");
    read_register(BIST_PASS, value);
    if (value !== 16'h0fff) $display("FOURSTATE ERROR BIST_PASS reads %h", value);
    bist_mode = 1'b0;
    wait_clk(600);
    read_register(STATUS, value);

    $display("FOURSTATE SEEN tx_clk %0d tx_valid %0d tx_first %0d spi_miso %0d bist_done %0d", tx_clk_edges,
             tx_valid_rises, tx_first_rises, miso_ones, bist_done_rises);
    $display("FOURSTATE UNKNOWN %0d", unknowns);
    $display("FOURSTATE DONE");
    $finish;
  end

endmodule
