`timescale 1ns/1ps

module scan_tb;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_first;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;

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
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_mode (1'b0),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  localparam int CHAINS = 4;
  localparam int TAIL = 64;
  localparam real PERIOD_NS = 50.0;

  // chain clocks: 0 clk, 1 rx_clk, 2 spi_sck
  int clock_of [CHAINS];
  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] state [CHAINS];
  logic [31:0] history [CHAINS][$];

  function automatic logic [31:0] lfsr_step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic pulse(input int domain);
    case (domain)
      0: clk = 1'b1;
      1: rx_clk = 1'b1;
      default: spi_sck = 1'b1;
    endcase
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    rx_clk = 1'b0;
    spi_sck = 1'b0;
  endtask

  // the chains of one clock shift while the other clocks stand still
  task automatic shift_domain(input int domain);
    int cycles;
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (clock_of[i] == domain && length[i] + TAIL > cycles) cycles = length[i] + TAIL;
    end
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (clock_of[i] == domain) begin
          state[i] = lfsr_step(state[i]);
          scan_in[i] = state[i][0];
          history[i].push_back(state[i][0]);
        end
      end
      #(PERIOD_NS / 5.0);
      pulse(domain);
      #(PERIOD_NS * 3.0 / 10.0 - 1.0);

      // after edge j the last flop holds the bit applied before edge j - length + 1
      for (int i = 0; i < CHAINS; i++) begin
        if (clock_of[i] == domain && edge_index >= length[i] - 1) begin
          compared[i]++;
          if (scan_out[i] !== history[i][edge_index - length[i] + 1]) begin
            mismatches[i]++;
            if (first_mismatch[i] < 0) first_mismatch[i] = edge_index;
          end
        end
      end
      #(1.0);
    end
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("clock%0d=%%d", i), clock_of[i]) ||
          !$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("SCAN ERROR chain %0d has no +clock%0d or +length%0d", i, i, i);
        $finish;
      end
      compared[i] = 0;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      state[i] = 32'h1234_5677 + 32'(i) * 32'h0101_0101;
    end
    #(PERIOD_NS);
    for (int domain = 0; domain < 3; domain++) shift_domain(domain);
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d clock %0d length %0d compared %0d mismatches %0d first %0d", i, clock_of[i],
               length[i], compared[i], mismatches[i], first_mismatch[i]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
