module age_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [10:0]     now,
  input  logic [9:0]      due_age,
  input  logic            push,
  input  logic [7:0]      push_tile,
  input  logic            push_frame,
  input  logic            pop,
  input  logic            mark_valid,
  input  logic [7:0]      mark_tile,
  input  logic [1:0]      partner_valid,
  input  logic [1:0]      partner_right,
  input  logic [1:0][4:0] partner_row,

  output logic            empty,
  output logic            full,
  output logic [7:0]      head_tile,
  output logic [1:0][4:0] head_edge_row,
  output logic [4:0]      next_row,
  output logic            head_next,
  output logic            head_pushed,
  output logic            head_frame,
  output logic            head_due,
  output logic            head_dead
);

  localparam int DEPTH = 32;

  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic [5:0]  count;
  logic [DEPTH-1:0][7:0]  entry_tile;
  logic [DEPTH-1:0][10:0] entry_time;
  logic [DEPTH-1:0]       entry_frame;
  logic [DEPTH-1:0]       entry_dead;
  logic [DEPTH-1:0]       entry_gclk;
  logic        load_pushed;
  logic        load_next;
  logic [10:0] head_time;

  assign empty = (count == 6'd0);
  assign full  = count[5];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 5'd0;
      write_pointer <= 5'd0;
      count         <= 6'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (push && !pop) begin
        count <= count + 6'd1;
      end else if (pop && !push) begin
        count <= count - 6'd1;
      end
    end
  end

  // an early close marks every entry of that tile, the live one included
  logic [1:0] partner_left_column;
  logic [1:0] partner_right_column;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      partner_left_column[p]  = partner_valid[p] && !partner_right[p];
      partner_right_column[p] = partner_valid[p] && partner_right[p];
    end
  end

  function automatic logic marked(input logic [7:0] tile);
    logic hit;
    hit = mark_valid && (mark_tile == tile);
    for (int p = 0; p < 2; p++) begin
      hit = hit || ((tile[7:3] == partner_row[p]) && (((tile[2:0] == 3'd0) && partner_left_column[p]) ||
                                                     ((tile[2:0] == 3'd7) && partner_right_column[p])));
    end
    return hit;
  endfunction

  // entry store, one gated group per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 5'(i))),
      .test_enable (scan_en),
      .gclk        (entry_gclk[i])
    );

    logic [7:0]  tile_q;
    logic [10:0] time_q;
    logic        frame_q;
    logic        dead_q;

    always_ff @(posedge entry_gclk[i]) begin
      tile_q  <= push_tile;
      time_q  <= now;
      frame_q <= push_frame;
    end

    assign entry_tile[i]  = tile_q;
    assign entry_time[i]  = time_q;
    assign entry_frame[i] = frame_q;
    assign entry_dead[i]  = dead_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dead_q <= 1'b0;
      end else if (push && (write_pointer == 5'(i))) begin
        dead_q <= 1'b0;
      end else if (marked(entry_tile[i])) begin
        dead_q <= 1'b1;
      end
    end
  end

  // head copy, kept in flops so the deadline test starts from registers
  assign load_pushed = push && ((count == 6'd0) || ((count == 6'd1) && pop));
  assign load_next   = pop && (count > 6'd1);

  // one-hot copy of the read pointer plus one, so the row of the entry behind the head is a plain AND-OR
  logic [DEPTH-1:0] next_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_hot <= DEPTH'(2);
    end else if (pop) begin
      next_hot <= {next_hot[DEPTH-2:0], next_hot[DEPTH-1]};
    end
  end

  // the entry behind the head, read through the one-hot pointer
  logic [7:0]  next_tile;
  logic [10:0] next_time;
  logic        next_frame;
  logic        next_dead;

  always_comb begin
    next_tile  = '0;
    next_time  = '0;
    next_frame = 1'b0;
    next_dead  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      next_tile  = next_tile  | (next_hot[i] ? entry_tile[i] : 8'd0);
      next_time  = next_time  | (next_hot[i] ? entry_time[i] : 11'd0);
      next_frame = next_frame | (next_hot[i] && entry_frame[i]);
      next_dead  = next_dead  | (next_hot[i] && entry_dead[i]);
    end
  end

  assign next_row = next_tile[7:3];

  // how the head was loaded, for the edge-entry search made a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_next   <= 1'b0;
      head_pushed <= 1'b0;
    end else begin
      head_next   <= load_next && !load_pushed;
      head_pushed <= load_pushed;
    end
  end

  // The head copies take the reset although empty masks them, so that a gate netlist shows no unknown
  // through them in four-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_tile  <= 8'd0;
      head_time  <= 11'd0;
      head_frame <= 1'b0;
    end else if (load_pushed) begin
      head_tile  <= push_tile;
      head_time  <= now;
      head_frame <= push_frame;
    end else if (load_next) begin
      head_tile  <= next_tile;
      head_time  <= next_time;
      head_frame <= next_frame;
    end
  end

  // Row copies for the edge-entry search, one for a head in tile column 0 and one for column 7. Each is
  // loaded only with a head of its column, which keeps the copies apart and the search fanout low.
  for (genvar c = 0; c < 2; c++) begin : g_edge_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_edge_row[c] <= 5'd0;
      end else if (load_pushed && (push_tile[2:0] == ((c == 0) ? 3'd0 : 3'd7))) begin
        head_edge_row[c] <= push_tile[7:3];
      end else if (load_next && (next_tile[2:0] == ((c == 0) ? 3'd0 : 3'd7))) begin
        head_edge_row[c] <= next_tile[7:3];
      end
    end
  end

  // Deadline and stale tests of the next head, a cycle ahead. The deadline uses the window of this cycle,
  // as a registered window would, and a full queue can pop and push in one cycle only past its head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_due  <= 1'b0;
      head_dead <= 1'b0;
    end else if (load_pushed) begin
      head_due  <= ({1'b0, due_age} <= 11'd1);
      head_dead <= 1'b0;
    end else if (load_next) begin
      head_due  <= ({1'b0, due_age} <= (now + 11'd1 - next_time));
      head_dead <= next_dead || marked(next_tile);
    end else begin
      head_due  <= ({1'b0, due_age} <= (now + 11'd1 - head_time));
      head_dead <= head_dead || marked(head_tile);
    end
  end

endmodule
