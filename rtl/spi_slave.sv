module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic [15:0] rd_data
);

  logic        frame_rst_n;
  logic [5:0]  edge_count;
  logic        active;
  logic [14:0] shift;
  logic        read_cmd;
  logic [6:0]  address;
  logic [15:0] out_shift;

  logic        header_edge;
  logic        turn_edge;
  logic        last_edge;

  // transaction state is held in reset while deselected, but scan shifts it with rst_n alone
  assign frame_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

  assign active = !edge_count[5];
  assign header_edge = active && (edge_count[4:0] == 5'd7);
  assign turn_edge = active && (edge_count[4:0] == 5'd15);
  assign last_edge = active && (edge_count[4:0] == 5'd31);

  // bit counter and shift register
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift <= '0;
    end else if (active) begin
      edge_count <= edge_count + 6'd1;
      shift <= {shift[13:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_cmd <= 1'b0;
      address <= '0;
    end else if (header_edge) begin
      read_cmd <= shift[6];
      address <= {shift[5:0], spi_mosi};
    end
  end

  // read data out, first bit after edge 16
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_shift <= '0;
    end else if (turn_edge && read_cmd) begin
      out_shift <= rd_data;
    end else begin
      out_shift <= {out_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = out_shift[15];

  // requests to the core domain
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr <= '0;
    end else if (header_edge && shift[6]) begin
      rd_toggle <= !rd_toggle;
      rd_addr <= {shift[5:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else if (last_edge && !read_cmd) begin
      wr_toggle <= !wr_toggle;
      wr_addr <= address;
      wr_data <= {shift[14:0], spi_mosi};
    end
  end

endmodule
