module reg_file #(
  parameter logic [9:0] WINDOW_RESET = 10'd491
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_rst_n,
  input  logic        rx_rst_n,
  input  logic        wr_toggle,
  input  logic [6:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_toggle,
  input  logic [6:0]  rd_addr,
  output logic [15:0] rd_data,
  output logic        rx_reset,
  output logic        core_reset,
  output logic [9:0]  window,
  output logic [9:0]  t_join,
  output logic [9:0]  e_single,
  input  logic        marker_accept,
  input  logic [13:0] marker_frame,
  input  logic        sweep_active,
  input  logic        readout_pending,
  input  logic        streaming,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_pass,
  input  logic [15:0] drop_gray,
  input  logic [15:0] error_gray,
  input  logic        count_hit,
  input  logic        count_cluster,
  input  logic        count_split,
  input  logic        count_queue_full,
  input  logic        count_stale_full,
  input  logic        count_marker_ignored
);

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_WINDOW     = 7'h02;
  localparam logic [6:0] ADDR_T_JOIN     = 7'h03;
  localparam logic [6:0] ADDR_E_SINGLE   = 7'h04;
  localparam logic [6:0] ADDR_FRAME_CUR  = 7'h05;
  localparam logic [6:0] ADDR_FRAME_OUT  = 7'h06;
  localparam logic [6:0] ADDR_STATUS     = 7'h07;
  localparam logic [6:0] ADDR_BIST_PASS  = 7'h08;
  localparam logic [6:0] ADDR_HITS       = 7'h10;
  localparam logic [6:0] ADDR_CLUSTERS   = 7'h11;
  localparam logic [6:0] ADDR_FIFO_DROP  = 7'h12;
  localparam logic [6:0] ADDR_LINK_ERR   = 7'h13;
  localparam logic [6:0] ADDR_SPLIT      = 7'h14;
  localparam logic [6:0] ADDR_QUEUE_FULL = 7'h15;
  localparam logic [6:0] ADDR_STALE_FULL = 7'h16;
  localparam logic [6:0] ADDR_MARKER_IGN = 7'h17;

  localparam logic [15:0] CHIP_ID = 16'h4752;

  logic [1:0]  toggle_sync;
  logic        wr_seen;
  logic        rd_seen;
  logic        wr_request;
  logic        rd_request;

  logic [13:0] frame_cur;
  logic [13:0] frame_out;

  logic [15:0] drop_sync;
  logic [15:0] error_sync;
  logic [15:0] drop_count;
  logic [15:0] error_count;

  logic [15:0] hits;
  logic [15:0] clusters;
  logic [15:0] splits;
  logic [15:0] queue_fulls;
  logic [15:0] stale_fulls;
  logic [15:0] markers_ignored;

  logic [15:0] read_value;

  // request toggles from the spi domain
  sync_2ff #(.WIDTH(2)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({wr_toggle, rd_toggle}),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen <= 1'b0;
      rd_seen <= 1'b0;
    end else begin
      wr_seen <= toggle_sync[1];
      rd_seen <= toggle_sync[0];
    end
  end

  assign wr_request = toggle_sync[1] ^ wr_seen;
  assign rd_request = toggle_sync[0] ^ rd_seen;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset <= 1'b0;
      core_reset <= 1'b0;
      window <= WINDOW_RESET;
      t_join <= 10'd4;
      e_single <= 10'd64;
    end else if (wr_request) begin
      case (wr_addr)
        ADDR_CTRL: begin
          rx_reset <= wr_data[0];
          core_reset <= wr_data[1];
        end
        ADDR_WINDOW: begin
          window <= (wr_data[9:4] == 6'd0) ? 10'd16 : wr_data[9:0];
        end
        ADDR_T_JOIN: begin
          t_join <= wr_data[9:0];
        end
        ADDR_E_SINGLE: begin
          e_single <= wr_data[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // frame numbers
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      frame_cur <= '0;
      frame_out <= '0;
    end else if (marker_accept) begin
      frame_cur <= marker_frame;
      frame_out <= frame_cur;
    end
  end

  // receive domain counters
  sync_2ff #(.WIDTH(32)) u_rx_count_sync (
    .clk   (clk),
    .rst_n (rx_rst_n),
    .d     ({drop_gray, error_gray}),
    .q     ({drop_sync, error_sync})
  );

  // the binary counts are registered, since the Gray decode and the read mux do not fit one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count  <= '0;
      error_count <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        drop_count[i]  <= ^(drop_sync >> i);
        error_count[i] <= ^(error_sync >> i);
      end
    end
  end

  // pipeline counters
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      hits <= '0;
      clusters <= '0;
      splits <= '0;
      queue_fulls <= '0;
      stale_fulls <= '0;
      markers_ignored <= '0;
    end else begin
      if (count_hit) begin
        hits <= hits + 16'd1;
      end
      if (count_cluster) begin
        clusters <= clusters + 16'd1;
      end
      if (count_split) begin
        splits <= splits + 16'd1;
      end
      if (count_queue_full) begin
        queue_fulls <= queue_fulls + 16'd1;
      end
      if (count_stale_full) begin
        stale_fulls <= stale_fulls + 16'd1;
      end
      if (count_marker_ignored) begin
        markers_ignored <= markers_ignored + 16'd1;
      end
    end
  end

  // read mux
  always_comb begin
    case (rd_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_CTRL:       read_value = {14'd0, core_reset, rx_reset};
      ADDR_WINDOW:     read_value = {6'd0, window};
      ADDR_T_JOIN:     read_value = {6'd0, t_join};
      ADDR_E_SINGLE:   read_value = {6'd0, e_single};
      ADDR_FRAME_CUR:  read_value = {2'd0, frame_cur};
      ADDR_FRAME_OUT:  read_value = {2'd0, frame_out};
      ADDR_STATUS:     read_value = {10'd0, bist_fail, bist_done, bist_active, streaming, readout_pending, sweep_active};
      ADDR_BIST_PASS:  read_value = {4'd0, bist_pass};
      ADDR_HITS:       read_value = hits;
      ADDR_CLUSTERS:   read_value = clusters;
      ADDR_FIFO_DROP:  read_value = drop_count;
      ADDR_LINK_ERR:   read_value = error_count;
      ADDR_SPLIT:      read_value = splits;
      ADDR_QUEUE_FULL: read_value = queue_fulls;
      ADDR_STALE_FULL: read_value = stale_fulls;
      ADDR_MARKER_IGN: read_value = markers_ignored;
      default:         read_value = '0;
    endcase
  end

  // held for the spi domain, which samples it at edge 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (rd_request) begin
      rd_data <= read_value;
    end
  end

endmodule
