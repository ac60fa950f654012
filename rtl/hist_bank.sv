module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic [8:0]  update_addr,
  input  logic [2:0]  update_lane,
  input  logic [2:0]  update_count,
  input  logic        clear_valid,
  input  logic        clear_read,
  input  logic [8:0]  clear_addr,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_error
);

  logic        request_update;
  logic        request_clear;
  logic        request_read;
  logic [8:0]  request_addr;
  logic [2:0]  request_lane;
  logic [2:0]  request_count;

  logic        read_update;
  logic        read_clear;
  logic [8:0]  read_addr;
  logic [2:0]  read_lane;
  logic [2:0]  read_count;

  logic        write_update;
  logic [8:0]  write_addr;
  logic [2:0]  write_lane;
  logic [2:0]  write_count;

  logic        forward_valid;
  logic [8:0]  forward_addr;
  logic [2:0]  forward_lane;
  logic [7:0]  forward_value;

  logic [7:0]  stored;
  logic [7:0]  previous;
  logic [8:0]  total;
  logic [7:0]  updated;

  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] bit_mask;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_update <= 1'b0;
      request_clear <= 1'b0;
      read_update <= 1'b0;
      read_clear <= 1'b0;
      write_update <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      request_update <= update_valid;
      request_clear <= clear_valid;
      read_update <= request_update;
      read_clear <= request_clear && request_read;
      write_update <= read_update;
      forward_valid <= write_update;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      request_read <= 1'b1;
      request_addr <= update_addr;
      request_lane <= update_lane;
      request_count <= update_count;
    end else if (clear_valid) begin
      request_read <= clear_read;
      request_addr <= clear_addr;
    end
  end

  // update pipeline
  always_ff @(posedge clk) begin
    read_addr <= request_addr;
    read_lane <= request_lane;
    read_count <= request_count;
    write_addr <= read_addr;
    write_lane <= read_lane;
    write_count <= read_count;
  end

  // a word read in the cycle after another update's read misses that update's write, so the lane
  // value written one cycle earlier is forwarded. Reads two or more cycles later see the array.
  always_ff @(posedge clk) begin
    forward_addr <= write_addr;
    forward_lane <= write_lane;
    forward_value <= updated;
  end

  assign stored = read_data[8*write_lane +: 8];

  always_comb begin
    if (forward_valid && forward_addr == write_addr && forward_lane == write_lane) begin
      previous = forward_value;
    end else begin
      previous = stored;
    end
  end

  // saturating add
  assign total = {1'b0, previous} + {6'b0, write_count};
  assign updated = total[8] ? 8'hff : total[7:0];

  // sram port, writes before the request
  // the engine never sends a request into a cycle in which this bank writes.
  always_comb begin
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = request_addr;
    din = '0;
    bit_mask = '1;
    if (write_update) begin
      men = 1'b1;
      wen = 1'b1;
      addr = write_addr;
      din = {8{updated}};
      bit_mask = 64'hff << {write_lane, 3'b0};
    end else if (read_clear) begin
      men = 1'b1;
      wen = 1'b1;
      addr = read_addr;
    end else if (request_update || request_clear) begin
      men = 1'b1;
      wen = !request_read;
      ren = request_read;
    end
  end

  sram_hist u_sram (
    .clk         (clk),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .din         (din),
    .bit_mask    (bit_mask),
    .dout_q      (read_data),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_error  (bist_error)
  );

endmodule
