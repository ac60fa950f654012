module stripe_tracker #(
  parameter bit LEFT_EDGE  = 1'b1,
  parameter bit RIGHT_EDGE = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              frame_bit,

  input  logic              tile_valid,
  input  logic [31:0]       tile_row_hot,
  input  logic [2:0]        tile_column,
  input  logic              tile_open,
  input  logic              tile_close,

  input  logic              head_valid,
  input  logic [7:0]        head_addr,
  input  logic              head_close,
  input  logic              head_drop,

  input  logic [1:0]        partner_valid,
  input  logic [1:0]        partner_right,
  input  logic [1:0][4:0]   partner_row,

  output logic [255:0]      open_bits,
  output logic [255:0]      frame_bits,
  output logic [31:0][1:0]  stale_left,
  output logic [31:0][1:0]  stale_right
);

  logic [31:0] head_row_hit;
  logic [1:0][31:0] partner_row_hit;
  logic [7:0]  tile_set_column;
  logic [7:0]  tile_clear_column;
  logic [7:0]  head_clear_column;
  logic        tile_write;
  logic        head_write;
  logic [1:0]  partner_left_valid;
  logic [1:0]  partner_right_valid;
  logic [31:0] row_enable;
  logic [31:0] row_gclk;

  // The decisions are gated once per column and the row decodes come from registers, so no decision
  // drives every tile of the stripe.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      tile_set_column[c]   = tile_valid && tile_open && (tile_column == 3'(c));
      tile_clear_column[c] = tile_valid && tile_close && (tile_column == 3'(c));
      head_clear_column[c] = head_valid && head_close && (head_addr[2:0] == 3'(c));
    end
    tile_write      = tile_valid && (tile_open || tile_close);
    head_write      = head_valid && (head_close || head_drop);
    for (int p = 0; p < 2; p++) begin
      partner_left_valid[p]  = partner_valid[p] && !partner_right[p];
      partner_right_valid[p] = partner_valid[p] && partner_right[p];
    end
    for (int r = 0; r < 32; r++) begin
      head_row_hit[r] = (head_addr[7:3] == 5'(r));
      for (int p = 0; p < 2; p++) begin
        partner_row_hit[p][r] = (partner_row[p] == 5'(r));
      end
      row_enable[r] = (tile_row_hot[r] && tile_write) || (head_row_hit[r] && head_write) ||
                      (partner_row_hit[0][r] && partner_valid[0]) || (partner_row_hit[1][r] && partner_valid[1]);
    end
  end

  for (genvar r = 0; r < 32; r++) begin : g_row
    logic [7:0] open_next;
    logic [7:0] frame_next;
    logic [7:0] tile_set;
    logic [7:0] tile_clear;
    logic       partner_left;
    logic       partner_right_hit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[r]),
      .test_enable (scan_en),
      .gclk        (row_gclk[r])
    );

    assign partner_left      = (partner_row_hit[0][r] && partner_left_valid[0]) ||
                               (partner_row_hit[1][r] && partner_left_valid[1]);
    assign partner_right_hit = (partner_row_hit[0][r] && partner_right_valid[0]) ||
                               (partner_row_hit[1][r] && partner_right_valid[1]);

    always_comb begin
      for (int c = 0; c < 8; c++) begin
        tile_set[c]   = tile_row_hot[r] && tile_set_column[c];
        tile_clear[c] = (tile_row_hot[r] && tile_clear_column[c]) || (head_row_hit[r] && head_clear_column[c]);
      end
      tile_clear[0] = tile_clear[0] || partner_left;
      tile_clear[7] = tile_clear[7] || partner_right_hit;
      for (int c = 0; c < 8; c++) begin
        open_next[c]  = tile_set[c] || (open_bits[8*r+c] && !tile_clear[c]);
        frame_next[c] = tile_set[c] ? frame_bit : frame_bits[8*r+c];
      end
    end

    logic [7:0] open_q;
    logic [7:0] frame_q;

    always_ff @(posedge row_gclk[r] or negedge rst_n) begin
      if (!rst_n) begin
        open_q <= 8'd0;
      end else begin
        open_q <= open_next;
      end
    end

    always_ff @(posedge row_gclk[r]) begin
      frame_q <= frame_next;
    end

    assign open_bits[8*r +: 8]  = open_q;
    assign frame_bits[8*r +: 8] = frame_q;

    // stale counts are kept only beside a stripe edge, where links test them
    if (LEFT_EDGE) begin : g_left
      logic increment;
      logic decrement;

      assign increment = (tile_row_hot[r] && tile_clear_column[0]) || partner_left;
      assign decrement = head_row_hit[r] && head_valid && head_drop && (head_addr[2:0] == 3'd0);

      logic [1:0] stale_q;
      logic [1:0] stale_up;
      logic [1:0] stale_down;

      // both outcomes ready, so the late partner close only selects
      assign stale_up   = decrement ? stale_q : stale_q + 2'd1;
      assign stale_down = decrement ? stale_q - 2'd1 : stale_q;

      always_ff @(posedge row_gclk[r] or negedge rst_n) begin
        if (!rst_n) begin
          stale_q <= 2'd0;
        end else begin
          stale_q <= increment ? stale_up : stale_down;
        end
      end

      assign stale_left[r] = stale_q;
    end else begin : g_no_left
      assign stale_left[r] = 2'd0;
    end

    if (RIGHT_EDGE) begin : g_right
      logic increment;
      logic decrement;

      assign increment = (tile_row_hot[r] && tile_clear_column[7]) || partner_right_hit;
      assign decrement = head_row_hit[r] && head_valid && head_drop && (head_addr[2:0] == 3'd7);

      logic [1:0] stale_q;
      logic [1:0] stale_up;
      logic [1:0] stale_down;

      // both outcomes ready, so the late partner close only selects
      assign stale_up   = decrement ? stale_q : stale_q + 2'd1;
      assign stale_down = decrement ? stale_q - 2'd1 : stale_q;

      always_ff @(posedge row_gclk[r] or negedge rst_n) begin
        if (!rst_n) begin
          stale_q <= 2'd0;
        end else begin
          stale_q <= increment ? stale_up : stale_down;
        end
      end

      assign stale_right[r] = stale_q;
    end else begin : g_no_right
      assign stale_right[r] = 2'd0;
    end
  end

endmodule
