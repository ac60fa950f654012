  // spi master, mode 0, 32 edges a transaction
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] value,
                              output logic [15:0] result);
    logic [31:0] bits;
    bits = {read, address, 8'h00, value};
    result = '0;
    spi_mosi = bits[31];
    spi_cs_n = 1'b0;
    #(24.0);
    for (int i = 1; i <= 32; i++) begin
      if (i >= 17) result = {result[14:0], spi_miso};
      spi_sck = 1'b1;
      #(2.0);
      if (i < 32) spi_mosi = bits[31 - i];
      #(18.0);
      spi_sck = 1'b0;
      #(20.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(80.0);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_transfer(1'b0, address, value, ignored);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, value);
  endtask
