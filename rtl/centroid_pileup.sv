module centroid_pileup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  e_single,
  input  logic        cluster_valid,
  output logic        cluster_ready,
  input  logic        cluster_frame,
  input  logic [11:0] cluster_energy,
  input  logic [15:0] cluster_row_sum,
  input  logic [15:0] cluster_col_sum,
  input  logic [7:2]  cluster_ref_row,
  input  logic [7:2]  cluster_ref_col,
  output logic        count_valid,
  input  logic        count_ready,
  output logic        count_frame,
  output logic [6:0]  count_row,
  output logic [6:0]  count_col,
  output logic [2:0]  count_electrons
);

  // restoring division in radix 4, two quotient bits a stage
  // the quotient saturates at 15, so a numerator of at least 16 times 2E sets the overflow bit.
  function automatic logic [17:0] upper_step(input logic [17:0] numerator, input logic [11:0] energy,
                                             input logic [14:0] triple);
    logic [1:0]  quotient;
    logic [14:0] remainder;
    if (numerator >= {1'b0, triple, 2'b0}) begin
      quotient = 2'd3;
      remainder = numerator[14:0] - {triple[12:0], 2'b0};
    end else if (numerator >= {2'b0, energy, 4'b0}) begin
      quotient = 2'd2;
      remainder = numerator[14:0] - {energy[10:0], 4'b0};
    end else if (numerator >= {3'b0, energy, 3'b0}) begin
      quotient = 2'd1;
      remainder = numerator[14:0] - {energy[11:0], 3'b0};
    end else begin
      quotient = 2'd0;
      remainder = numerator[14:0];
    end
    return {numerator >= {1'b0, energy, 5'b0}, quotient, remainder};
  endfunction

  function automatic logic [3:0] lower_step(input logic [17:0] upper, input logic [11:0] energy,
                                            input logic [14:0] triple);
    logic [1:0] quotient;
    if (upper[14:0] >= triple) begin
      quotient = 2'd3;
    end else if ({1'b0, upper[14:0]} >= {2'b0, energy, 2'b0}) begin
      quotient = 2'd2;
    end else if ({1'b0, upper[14:0]} >= {3'b0, energy, 1'b0}) begin
      quotient = 2'd1;
    end else begin
      quotient = 2'd0;
    end
    if (upper[17]) begin
      return 4'd15;
    end
    return {upper[16:15], quotient};
  endfunction

  function automatic logic [6:0] clamp_pixel(input logic [7:0] reference, input logic [3:0] quotient);
    logic [8:0] pixel;
    pixel = {reference[7], reference} + {5'b0, quotient};
    if (pixel[8]) begin
      return 7'd0;
    end
    if (pixel[7]) begin
      return 7'd127;
    end
    return pixel[6:0];
  endfunction

  logic [12:0] level3;
  logic [12:0] level5;
  logic [12:0] level7;

  logic        s1_valid;
  logic        s1_frame;
  logic [11:0] s1_energy;
  logic [14:1] s1_triple;
  logic [17:0] s1_row_numerator;
  logic [17:0] s1_col_numerator;
  logic [7:2]  s1_ref_row;
  logic [7:2]  s1_ref_col;
  logic [2:0]  s1_electrons;

  logic        s2_valid;
  logic        s2_frame;
  logic [11:0] s2_energy;
  logic [14:1] s2_triple;
  logic [17:0] s2_row_upper;
  logic [17:0] s2_col_upper;
  logic [7:2]  s2_ref_row;
  logic [7:2]  s2_ref_col;
  logic [2:0]  s2_electrons;

  logic        s3_valid;
  logic        s3_frame;
  logic [3:0]  s3_row_quotient;
  logic [3:0]  s3_col_quotient;
  logic [7:2]  s3_ref_row;
  logic [7:2]  s3_ref_col;
  logic [2:0]  s3_electrons;

  logic        out_open;
  logic        s3_open;
  logic        s2_open;
  logic        s1_open;
  logic [12:0] twice_energy;
  logic [2:0]  electrons;

  // pile-up thresholds 3L, 5L and 7L
  always_ff @(posedge clk) begin
    level3 <= {3'b0, e_single} + {2'b0, e_single, 1'b0};
    level5 <= {3'b0, e_single} + {1'b0, e_single, 2'b0};
    level7 <= {e_single, 3'b0} - {3'b0, e_single};
  end

  // stage handshake
  assign out_open = !count_valid || count_ready;
  assign s3_open = !s3_valid || out_open;
  assign s2_open = !s2_valid || s3_open;
  assign s1_open = !s1_valid || s2_open;
  assign cluster_ready = s1_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      if (s1_open) begin
        s1_valid <= cluster_valid;
      end
      if (s2_open) begin
        s2_valid <= s1_valid;
      end
      if (s3_open) begin
        s3_valid <= s2_valid;
      end
      if (out_open) begin
        count_valid <= s3_valid;
      end
    end
  end

  // numerators 2S + E, divisor 6E, electron count
  assign twice_energy = {cluster_energy, 1'b0};

  always_comb begin
    if (twice_energy < level3) begin
      electrons = 3'd1;
    end else if (twice_energy < level5) begin
      electrons = 3'd2;
    end else if (twice_energy < level7) begin
      electrons = 3'd3;
    end else begin
      electrons = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_open && cluster_valid) begin
      s1_frame <= cluster_frame;
      s1_energy <= cluster_energy;
      s1_triple <= {1'b0, cluster_energy, 1'b0} + {2'b0, cluster_energy};
      s1_row_numerator <= {1'b0, cluster_row_sum, 1'b0} + {6'b0, cluster_energy};
      s1_col_numerator <= {1'b0, cluster_col_sum, 1'b0} + {6'b0, cluster_energy};
      s1_ref_row <= cluster_ref_row;
      s1_ref_col <= cluster_ref_col;
      s1_electrons <= electrons;
    end
  end

  // quotient bits 3 and 2, overflow
  always_ff @(posedge clk) begin
    if (s2_open && s1_valid) begin
      s2_frame <= s1_frame;
      s2_energy <= s1_energy;
      s2_triple <= s1_triple;
      s2_row_upper <= upper_step(s1_row_numerator, s1_energy, {s1_triple, 1'b0});
      s2_col_upper <= upper_step(s1_col_numerator, s1_energy, {s1_triple, 1'b0});
      s2_ref_row <= s1_ref_row;
      s2_ref_col <= s1_ref_col;
      s2_electrons <= s1_electrons;
    end
  end

  // quotient bits 1 and 0, clamp to 15
  always_ff @(posedge clk) begin
    if (s3_open && s2_valid) begin
      s3_frame <= s2_frame;
      s3_row_quotient <= lower_step(s2_row_upper, s2_energy, {s2_triple, 1'b0});
      s3_col_quotient <= lower_step(s2_col_upper, s2_energy, {s2_triple, 1'b0});
      s3_ref_row <= s2_ref_row;
      s3_ref_col <= s2_ref_col;
      s3_electrons <= s2_electrons;
    end
  end

  // entry pixel
  always_ff @(posedge clk) begin
    if (out_open && s3_valid) begin
      count_frame <= s3_frame;
      count_row <= clamp_pixel({s3_ref_row, 2'b10}, s3_row_quotient);
      count_col <= clamp_pixel({s3_ref_col, 2'b10}, s3_col_quotient);
      count_electrons <= s3_electrons;
    end
  end

endmodule
