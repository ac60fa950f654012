module hist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_valid,
  output logic        count_ready,
  input  logic        count_frame,
  input  logic [6:0]  count_row,
  input  logic [6:0]  count_col,
  input  logic [2:0]  count_electrons,
  input  logic        marker_accept,
  input  logic        cluster_issued,
  input  logic        cluster_issued_frame,
  input  logic [1:0]  open_frame_empty,
  output logic        sweep_active,
  output logic        readout_busy,
  output logic        readout_pending,
  output logic        streaming,
  output logic        cluster_written,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_first,
  input  logic        framer_busy,
  input  logic        bist_en,
  input  logic [7:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_error
);

  localparam int PENDING_BITS = 11;

  logic                    held_valid;
  logic                    held_frame;
  logic [2:0]              held_bank;
  logic [8:0]              held_addr;
  logic [2:0]              held_lane;
  logic [2:0]              held_count;
  logic                    held_send;
  logic [7:0]              sent;
  logic [7:0]              sent_before;
  logic [7:0]              update_valid;

  logic [2:0]              write_valid;
  logic [2:0]              write_frame;
  logic [1:0]              issued_to;
  logic [1:0]              written_to;
  logic [PENDING_BITS-1:0] pending_count [2];
  logic [1:0]              open_empty;

  logic                    fill_frame;
  logic                    readout_buffer;
  logic                    readout_start;
  logic                    readout_end;
  logic [10:0]             word_index;
  logic                    words_issued;
  logic                    read_issue;
  logic [2:0]              read_flight;
  logic                    read_idle;
  logic                    word_load;
  logic                    word_clock;
  logic [63:0]             read_word;

  logic                    sweep_running;
  logic [11:0]             sweep_index;

  logic                    maint_valid;
  logic                    maint_read;
  logic [2:0]              maint_bank;
  logic [8:0]              maint_addr;
  logic [7:0]              clear_valid;

  logic [63:0]             bank_data [8];

  // count intake
  // a bank update reads in its first SRAM cycle and writes in its third, so a bank that took a count
  // two edges ago cannot take another now. The held count waits, and so does the stream behind it.
  assign held_send = held_valid && !sent_before[held_bank];
  assign count_ready = !held_valid || held_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      sent <= '0;
      sent_before <= '0;
    end else begin
      if (count_ready) begin
        held_valid <= count_valid;
      end
      sent <= update_valid;
      sent_before <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (count_ready && count_valid) begin
      held_frame <= count_frame;
      held_bank <= {count_frame, count_col[6:5]};
      held_addr <= {count_row, count_col[4:3]};
      held_lane <= count_col[2:0];
      held_count <= count_electrons;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      update_valid[b] = held_send && held_bank == 3'(b);
    end
  end

  // written counts, three edges after the bank takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[1:0], held_send};
    end
  end

  always_ff @(posedge clk) begin
    write_frame <= {write_frame[1:0], held_frame};
  end

  assign cluster_written = write_valid[2];

  // clusters issued and not yet written, per frame bit
  assign issued_to = {cluster_issued && cluster_issued_frame, cluster_issued && !cluster_issued_frame};
  assign written_to = {cluster_written && write_frame[2], cluster_written && !write_frame[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count[0] <= '0;
      pending_count[1] <= '0;
      open_empty <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (issued_to[f] && !written_to[f]) begin
          pending_count[f] <= pending_count[f] + 1'b1;
        end else if (written_to[f] && !issued_to[f]) begin
          pending_count[f] <= pending_count[f] - 1'b1;
        end
      end
      open_empty <= open_frame_empty;
    end
  end

  // frame swap and readout state
  // open_frame_empty is taken a cycle late so that a cluster issued as the last record closes is
  // already in the pending count when the empty flag is seen.
  assign readout_buffer = !fill_frame;
  assign readout_start = readout_pending && open_empty[readout_buffer] && pending_count[readout_buffer] == '0;
  assign read_idle = !maint_valid && read_flight == '0;
  assign readout_end = streaming && words_issued && read_idle && !word_valid && !framer_busy;
  assign readout_busy = readout_pending || streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_frame <= 1'b0;
      readout_pending <= 1'b0;
      streaming <= 1'b0;
    end else begin
      if (marker_accept) begin
        fill_frame <= !fill_frame;
        readout_pending <= 1'b1;
      end else if (readout_start) begin
        readout_pending <= 1'b0;
        streaming <= 1'b1;
      end else if (readout_end) begin
        streaming <= 1'b0;
      end
    end
  end

  // readout words in raster order, one read in flight
  assign read_issue = streaming && !words_issued && read_idle && !word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      words_issued <= 1'b0;
      read_flight <= '0;
    end else begin
      if (readout_start) begin
        words_issued <= 1'b0;
      end else if (read_issue) begin
        word_index <= word_index + 1'b1;
        words_issued <= word_index == '1;
      end
      read_flight <= {read_flight[1:0], maint_valid && maint_read};
    end
  end

  // zero sweep after reset, one bank at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_running <= 1'b1;
      sweep_index <= '0;
      sweep_active <= 1'b1;
    end else begin
      if (sweep_running) begin
        sweep_index <= sweep_index + 1'b1;
        sweep_running <= sweep_index != '1;
      end
      sweep_active <= sweep_running || (sweep_active && maint_valid);
    end
  end

  // maintenance command to the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_valid <= 1'b0;
    end else begin
      maint_valid <= sweep_running || read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_running) begin
      maint_read <= 1'b0;
      maint_bank <= sweep_index[11:9];
      maint_addr <= sweep_index[8:0];
    end else if (read_issue) begin
      maint_read <= 1'b1;
      maint_bank <= {readout_buffer, word_index[3:2]};
      maint_addr <= {word_index[10:4], word_index[1:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      clear_valid[b] = maint_valid && maint_bank == 3'(b);
    end
  end

  // readout word to the framer, the command still holds the bank and address of the read
  assign word_load = read_flight[2];

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 8; b++) begin
      if (maint_bank == 3'(b)) begin
        read_word = bank_data[b];
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= read_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      if (word_load) begin
        word_valid <= 1'b1;
        word_first <= maint_addr == '0 && maint_bank[1:0] == '0;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  // banks 0..3 hold buffer A, 4..7 buffer B
  for (genvar b = 0; b < 8; b++) begin : g_bank
    hist_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .update_valid (update_valid[b]),
      .update_addr  (held_addr),
      .update_lane  (held_lane),
      .update_count (held_count),
      .clear_valid  (clear_valid[b]),
      .clear_read   (maint_read),
      .clear_addr   (maint_addr),
      .read_data    (bank_data[b]),
      .bist_en      (bist_en),
      .bist_sel     (bist_sel[b]),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_error   (bist_error[b])
    );
  end

endmodule
