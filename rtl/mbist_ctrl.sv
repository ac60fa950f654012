module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  output logic        hold_pipeline,
  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [11:0] bist_pass,
  output logic        bist_en,
  output logic [11:0] bist_sel,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [11:0] bist_error
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    FINISH,
    LEAVE
  } state_t;

  localparam int LAST_SRAM = 11;
  localparam int LAST_ELEMENT = 5;

  logic        mode_sync;
  state_t      state;
  logic [2:0]  wait_count;
  logic [3:0]  sram;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;

  logic [8:0]  top_address;
  logic        descending;
  logic        paired;
  logic        do_read;
  logic        op_data;
  logic        last_op;
  logic        end_of_element;

  logic        check_pipe;
  logic        expect_pipe;

  sync_2ff u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_sync)
  );

  // march c- step decode
  assign top_address = (sram < 4'd4) ? 9'd255 : 9'd511;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign do_read = (element == 3'd5) || (paired && !second_op);
  assign op_data = second_op ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign last_op = !paired || second_op;
  assign end_of_element = last_op && (descending ? (address == 9'd0) : (address == top_address));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      sram <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      bist_en <= 1'b0;
      bist_sel <= '0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_pass <= '0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (mode_sync) begin
            state <= ENTER;
            bist_clear <= 1'b1;
            bist_pass <= '0;
            wait_count <= '0;
          end
        end

        // the pipeline settles into reset, then the bist port takes over with the enables low on both sides
        ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (!mode_sync) begin
            state <= LEAVE;
            wait_count <= '0;
          end else if (wait_count == 3'd3) begin
            bist_en <= 1'b1;
          end else if (wait_count == 3'd5) begin
            state <= MARCH;
            sram <= '0;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
            bist_sel <= 12'd1;
          end
        end

        MARCH: begin
          if (!mode_sync) begin
            state <= LEAVE;
            wait_count <= '0;
          end else begin
            bist_men <= 1'b1;
            bist_wen <= !do_read;
            bist_ren <= do_read;
            bist_addr <= address;
            bist_data <= op_data;
            if (paired) begin
              second_op <= !second_op;
            end
            if (end_of_element) begin
              if (element == LAST_ELEMENT[2:0]) begin
                state <= DRAIN;
                wait_count <= '0;
              end else begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) || (element == 3'd3)) ? top_address : 9'd0;
              end
            end else if (last_op) begin
              address <= descending ? (address - 9'd1) : (address + 9'd1);
            end
          end
        end

        // the last reads reach the comparator before the select moves on
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            if (sram == LAST_SRAM[3:0]) begin
              state <= FINISH;
            end else begin
              state <= MARCH;
              sram <= sram + 4'd1;
              element <= '0;
              second_op <= 1'b0;
              address <= '0;
              bist_sel <= {bist_sel[10:0], 1'b0};
            end
          end
        end

        FINISH: begin
          bist_done <= 1'b1;
          bist_fail <= |bist_error;
          bist_pass <= ~bist_error;
          if (!mode_sync) begin
            state <= LEAVE;
            wait_count <= '0;
          end
        end

        // bist port off with the enables low, then the pipeline leaves reset
        LEAVE: begin
          wait_count <= wait_count + 3'd1;
          bist_done <= 1'b0;
          bist_fail <= 1'b0;
          bist_sel <= '0;
          if (wait_count == 3'd3) begin
            bist_en <= 1'b0;
          end else if (wait_count == 3'd5) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_active = (state != IDLE);

  // the pipeline reset follows the synchronized pin at once, then stays until the bist port is off
  assign hold_pipeline = mode_sync || bist_active;

  // compare two cycles after the read, when the wrapper register holds the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= 1'b0;
      expect_pipe <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      check_pipe <= bist_ren;
      expect_pipe <= bist_data;
      bist_check <= check_pipe;
      bist_expect <= expect_pipe;
    end
  end

endmodule
