  // common steps
  real rx_edge_ns = 0.0;

  always @(posedge rx_clk) rx_edge_ns = $realtime;

  task automatic load_run(input string run);
    load_link(run);
    load_frames(run);
    load_checks(run);
  endtask

  // the bench raises rst_n while spi_cs_n is high, so the first transaction may start 40 ns later
  task automatic power_up(input real low_ns);
    #(CS_AROUND_RESET_NS + 1.0);
    rst_n = 1'b0;
    monitor_on = 1'b1;
    #(low_ns);
    rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    spi_cs_rise_ns = $realtime;
  endtask

  task automatic pulse_rst_n(input real low_ns);
    wait_until_ns(spi_cs_rise_ns + 1.0);
    rst_n = 1'b0;
    #(low_ns);
    wait_until_ns(spi_cs_rise_ns + CS_AROUND_RESET_NS);
    rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    spi_cs_rise_ns = $realtime;
  endtask

  // the first beat of the segment is captured by the fourth rising rx_clk edge after rst_n rises
  task automatic play_after_rst_n(input int number);
    repeat (2) @(posedge rx_clk);
    play_segment(number);
  endtask

  // the first beat of the segment is captured by the first rising rx_clk edge at least delay_ns after time_ns
  task automatic play_after(input int number, input real time_ns, input real delay_ns);
    wait_until_ns(time_ns + delay_ns - 10.0);
    play_segment(number);
  endtask

  task automatic set_ctrl(input logic [15:0] value);
    write_register(CTRL, value);
    if (value[1]) begin
      #(20.0);
      link_quiet = 1'b1;
    end
  endtask

  // returns once the bit has cleared; the core reset ends at edge 32 of the clearing write
  task automatic clear_ctrl(output real edge_ns);
    write_register(CTRL, 16'h0000);
    edge_ns = spi_last_edge_ns;
    if (link_quiet) reset_end_cycle = core_cycle;
    link_quiet = 1'b0;
  endtask

  task automatic finish_checks();
    if (in_frame) fail($sformatf("frame %0d still streaming at the end of the run", frames_started - 1));
    if (frames_started != frames_expected) begin
      fail($sformatf("%0d frames seen, %0d expected", frames_started, frames_expected));
    end
    if (sram_rules::violations > 0) fail($sformatf("%0d SRAM cycles broke the pin rules", sram_rules::violations));
  endtask

  function automatic real latency_cycles(input int index);
    if (index >= marker_capture_ns.size() || index >= first_rise_ns.size()) return 1.0e9;
    return (first_rise_ns[index] - marker_capture_ns[index]) / clk_period;
  endfunction

  // throughput at the design window, a quarter of the clusters crossing an edge
  task automatic run_workload();
    longint cycles;
    logic [15:0] hits;
    real rate;
    real peak_from_ns;
    watchdog_ns = 800.0e3;
    load_run("workload");
    power_up(100.0);
    $display("FIGURE sweep_from_ns %0.1f", $realtime + 16 * clk_period);
    $display("FIGURE sweep_to_ns %0.1f", $realtime + (SWEEP_CYCLES - 16) * clk_period);
    check_point(0);
    play_segment(0);
    cycles = segment_last_cycle - segment_first_cycle;
    peak_from_ns = first_rise_ns.size() > 0 ? first_rise_ns[0] : 0.0;
    $display("FIGURE peak_from_ns %0.1f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.1f", $realtime);
    wait_frames(2, 50.0e3);
    wait_cycles(W_DESIGN + 200);
    check_point(1);
    read_register(HITS, hits);
    rate = real'(hits) * 1000.0 / real'(cycles);
    $display("%0d hits in %0d core cycles", hits, cycles);
    $display("FIGURE hits_per_kcycle %0.2f", rate);
  endtask

  // tx_first after a lone hit and a marker, at the design window and at the shortest
  task automatic run_latency();
    real cycles;
    watchdog_ns = 800.0e3;
    load_run("latency");
    power_up(100.0);
    play_segment(0);
    wait_frames(1, 200.0e3);
    cycles = latency_cycles(0);
    $display("latency at W = %0d: %0.1f core cycles from the marker's capture to tx_first", W_DESIGN, cycles);
    if (cycles > W_DESIGN + 40) fail($sformatf("tx_first %0.1f cycles after the marker, above W + 40", cycles));
    write_register(WINDOW, 16'd16);
    play_segment(1);
    wait_frames(2, 200.0e3);
    cycles = latency_cycles(1);
    $display("latency at W = 16: %0.1f core cycles from the marker's capture to tx_first", cycles);
    if (cycles > 16 + 40) fail($sformatf("tx_first %0.1f cycles after the marker, above W + 40", cycles));
    check_point(1);
  endtask

  // memory bist entered in mid-traffic, then a frame after it
  task automatic run_bist();
    logic [15:0] value;
    real limit;
    watchdog_ns = 1.5e6;
    load_run("bist");
    power_up(100.0);
    write_register(WINDOW, 16'd300);
    fork
      play_segment(0);
      begin
        wait_beats(200, 200.0e3);
        #(real'($urandom_range(999, 0)) * clk_period / 1000.0);
        bist_mode = 1'b1;
        wait_cycles(4);
        link_quiet = 1'b1;
      end
    join
    expect_register(STATUS, 16'h0009, "during bist, which holds the sweep bit at its reset value");
    expect_register(HITS, 16'h0000, "during bist");
    $display("FIGURE bist_from_ns %0.1f", $realtime);
    play_segment(1);
    limit = $realtime + 80000.0 * clk_period;
    while (bist_done !== 1'b1 && $realtime < limit) @(posedge clk);
    if (bist_done !== 1'b1) fail("bist_done did not rise");
    $display("FIGURE bist_to_ns %0.1f", $realtime);
    expect_equal(bist_fail, 0, "bist_fail");
    read_register(STATUS, value);
    expect_equal(value[5:4], 2'b01, "STATUS bist done and failed bits");
    expect_register(BIST_PASS, 16'h0FFF, "after bist");
    expect_register(HITS, 16'h0000, "after bist, words sent during bist");
    bist_mode = 1'b0;
    reset_end_cycle = core_cycle;
    fork
      play_after(2, $realtime, BIST_ACCESS_NS);
      begin
        wait_cycles(8);
        link_quiet = 1'b0;
      end
    join
    play_segment(3);
    wait_frames(2, 200.0e3);
    wait_cycles(400);
    check_point(1);
  endtask

  // the fifo overflows during the zero sweep and keeps its place for a marker
  task automatic run_overflow();
    watchdog_ns = 800.0e3;
    load_run("overflow");
    power_up(100.0);
    play_after_rst_n(0);
    check_point(0);
    play_segment(1);
    wait_frames(2, 200.0e3);
    wait_cycles(W_DESIGN + 200);
    check_point(1);
  endtask

  // entries overloaded, then links and closes at the edges
  task automatic run_edges();
    watchdog_ns = 800.0e3;
    load_run("edges");
    power_up(100.0);

    // a burst that waits in the fifo through the zero sweep
    write_register(WINDOW, 16'd16);
    play_segment(0);
    while (core_cycle < reset_end_cycle + SWEEP_CYCLES + 200) @(posedge clk);
    write_register(WINDOW, 16'd1023);
    play_segment(1);

    // the window shrinks while the overload's records are open, so every builder closes its overdue records
    // at once, in opening order. The clusters are those that the model closes at the old window.
    wait_cycles(200);
    write_register(WINDOW, 16'd100);
    wait_cycles(300);
    check_point(0);
    play_segment(2);
    wait_cycles(300);
    write_register(T_JOIN, 16'd0);
    play_segment(3);
    wait_cycles(300);
    write_register(T_JOIN, 16'd4);
    write_register(WINDOW, 16'd16);
    play_segment(4);
    wait_cycles(300);
    write_register(WINDOW, 16'd120);
    play_segment(5);
    wait_cycles(400);
    write_register(WINDOW, 16'd100);
    play_segment(6);
    wait_frames(1, 200.0e3);
    wait_cycles(400);
    check_point(1);

    write_register(WINDOW, 16'd1023);
    last_entry_link();
    full_queue_heads();
  endtask

  // hits sent straight from the bench at the full link rate
  task automatic send_hit(input int row, input int column, input int time_stamp, input int energy);
    link_word({7'(row), 7'(column), 10'(time_stamp), 8'(energy)}, 0);
  endtask

  task automatic send_marker(input int number);
    link_word({14'(number), 18'h00000}, 0);
  endtask

  // tile k of a stripe that touches no other of these tiles and no edge column, at pixel offset (1, 1)
  function automatic int lone_row(input int k);
    return 8 * (k % 16) + 1;
  endfunction

  function automatic int lone_column(input int stripe, input int k);
    return 32 * stripe + 8 * (k / 16) + 5;
  endfunction

  // Entries 0 to 10 of edge 1 are taken first, so that the record of tile row 24 registers in entry 11 and a
  // record of stripe 2 links to it. The entry's close must close the linked record with it, in one cluster.
  task automatic last_entry_link();
    logic [15:0] clusters_before;
    logic [15:0] clusters_after;
    read_register(CLUSTERS, clusters_before);
    for (int k = 0; k < 11; k++) send_hit(8 * k + 1, 63, 100, 50);
    send_hit(97, 63, 100, 50);
    send_hit(97, 66, 100, 40);
    send_hit(97, 65, 100, 30);
    link_idle(1);

    // both deadlines of the linked record and the writes of its cluster
    wait_cycles(1023 + 100);
    read_register(CLUSTERS, clusters_after);
    expect_equal(16'(clusters_after - clusters_before), 12,
                 "CLUSTERS from entries 0 to 11 of edge 1, entry 11 with a linked record");
  endtask

  // Stripe 3 fills its age queue with records of the old frame, and a hit of the new frame then lands in the
  // tile of the head, which it closes early, so the full queue drops that head instead of closing it again.
  // Stripe 2 keeps 15 stale queue entries behind its head A, and stripe 0 fills its queue in the new frame.
  // Stripe 2's head is stale for 15 word slots after A's deadline, and an open in stripe 0 in that time must
  // close stripe 0's live head. The run ends before the old frame's last record closes, so no readout starts.
  task automatic full_queue_heads();
    logic [15:0] clusters_before;
    logic [15:0] clusters_after;
    logic [15:0] queue_before;
    logic [15:0] queue_after;
    longint start;
    read_register(CLUSTERS, clusters_before);
    read_register(QUEUE_FULL, queue_before);

    // stripe 2, head A and 15 records behind it
    start = core_cycle;
    send_hit(lone_row(0), lone_column(2, 0), 0, 50);
    for (int k = 0; k < 15; k++) send_hit(lone_row(k), lone_column(2, 16 + k), 0, 50);
    link_idle(1);

    // stripe 3 full, then the new frame
    while (core_cycle < start + 700) @(posedge clk);
    for (int k = 0; k < 32; k++) send_hit(lone_row(k), lone_column(3, k), 0, 50);
    send_marker(9);
    send_hit(lone_row(0), lone_column(3, 0), 0, 45);
    for (int k = 0; k < 15; k++) send_hit(lone_row(k) + 1, lone_column(2, 16 + k), 0, 45);
    for (int k = 0; k < 32; k++) send_hit(lone_row(k), lone_column(0, k), 0, 50);
    link_idle(1);

    // A is taken about 12 cycles after start and closes 1022 cycles later, and this open is taken about 15
    // cycles after that, in the middle of the 15 slots
    while (core_cycle < start + 1023 + 15) @(posedge clk);
    send_hit(lone_row(32), lone_column(0, 32), 0, 50);
    link_idle(1);
    wait_cycles(40);

    // early closes of the 15 records and of stripe 3's head, A at its deadline, stripe 0's head
    read_register(QUEUE_FULL, queue_after);
    read_register(CLUSTERS, clusters_after);
    expect_equal(16'(queue_after - queue_before), 1, "QUEUE_FULL from two opens into full age queues");
    expect_equal(16'(clusters_after - clusters_before), 18, "CLUSTERS from the full age queues");
    expect_register(STATUS, 16'h0002, "while the old frame's records are open");
  endtask

  // every arrival order at tile borders and stripe edges, and a marker among open clusters
  task automatic run_clusters();
    watchdog_ns = 800.0e3;
    load_run("clusters");
    power_up(100.0);
    write_register(WINDOW, 16'd400);
    play_segment(0);
    play_segment(1);
    wait_frames(2, 300.0e3);
    wait_cycles(600);
    check_point(1);
  endtask

  // frames back to back at the full link rate, markers during readout, both buffers twice
  task automatic run_frames();
    logic [15:0] value;
    watchdog_ns = 1.0e6;
    load_run("frames");
    power_up(100.0);
    write_register(WINDOW, 16'd16);

    // a burst that waits in the fifo through the zero sweep
    play_segment(0);
    play_segment(1);
    wait_cycles(200);
    write_register(WINDOW, 16'(W_DESIGN));
    fork
      play_segment(2);
      begin
        wait (marker_capture_ns.size() >= 1);
        read_register(STATUS, value);
        expect_equal(value, 16'h0002, "STATUS while the readout is pending");
        wait (first_rise_ns.size() >= 1);
        wait_beats(100, 10.0e3);
        read_register(STATUS, value);
        expect_equal(value, 16'h0004, "STATUS while streaming");
        expect_register(FRAME_OUT, 16'd0, "while frame 0 streams");
        expect_register(FRAME_CUR, 16'd1, "while frame 0 streams");
      end
    join
    wait_cycles(W_DESIGN + 200);
    write_register(E_SINGLE, 16'd40);
    play_segment(3);
    play_segment(4);
    wait_frames(3, 400.0e3);
    wait_cycles(400);
    check_point(1);
    expect_register(STATUS, 16'h0000, "after the last frame");
    if (frame_last_cycle - frame_first_cycle != 2 * (FRAME_BEATS - 1)) begin
      fail($sformatf("the last frame took %0d clk cycles from its first to its last beat",
                     frame_last_cycle - frame_first_cycle));
    end
  endtask
