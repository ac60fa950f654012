module cluster_builder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [2:0]      cmd_close_valid,
  input  logic [2:0][7:0] cmd_close_addr,
  input  logic [1:0]      cmd_close_member,
  input  logic [2:0][4:0] cmd_close_entry,
  input  logic            cmd_hit_valid,
  input  logic            cmd_hit_open,
  input  logic [7:0]      cmd_hit_addr,
  input  logic [2:0]      cmd_hit_row_offset,
  input  logic [2:0]      cmd_hit_col_offset,
  input  logic [7:0]      cmd_hit_energy,
  input  logic [9:0]      cmd_hit_time,
  input  logic            cmd_hit_frame,
  input  logic            cmd_hit_member,
  output logic            cmd_ready,

  output logic            record_valid,
  input  logic            record_ready,
  output logic [7:0]      record_addr,
  output logic            record_member,
  output logic [4:0]      record_entry,
  output logic            record_frame,
  output logic [9:0]      record_energy,
  output logic [12:0]     record_row_sum,
  output logic [12:0]     record_col_sum,

  input  logic            bist_en,
  input  logic            bist_sel,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [8:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  input  logic            bist_clear,
  output logic            bist_error
);


  localparam int DEPTH = 4;

  // command queue
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        enqueue;
  logic        dequeue;
  logic [DEPTH-1:0]           gclk;
  logic [DEPTH-1:0][2:0]      queue_close_valid;
  logic [DEPTH-1:0][2:0][7:0] queue_close_addr;
  logic [DEPTH-1:0][1:0]      queue_close_member;
  logic [DEPTH-1:0][2:0][4:0] queue_close_entry;
  logic [DEPTH-1:0]           queue_hit_valid;
  logic [DEPTH-1:0]           queue_hit_open;
  logic [DEPTH-1:0][7:0]      queue_hit_addr;
  logic [DEPTH-1:0][7:0]      queue_hit_energy;
  logic [DEPTH-1:0][10:0]     queue_hit_row_weight;
  logic [DEPTH-1:0][10:0]     queue_hit_col_weight;
  logic [DEPTH-1:0][9:0]      queue_hit_time;
  logic [DEPTH-1:0]           queue_hit_frame;
  logic [DEPTH-1:0]           queue_hit_member;

  // head command progress: closes done, then the hit
  logic [2:0]  done_close;
  logic [2:0]  pending_close;
  logic        pending_last;
  logic        pending_hit;
  logic        write_due;
  logic        issue_close;
  logic        issue_hit;
  logic [1:0]  issue_slot;
  logic [7:0]  issue_addr;
  logic        issue_member;
  logic [4:0]  issue_entry;

  // record pipeline
  logic        stage1_valid;
  logic        stage1_join;
  logic [7:0]  stage1_addr;
  logic        stage1_member;
  logic [4:0]  stage1_entry;
  logic [7:0]  stage1_energy;
  logic [10:0] stage1_row_weight;
  logic [10:0] stage1_col_weight;
  logic        stage2_valid;
  logic        stage2_join;
  logic [7:0]  stage2_addr;
  logic        stage2_member;
  logic [4:0]  stage2_entry;
  logic [7:0]  stage2_energy;
  logic [10:0] stage2_row_weight;
  logic [10:0] stage2_col_weight;
  logic        stage3_valid;
  logic        stage3_write;
  logic [7:0]  stage3_addr;
  logic [47:0] stage3_record;
  logic        stage4_valid;
  logic [7:0]  stage4_addr;
  logic [47:0] stage4_record;
  logic [47:0] base;
  logic [47:0] sum;
  logic [10:0] energy_sum;

  // output buffer
  logic [1:0]  out_count;
  logic [2:0]  out_credit;
  logic        out_read;
  logic        out_write;
  logic [1:0][7:0]  out_addr;
  logic [1:0]       out_member;
  logic [1:0][4:0]  out_entry;
  logic [1:0][47:0] out_record;
  logic        out_head;
  logic        out_tail;

  // sram port
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [47:0] sram_din;
  logic [47:0] sram_dout;

  assign enqueue = (|cmd_close_valid) || cmd_hit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      cmd_ready     <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count     <= count + {2'd0, enqueue} - {2'd0, dequeue};
      cmd_ready <= (count + {2'd0, enqueue} - {2'd0, dequeue}) <= 3'(DEPTH - 2);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gclk        (gclk[i])
    );

    logic [2:0]      close_valid_q;
    logic [2:0][7:0] close_addr_q;
    logic [1:0]      close_member_q;
    logic [2:0][4:0] close_entry_q;
    logic            hit_valid_q;
    logic            hit_open_q;
    logic [7:0]      hit_addr_q;
    logic [7:0]      hit_energy_q;
    logic [10:0]     hit_row_weight_q;
    logic [10:0]     hit_col_weight_q;
    logic [9:0]      hit_time_q;
    logic            hit_frame_q;
    logic            hit_member_q;

    always_ff @(posedge gclk[i]) begin
      close_valid_q    <= cmd_close_valid;
      close_addr_q     <= cmd_close_addr;
      close_member_q   <= cmd_close_member;
      close_entry_q    <= cmd_close_entry;
      hit_valid_q      <= cmd_hit_valid;
      hit_open_q       <= cmd_hit_open;
      hit_addr_q       <= cmd_hit_addr;
      hit_energy_q     <= cmd_hit_energy;
      hit_row_weight_q <= cmd_hit_energy * cmd_hit_row_offset;
      hit_col_weight_q <= cmd_hit_energy * cmd_hit_col_offset;
      hit_time_q       <= cmd_hit_time;
      hit_frame_q      <= cmd_hit_frame;
      hit_member_q     <= cmd_hit_member;
    end

    assign queue_close_valid[i]    = close_valid_q;
    assign queue_close_addr[i]     = close_addr_q;
    assign queue_close_member[i]   = close_member_q;
    assign queue_close_entry[i]    = close_entry_q;
    assign queue_hit_valid[i]      = hit_valid_q;
    assign queue_hit_open[i]       = hit_open_q;
    assign queue_hit_addr[i]       = hit_addr_q;
    assign queue_hit_energy[i]     = hit_energy_q;
    assign queue_hit_row_weight[i] = hit_row_weight_q;
    assign queue_hit_col_weight[i] = hit_col_weight_q;
    assign queue_hit_time[i]       = hit_time_q;
    assign queue_hit_frame[i]      = hit_frame_q;
    assign queue_hit_member[i]     = hit_member_q;
  end

  // issue: one SRAM access a cycle, closes in slot order, a join's write three cycles after its read
  assign pending_close = (count != 3'd0) ? (queue_close_valid[read_pointer] & ~done_close) : 3'b000;
  assign pending_hit   = (count != 3'd0) && queue_hit_valid[read_pointer];
  assign pending_last  = (pending_close == 3'b001) || (pending_close == 3'b010) || (pending_close == 3'b100);
  assign write_due     = stage3_valid;
  assign issue_close   = !write_due && (|pending_close) && (out_credit != 3'd0);
  assign issue_hit     = !write_due && !(|pending_close) && pending_hit;
  assign issue_slot    = pending_close[0] ? 2'd0 : pending_close[1] ? 2'd1 : 2'd2;
  assign dequeue       = issue_hit || (issue_close && pending_last && !pending_hit);

  assign issue_addr   = issue_close ? queue_close_addr[read_pointer][issue_slot] : queue_hit_addr[read_pointer];
  // slot 2 always closes a linked partner, which is a member of its entry
  assign issue_member = (issue_slot == 2'd2) || queue_close_member[read_pointer][issue_slot[0]];
  assign issue_entry  = queue_close_entry[read_pointer][issue_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_close <= 3'b000;
    end else if (dequeue) begin
      done_close <= 3'b000;
    end else if (issue_close) begin
      done_close[issue_slot] <= 1'b1;
    end
  end

  always_comb begin
    if (stage3_valid && stage3_write) begin
      sram_men  = 1'b1;
      sram_wen  = 1'b1;
      sram_ren  = 1'b0;
      sram_addr = stage3_addr;
      sram_din  = stage3_record;
    end else begin
      sram_men  = issue_close || issue_hit;
      sram_wen  = issue_hit && queue_hit_open[read_pointer];
      sram_ren  = issue_close || (issue_hit && !queue_hit_open[read_pointer]);
      sram_addr = issue_addr;
      sram_din  = {queue_hit_frame[read_pointer], queue_hit_member[read_pointer], queue_hit_time[read_pointer],
                   2'b00, queue_hit_col_weight[read_pointer], 2'b00, queue_hit_row_weight[read_pointer],
                   2'b00, queue_hit_energy[read_pointer]};
    end
  end

  sram_cluster u_sram (
    .clk         (clk),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .din         (sram_din),
    .bit_mask    ({48{1'b1}}),
    .dout_q      (sram_dout),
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

  // a join read two cycles before an open of the same address belongs to the record closed in
  // between, so its write is dropped to keep the new record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_close || (issue_hit && !queue_hit_open[read_pointer]);
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid && stage2_join;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_join       <= !issue_close;
    stage1_addr       <= issue_addr;
    stage1_member     <= issue_close ? issue_member : queue_hit_member[read_pointer];
    stage1_entry      <= issue_entry;
    stage1_energy     <= queue_hit_energy[read_pointer];
    stage1_row_weight <= queue_hit_row_weight[read_pointer];
    stage1_col_weight <= queue_hit_col_weight[read_pointer];
    stage2_join       <= stage1_join;
    stage2_addr       <= stage1_addr;
    stage2_member     <= stage1_member;
    stage2_entry      <= stage1_entry;
    stage2_energy     <= stage1_energy;
    stage2_row_weight <= stage1_row_weight;
    stage2_col_weight <= stage1_col_weight;
    stage3_write      <= !(issue_hit && queue_hit_open[read_pointer] && (queue_hit_addr[read_pointer] == stage2_addr));
    stage3_addr       <= stage2_addr;
    stage3_record     <= sum;
    stage4_addr       <= stage3_addr;
    stage4_record     <= stage3_record;
  end

  // add and forward: the two joins ahead may not have written yet
  always_comb begin
    if (stage3_valid && (stage3_addr == stage2_addr)) begin
      base = stage3_record;
    end else if (stage4_valid && (stage4_addr == stage2_addr)) begin
      base = stage4_record;
    end else begin
      base = sram_dout;
    end
    energy_sum = {1'b0, base[9:0]} + {3'd0, stage2_energy};
    sum        = base;
    sum[46]    = base[46] || stage2_member;
    if (energy_sum > 11'd1023) begin
      sum[9:0] = 10'd1023;
    end else begin
      sum[9:0]   = energy_sum[9:0];
      sum[22:10] = base[22:10] + {2'b00, stage2_row_weight};
      sum[35:23] = base[35:23] + {2'b00, stage2_col_weight};
    end
  end

  // closed records wait here for boundary_merge
  assign out_write    = stage2_valid && !stage2_join;
  assign out_read     = record_valid && record_ready;
  assign record_valid = (out_count != 2'd0);
  assign record_addr     = out_addr[out_head];
  assign record_member   = out_member[out_head];
  assign record_entry    = out_entry[out_head];
  assign record_frame    = out_record[out_head][47];
  assign record_energy   = out_record[out_head][9:0];
  assign record_row_sum  = out_record[out_head][22:10];
  assign record_col_sum  = out_record[out_head][35:23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count  <= 2'd0;
      out_credit <= 3'd2;
      out_head   <= 1'b0;
      out_tail   <= 1'b0;
    end else begin
      out_count  <= out_count + {1'b0, out_write} - {1'b0, out_read};
      out_credit <= out_credit - {2'd0, issue_close} + {2'd0, out_read};
      if (out_write) begin
        out_tail <= !out_tail;
      end
      if (out_read) begin
        out_head <= !out_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_write) begin
      out_addr[out_tail]   <= stage2_addr;
      out_member[out_tail] <= stage2_member;
      out_entry[out_tail]  <= stage2_entry;
      out_record[out_tail] <= base;
    end
  end

endmodule
