module boundary_merge #(
  parameter int BM_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             entry_register,
  input  logic [1:0]       entry_register_edge,
  input  logic [4:0]       entry_register_index,
  input  logic [4:0]       entry_register_row,
  input  logic             entry_register_frame,
  input  logic             entry_register_side,
  input  logic             entry_link,
  input  logic [1:0]       entry_link_edge,
  input  logic [4:0]       entry_link_index,
  input  logic [4:0]       entry_link_row,
  input  logic             direct_add,
  input  logic [1:0]       direct_edge,
  input  logic [4:0]       direct_index,
  input  logic [3:0]       direct_row_offset,
  input  logic [3:0]       direct_col_offset,
  input  logic [7:0]       direct_energy,
  output logic             entry_free,
  output logic [1:0]       entry_free_edge,
  output logic [4:0]       entry_free_index,

  input  logic [3:0]       record_valid,
  output logic [3:0]       record_ready,
  input  logic [3:0][7:0]  record_addr,
  input  logic [3:0]       record_member,
  input  logic [3:0][4:0]  record_entry,
  input  logic [3:0]       record_frame,
  input  logic [3:0][9:0]  record_energy,
  input  logic [3:0][12:0] record_row_sum,
  input  logic [3:0][12:0] record_col_sum,

  output logic             cluster_valid,
  input  logic             cluster_ready,
  output logic             cluster_frame,
  output logic [11:0]      cluster_energy,
  output logic [15:0]      cluster_row_sum,
  output logic [15:0]      cluster_col_sum,
  output logic [7:0]       cluster_ref_row,
  output logic [7:0]       cluster_ref_col
);


  localparam int BM = BM_ENTRIES;

  // entry store
  logic [2:0][BM-1:0]        frame;
  logic [2:0][BM-1:0]        side;
  logic [2:0][BM-1:0]        linked;
  logic [2:0][BM-1:0]        arrived;
  logic [2:0][BM-1:0][4:0]   row;
  logic [2:0][BM-1:0][1:0]   link_shift;
  logic [2:0][BM-1:0][11:0]  energy;
  logic [2:0][BM-1:0][15:0]  row_sum;
  logic [2:0][BM-1:0][15:0]  col_sum;

  // select stage: a direct hit first, then the builders in turn
  logic [1:0]  round_robin;
  logic [3:0]  grant;
  logic [1:0]  granted;
  logic        take_record;
  logic        select_valid;
  logic        select_direct;
  logic        select_member;
  logic [1:0]  select_builder;
  logic [1:0]  select_edge;
  logic [4:0]  select_index;
  logic [7:0]  select_addr;
  logic        select_frame;
  logic        select_right;
  logic [11:0] select_energy;
  logic [15:0] select_row_sum;
  logic [15:0] select_col_sum;

  // update stage
  logic        update_entry;
  logic [11:0] entry_energy;
  logic [15:0] entry_row_sum;
  logic [15:0] entry_col_sum;
  logic [4:0]  entry_row;
  logic        entry_frame;
  logic        entry_side;
  logic        entry_linked;
  logic        entry_arrived;
  logic [1:0]  entry_link_shift;
  logic [1:0]  member_shift;
  logic [15:0] member_row_sum;
  logic [15:0] member_col_sum;
  logic [11:0] new_energy;
  logic [15:0] new_row_sum;
  logic [15:0] new_col_sum;
  logic        complete;
  logic        emit;

  // output buffer
  logic [1:0]       out_count;
  logic [1:0]       out_credit;
  logic             out_head;
  logic             out_tail;
  logic             out_read;
  logic [1:0]       out_frame;
  logic [1:0][11:0] out_energy;
  logic [1:0][15:0] out_row_sum;
  logic [1:0][15:0] out_col_sum;
  logic [1:0][7:0]  out_ref_row;
  logic [1:0][7:0]  out_ref_col;
  logic             emit_frame;
  logic [11:0]      emit_energy;
  logic [15:0]      emit_row_sum;
  logic [15:0]      emit_col_sum;
  logic [7:0]       emit_ref_row;
  logic [7:0]       emit_ref_col;

  always_comb begin
    granted = round_robin;
    for (int i = 3; i >= 1; i--) begin
      if (record_valid[2'(round_robin + 2'(i))]) begin
        granted = 2'(round_robin + 2'(i));
      end
    end
    take_record = !direct_add && (|record_valid) && (out_credit != 2'd0);
    grant       = take_record ? (4'b0001 << granted) : 4'b0000;
  end

  assign record_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin  <= 2'd3;
      select_valid <= 1'b0;
    end else begin
      if (take_record) begin
        round_robin <= granted;
      end
      select_valid <= direct_add || take_record;
    end
  end

  always_ff @(posedge clk) begin
    select_direct  <= direct_add;
    select_member  <= record_member[granted];
    select_builder <= granted;
    select_addr    <= record_addr[granted];
    select_frame   <= record_frame[granted];
    select_right   <= (record_addr[granted][2:0] == 3'd0);
    if (direct_add) begin
      select_edge    <= direct_edge;
      select_index   <= direct_index;
      select_energy  <= {4'd0, direct_energy};
      select_row_sum <= {4'd0, {4'd0, direct_energy} * {8'd0, direct_row_offset}};
      select_col_sum <= {4'd0, {4'd0, direct_energy} * {8'd0, direct_col_offset}};
    end else begin
      select_edge    <= (record_addr[granted][2:0] == 3'd7) ? granted : granted - 2'd1;
      select_index   <= record_entry[granted];
      select_energy  <= {2'd0, record_energy[granted]};
      select_row_sum <= {3'd0, record_row_sum[granted]};
      select_col_sum <= {3'd0, record_col_sum[granted]};
    end
  end

  // read the entry, add, write back or emit
  assign update_entry = select_valid && (select_direct || select_member);

  always_comb begin
    entry_energy     = '0;
    entry_row_sum    = '0;
    entry_col_sum    = '0;
    entry_row        = '0;
    entry_frame      = 1'b0;
    entry_side       = 1'b0;
    entry_linked     = 1'b0;
    entry_arrived    = 1'b0;
    entry_link_shift = '0;
    for (int e = 0; e < 3; e++) begin
      for (int k = 0; k < BM; k++) begin
        if ((select_edge == 2'(e)) && (select_index == 5'(k))) begin
          entry_energy     = energy[e][k];
          entry_row_sum    = row_sum[e][k];
          entry_col_sum    = col_sum[e][k];
          entry_row        = row[e][k];
          entry_frame      = frame[e][k];
          entry_side       = side[e][k];
          entry_linked     = linked[e][k];
          entry_arrived    = arrived[e][k];
          entry_link_shift = link_shift[e][k];
        end
      end
    end
  end

  // a member record moves to the merged reference: rows by 4 per tile row, the right side by 4 columns
  always_comb begin
    member_shift   = (select_right == entry_side) ? 2'd1 : entry_link_shift;
    member_row_sum = select_row_sum;
    member_col_sum = select_col_sum;
    if (!select_direct) begin
      member_row_sum = select_row_sum + (member_shift[1] ? {1'b0, select_energy, 3'b000} :
                                         member_shift[0] ? {2'b00, select_energy, 2'b00} : 16'd0);
      member_col_sum = select_col_sum + (select_right ? {2'b00, select_energy, 2'b00} : 16'd0);
    end
    new_energy  = entry_energy + select_energy;
    new_row_sum = entry_row_sum + member_row_sum;
    new_col_sum = entry_col_sum + member_col_sum;
    complete    = !select_direct && (!entry_linked || entry_arrived);
  end

  assign emit = select_valid && !select_direct && (!select_member || complete);

  for (genvar e = 0; e < 3; e++) begin : g_edge
    for (genvar k = 0; k < BM; k++) begin : g_entry
      logic take;
      logic join_link;
      logic update;
      logic gclk;

      assign take      = entry_register && (entry_register_edge == 2'(e)) && (entry_register_index == 5'(k));
      assign join_link = entry_link && (entry_link_edge == 2'(e)) && (entry_link_index == 5'(k));
      assign update    = update_entry && (select_edge == 2'(e)) && (select_index == 5'(k));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take || join_link || update),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      logic        linked_q;
      logic        arrived_q;
      logic        frame_q;
      logic        side_q;
      logic [4:0]  row_q;
      logic [1:0]  link_shift_q;
      logic [11:0] energy_q;
      logic [15:0] row_sum_q;
      logic [15:0] col_sum_q;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          linked_q  <= 1'b0;
          arrived_q <= 1'b0;
        end else if (take) begin
          linked_q  <= 1'b0;
          arrived_q <= 1'b0;
        end else begin
          if (join_link) begin
            linked_q <= 1'b1;
          end
          if (update && !select_direct) begin
            arrived_q <= 1'b1;
          end
        end
      end

      always_ff @(posedge gclk) begin
        if (take) begin
          frame_q   <= entry_register_frame;
          side_q    <= entry_register_side;
          row_q     <= entry_register_row;
          energy_q  <= 12'd0;
          row_sum_q <= 16'd0;
          col_sum_q <= 16'd0;
        end else if (update) begin
          energy_q  <= new_energy;
          row_sum_q <= new_row_sum;
          col_sum_q <= new_col_sum;
        end
        if (join_link) begin
          link_shift_q <= 2'(entry_link_row - row_q + 5'd1);
        end
      end

      assign linked[e][k]     = linked_q;
      assign arrived[e][k]    = arrived_q;
      assign frame[e][k]      = frame_q;
      assign side[e][k]       = side_q;
      assign row[e][k]        = row_q;
      assign link_shift[e][k] = link_shift_q;
      assign energy[e][k]     = energy_q;
      assign row_sum[e][k]    = row_sum_q;
      assign col_sum[e][k]    = col_sum_q;
    end
  end

  always_comb begin
    if (select_member) begin
      emit_frame   = entry_frame;
      emit_energy  = new_energy;
      emit_row_sum = new_row_sum;
      emit_col_sum = new_col_sum;
      emit_ref_row = {1'b0, entry_row, 2'b00} - 8'd6;
      emit_ref_col = {1'b0, select_edge, 5'd26};
    end else begin
      emit_frame   = select_frame;
      emit_energy  = select_energy;
      emit_row_sum = select_row_sum;
      emit_col_sum = select_col_sum;
      emit_ref_row = {1'b0, select_addr[7:3], 2'b00} - 8'd2;
      emit_ref_col = {1'b0, select_builder, select_addr[2:0], 2'b00} - 8'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_free <= 1'b0;
    end else begin
      entry_free <= emit && select_member;
    end
  end

  always_ff @(posedge clk) begin
    entry_free_edge  <= select_edge;
    entry_free_index <= select_index;
  end

  // cluster stream
  assign out_read        = cluster_valid && cluster_ready;
  assign cluster_valid   = (out_count != 2'd0);
  assign cluster_frame   = out_frame[out_head];
  assign cluster_energy  = out_energy[out_head];
  assign cluster_row_sum = out_row_sum[out_head];
  assign cluster_col_sum = out_col_sum[out_head];
  assign cluster_ref_row = out_ref_row[out_head];
  assign cluster_ref_col = out_ref_col[out_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count  <= 2'd0;
      out_credit <= 2'd2;
      out_head   <= 1'b0;
      out_tail   <= 1'b0;
    end else begin
      out_count  <= out_count + {1'b0, emit} - {1'b0, out_read};
      out_credit <= out_credit - {1'b0, take_record} + {1'b0, out_read} +
                    {1'b0, select_valid && !select_direct && !emit};
      if (emit) begin
        out_tail <= !out_tail;
      end
      if (out_read) begin
        out_head <= !out_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_frame[out_tail]   <= emit_frame;
      out_energy[out_tail]  <= emit_energy;
      out_row_sum[out_tail] <= emit_row_sum;
      out_col_sum[out_tail] <= emit_col_sum;
      out_ref_row[out_tail] <= emit_ref_row;
      out_ref_col[out_tail] <= emit_ref_col;
    end
  end

endmodule
