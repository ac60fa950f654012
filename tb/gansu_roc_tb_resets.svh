  // rst_n reaches every flop asynchronously, so a chip reset with clk stopped from the start leaves no state
  // behind. In test mode the resets follow the pin and the spi bit counter clears only with rst_n, so a
  // single transaction is read.
  task automatic test_mode_start();
    logic [15:0] value;
    clk_hold = 1'b1;
    test_mode = 1'b1;
    #(CS_AROUND_RESET_NS + 1.0);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    #(10.0);
    clk_hold = 1'b0;
    wait_cycles(40);
    read_register(CLUSTERS, value);
    expect_equal(value, 16'h0000, "test mode, clk started after rst_n, CLUSTERS");
    test_mode = 1'b0;
    spi_cs_rise_ns = $realtime;
  endtask

  // every register over spi, back to back and cut short
  task automatic run_spi();
    logic [15:0] value;
    logic [6:0] unmapped [8] = '{7'h09, 7'h0A, 7'h0F, 7'h18, 7'h1F, 7'h20, 7'h40, 7'h7F};
    int cuts [7] = '{1, 8, 9, 16, 17, 24, 31};
    watchdog_ns = 600.0e3;
    test_mode_start();
    power_up(RST_MIN_NS);
    expect_register(ID, 16'h4752, "first transaction after rst_n");
    expect_register(STATUS, 16'h0001, "during the zero sweep");

    // reset values
    expect_register(CTRL, 16'h0000, "after rst_n");
    expect_register(WINDOW, 16'(W_DESIGN), "after rst_n");
    expect_register(T_JOIN, 16'd4, "after rst_n");
    expect_register(E_SINGLE, 16'd64, "after rst_n");
    expect_register(FRAME_CUR, 16'h0000, "after rst_n");
    expect_register(FRAME_OUT, 16'h0000, "after rst_n");
    expect_register(BIST_PASS, 16'h0000, "after rst_n");
    for (int address = HITS; address <= MARKER_IGN; address++) begin
      expect_register(7'(address), 16'h0000, "after rst_n");
    end
    foreach (unmapped[i]) expect_register(unmapped[i], 16'h0000, "unmapped after rst_n");

    // fields of the read-write registers
    write_register(WINDOW, 16'h03FF);
    expect_register(WINDOW, 16'h03FF, "written 0x03ff");
    write_register(WINDOW, 16'hFFFF);
    expect_register(WINDOW, 16'h03FF, "written 0xffff");
    write_register(WINDOW, 16'h0155);
    expect_register(WINDOW, 16'h0155, "written 0x0155");
    write_register(WINDOW, 16'h000F);
    expect_register(WINDOW, 16'd16, "written 15");
    write_register(WINDOW, 16'h0000);
    expect_register(WINDOW, 16'd16, "written 0");
    write_register(WINDOW, 16'h0011);
    expect_register(WINDOW, 16'd17, "written 17");
    write_register(T_JOIN, 16'h02AA);
    expect_register(T_JOIN, 16'h02AA, "written 0x02aa");
    write_register(T_JOIN, 16'hFD55);
    expect_register(T_JOIN, 16'h0155, "written 0xfd55");
    write_register(T_JOIN, 16'h0000);
    expect_register(T_JOIN, 16'h0000, "written 0");
    write_register(E_SINGLE, 16'h02AA);
    expect_register(E_SINGLE, 16'h02AA, "written 0x02aa");
    write_register(E_SINGLE, 16'hFD55);
    expect_register(E_SINGLE, 16'h0155, "written 0xfd55");
    write_register(CTRL, 16'h0001);
    expect_register(CTRL, 16'h0001, "written 1");
    write_register(CTRL, 16'hFFFC);
    expect_register(CTRL, 16'h0000, "written 0xfffc");

    // read-only and unmapped addresses ignore writes
    write_register(ID, 16'h0000);
    write_register(FRAME_CUR, 16'h1234);
    write_register(FRAME_OUT, 16'h2345);
    write_register(STATUS, 16'h003F);
    write_register(BIST_PASS, 16'h0FFF);
    for (int address = HITS; address <= MARKER_IGN; address++) write_register(7'(address), 16'hFFFF);
    foreach (unmapped[i]) write_register(unmapped[i], 16'hFFFF);
    expect_register(ID, 16'h4752, "after a write");
    expect_register(FRAME_CUR, 16'h0000, "after a write");
    expect_register(FRAME_OUT, 16'h0000, "after a write");
    expect_register(STATUS, 16'h0000, "after the sweep and a write");
    expect_register(BIST_PASS, 16'h0000, "after a write");
    for (int address = HITS; address <= MARKER_IGN; address++) begin
      expect_register(7'(address), 16'h0000, "after a write");
    end
    foreach (unmapped[i]) expect_register(unmapped[i], 16'h0000, "unmapped after a write");

    // back to back at the shortest spi_cs_n high time
    write_register(WINDOW, 16'd100);
    write_register(T_JOIN, 16'd200);
    write_register(E_SINGLE, 16'd300);
    write_register(WINDOW, 16'd400);
    write_register(WINDOW, 16'd401);
    expect_register(WINDOW, 16'd401, "back-to-back writes");
    expect_register(T_JOIN, 16'd200, "back-to-back writes");
    expect_register(E_SINGLE, 16'd300, "back-to-back writes");

    // cut short by spi_cs_n, then a transaction at once
    foreach (cuts[i]) begin
      spi_transfer(1'b0, WINDOW, 16'h02A5, value, cuts[i]);
      expect_register(WINDOW, 16'd401, $sformatf("write cut after edge %0d", cuts[i]));
    end
    spi_transfer(1'b1, ID, 16'h0000, value, 20);
    expect_register(ID, 16'h4752, "after a read cut at edge 20");
    spi_transfer(1'b0, T_JOIN, 16'h0155, value, 32, 0.0, 2.0);
    expect_register(T_JOIN, 16'h0155, "write with spi_cs_n rising 2 ns after edge 32");

    // transactions while rst_n is low do nothing
    wait_until_ns(spi_cs_rise_ns + CS_AROUND_RESET_NS);
    rst_n = 1'b0;
    #(100.0);
    spi_transfer(1'b0, T_JOIN, 16'h0123, value);
    spi_transfer(1'b1, ID, 16'h0000, value);
    expect_equal(value, 16'h0000, "read while rst_n is low");
    wait_until_ns(spi_cs_rise_ns + CS_AROUND_RESET_NS);
    rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    spi_cs_rise_ns = $realtime;
    write_register(E_SINGLE, 16'h00AB);
    expect_register(E_SINGLE, 16'h00AB, "written in the first transaction after rst_n");
    expect_register(T_JOIN, 16'd4, "written while rst_n was low");
    expect_register(WINDOW, 16'(W_DESIGN), "after rst_n");

    // soft resets keep the configuration
    write_register(WINDOW, 16'd77);
    write_register(CTRL, 16'h0003);
    expect_register(HITS, 16'h0000, "during a core reset");
    expect_register(STATUS, 16'h0001, "during a core reset, which holds the sweep bit at its reset value");
    write_register(CTRL, 16'h0000);
    expect_register(STATUS, 16'h0001, "after a core reset");
    expect_register(WINDOW, 16'd77, "after soft resets");
    expect_register(E_SINGLE, 16'h00AB, "after soft resets");
    expect_register(CTRL, 16'h0000, "after soft resets");
    if (frames_started != 0) fail("a frame was sent in the spi run");
  endtask

  // resets alone in mid-traffic, at their minimum lengths, and across the clock crossings
  task automatic run_resets();
    real edge_ns;
    real capture_ns;
    real start_ns;
    real fall_ns;
    logic [15:0] value;
    watchdog_ns = 1.5e6;
    load_run("resets");
    power_up(RST_MIN_NS);

    // core reset in mid-traffic while frame 0 streams
    fork
      play_segment(0);
      begin
        wait_beats(1000, 200.0e3);
        set_ctrl(16'h0002);
      end
    join
    clear_ctrl(edge_ns);
    fork
      play_after(1, edge_ns, SOFT_RESET_ACCESS_NS);
      begin
        expect_register(HITS, 16'h0000, "first transaction after the core reset");
        expect_register(FRAME_CUR, 16'h0000, "after the core reset");
      end
    join
    check_point(0);

    // frame 1 after the core reset; receive resets while it streams
    play_segment(2);
    fork
      begin
        #(CS_TO_SCK_NS + 31.0 * 40.0 - 300.0);
        play_segment(3);
      end
      set_ctrl(16'h0001);
    join
    clear_ctrl(edge_ns);
    play_after(4, edge_ns, SOFT_RESET_ACCESS_NS);
    check_point(1);
    for (int k = 0; k < 15; k++) begin
      capture_ns = rx_edge_ns + 10.0 * 200.0;
      start_ns = capture_ns + real'(k - 4) * clk_period - (CS_TO_SCK_NS + 31.0 * 40.0);
      fork
        spi_transfer(1'b0, CTRL, 16'h0001, value, 32, start_ns);
        begin
          wait_until_ns(capture_ns - 25.0);
          play_segment(5 + 2 * k);
        end
      join
      clear_ctrl(edge_ns);
      play_after(6 + 2 * k, edge_ns, SOFT_RESET_ACCESS_NS);
      check_point(2 + k);
    end
    check_point(17);

    // frame 2 holds the words that the receive resets let through; spi_cs_n resets while it streams
    play_segment(35);
    wait_beats(100, 300.0e3);
    for (int edges = 1; edges < 32; edges += 6) begin
      spi_transfer(1'b0, T_JOIN, 16'h03FF, value, edges);
      write_register(T_JOIN, 16'(edges));
      expect_register(T_JOIN, 16'(edges), $sformatf("after a write cut at edge %0d", edges));
    end
    write_register(T_JOIN, 16'd4);
    wait_frames(3, 300.0e3);

    // rst_n at each clk cycle of a register write and of a word in the fifo
    for (int k = 0; k < 8; k++) begin
      capture_ns = rx_edge_ns + 10.0 * 200.0;
      edge_ns = capture_ns + 2.0 * clk_period + 0.5;
      fork
        spi_transfer(1'b0, WINDOW, 16'h0100 + 16'(k), value, 32, edge_ns - (CS_TO_SCK_NS + 31.0 * 40.0), 2.0);
        begin
          wait_until_ns(capture_ns - 25.0);
          play_segment(36 + 2 * k);
        end
        begin
          wait_until_ns(edge_ns + real'(k) * clk_period + 0.5);
          rst_n = 1'b0;
          fall_ns = $realtime;
          #(RST_MIN_NS);
          wait_until_ns(spi_cs_rise_ns + CS_AROUND_RESET_NS);
          rst_n = 1'b1;
          reset_end_cycle = core_cycle;
          spi_cs_rise_ns = $realtime;
        end
      join
      fork
        play_after_rst_n(37 + 2 * k);
        begin
          expect_register(WINDOW, 16'(W_DESIGN), $sformatf("first transaction after rst_n at offset %0d", k));
          write_register(T_JOIN, 16'(k));
          expect_register(T_JOIN, 16'(k), $sformatf("after rst_n at offset %0d", k));
          expect_register(WINDOW, 16'(W_DESIGN), $sformatf("after rst_n at offset %0d", k));
        end
      join
      while (core_cycle < reset_end_cycle + SWEEP_CYCLES + 200) @(posedge clk);
      check_point(20 + k);
    end

    // minimum lengths from a random start: rst_n alone, rst_n with both soft resets, each soft reset alone
    fork
      play_segment(52);
      begin
        #(real'($urandom_range(1500, 0)) / 10.0);
        pulse_rst_n(RST_MIN_NS);
      end
    join
    while (core_cycle < reset_end_cycle + SWEEP_CYCLES + 1000) @(posedge clk);
    check_point(28);
    write_register(CTRL, 16'h0003);
    pulse_rst_n(RST_MIN_NS);
    expect_register(CTRL, 16'h0000, "after rst_n with both soft resets set");
    expect_register(WINDOW, 16'(W_DESIGN), "after rst_n with both soft resets set");
    fork
      play_segment(53);
      begin
        #(real'($urandom_range(1500, 0)) / 10.0);
        set_ctrl(16'h0002);
      end
    join
    clear_ctrl(edge_ns);
    reset_end_cycle = core_cycle;
    play_after(54, edge_ns, SOFT_RESET_ACCESS_NS);
    while (core_cycle < reset_end_cycle + SWEEP_CYCLES + 200) @(posedge clk);
    check_point(29);
    fork
      play_segment(55);
      begin
        #(real'($urandom_range(1500, 0)) / 10.0);
        set_ctrl(16'h0003);
      end
    join
    clear_ctrl(edge_ns);
    reset_end_cycle = core_cycle;
    play_after(56, edge_ns, SOFT_RESET_ACCESS_NS);
    play_segment(57);
    wait_frames(4, 300.0e3);
    wait_cycles(W_DESIGN + 200);
    check_point(30);
  endtask
