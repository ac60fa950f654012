module async_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic [4:0]  wr_level,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_pop
);

  logic [32:0] storage [16];

  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_bin_seen;

  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_bin_next;
  logic [4:0] wr_gray_sync;

  // write side
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_bin[3:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(5)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_bin_seen[i] = ^(rd_gray_sync >> i);
    end
  end

  assign wr_level = wr_bin - rd_bin_seen;

  // read side
  sync_2ff #(.WIDTH(5)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_valid = (rd_gray != wr_gray_sync);
  assign rd_data = storage[rd_bin[3:0]];
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
