  // expected frames
  localparam int FRAME_ENTRY_SIZE = 1 << 17;
  localparam int FRAMES = 64;

  logic [39:0] frame_entries [0:FRAME_ENTRY_SIZE-1];
  int frame_header [0:FRAMES-1];
  int frames_expected = 0;
  logic [15:0] expected_data [0:FRAME_BEATS-1];
  logic [15:0] ignored_bits [0:FRAME_BEATS-1];

  // pixels whose clusters may legally form in more than one way are checked by their summed counts
  localparam int GROUPS = 128;
  logic [6:0] beat_group [0:FRAME_BEATS-1];
  int group_sum [0:GROUPS-1];
  int group_expected [0:GROUPS-1];

  task automatic load_frames(input string run);
    for (int i = 0; i < FRAME_ENTRY_SIZE; i++) frame_entries[i] = {4'hF, 36'h0};
    for (int i = 0; i < FRAMES; i++) frame_header[i] = 0;
    $readmemh({"tests/cases/", run, "/frames.hex"}, frame_entries);
    frames_expected = 0;
    for (int i = 0; i < FRAME_ENTRY_SIZE && frame_entries[i][39:36] != 4'hF; i++) begin
      if (frame_entries[i][39:36] == 4'h1 && frames_expected < FRAMES) begin
        frame_header[frames_expected] = i;
        frames_expected++;
      end
    end
  endtask

  bit frame_cut_expected = 1'b0;

  function automatic void load_expected_frame(input int number);
    int index;
    logic [39:0] entry;
    for (int i = 0; i < FRAME_BEATS; i++) begin
      expected_data[i] = 16'h0000;
      ignored_bits[i] = 16'h0000;
      beat_group[i] = 7'd0;
    end
    for (int i = 0; i < GROUPS; i++) begin
      group_sum[i] = 0;
      group_expected[i] = -1;
    end
    frame_cut_expected = 1'b0;
    if (number >= frames_expected) begin
      fail($sformatf("frame %0d starts, but only %0d frames are expected", number, frames_expected));
      return;
    end
    index = frame_header[number];
    frame_cut_expected = frame_entries[index][16];
    index++;
    while (index < FRAME_ENTRY_SIZE && frame_entries[index][39:36] inside {4'h0, 4'h2, 4'h3, 4'h4}) begin
      entry = frame_entries[index];
      case (entry[39:36])
        4'h0: expected_data[entry[28:16]] = entry[15:0];
        4'h2: ignored_bits[entry[28:16]] = entry[15:0];
        4'h3: begin
          ignored_bits[entry[28:16]] = entry[15:0];
          beat_group[entry[28:16]] = entry[35:29];
        end
        default: group_expected[entry[35:29]] = int'(entry[15:0]);
      endcase
      index++;
    end
  endfunction

  // output link monitor
  bit monitor_on = 1'b0;
  bit link_quiet = 1'b0;
  bit in_frame = 1'b0;
  int beat = 0;
  int frames_started = 0;
  int beat_errors = 0;
  logic sampled_valid = 1'b0;
  logic sampled_first = 1'b0;
  logic [15:0] sampled_data = 16'h0000;
  real first_rise_ns [$];
  longint frame_first_cycle = 0;
  longint frame_last_cycle = 0;
  longint last_tx_edge_cycle = 0;

  // outputs change on rising clk edges, so the value sampled on the falling edge before a rising tx_clk edge is
  // what the receiver captures there
  // The constraints give the output link two clk periods to the next tx_clk edge (a multicycle path), which
  // holds only if the outputs change on the clk edges that raise tx_clk and never on those that lower it.
  logic sampled_in_reset = 1'b1;

  always @(negedge clk) begin
    if (monitor_on && rst_n && !sampled_in_reset && tx_clk === 1'b0 &&
        {tx_valid, tx_first, tx_data} !== {sampled_valid, sampled_first, sampled_data}) begin
      fail($sformatf("output link changed on a clk edge that lowered tx_clk (tx_valid %b, tx_first %b, tx_data %h)",
                     tx_valid, tx_first, tx_data));
    end
    sampled_in_reset <= !rst_n;
    sampled_valid <= tx_valid;
    sampled_first <= tx_first;
    sampled_data <= tx_data;
  end

  always @(posedge tx_first) begin
    if (monitor_on) first_rise_ns.push_back($realtime);
  end

  function automatic void end_frame(input bit cut);
    if (cut && !frame_cut_expected) begin
      fail($sformatf("frame %0d: tx_valid fell after %0d beats", frames_started - 1, beat));
    end
    if (!cut && frame_cut_expected) begin
      fail($sformatf("frame %0d was expected to be cut by a reset, but it ran to its end", frames_started - 1));
    end
    for (int i = 1; i < GROUPS; i++) begin
      if (!cut && group_expected[i] >= 0 && group_sum[i] != group_expected[i]) begin
        fail($sformatf("frame %0d: pixel group %0d holds %0d electrons, expected %0d", frames_started - 1, i,
                       group_sum[i], group_expected[i]));
      end
    end
    if (beat_errors > 0) begin
      fail($sformatf("frame %0d: %0d beats differ from the model", frames_started - 1, beat_errors));
    end
    $display("frame %0d %s after %0d beats at %0.1f ns", frames_started - 1, cut ? "cut" : "ended", beat,
             $realtime);
    in_frame = 1'b0;
    frames_done++;
  endfunction

  always @(posedge tx_clk) begin
    if (monitor_on && rst_n) begin
      if (last_tx_edge_cycle != 0 && core_cycle - last_tx_edge_cycle != 2) begin
        fail($sformatf("tx_clk rising edges %0d clk cycles apart", core_cycle - last_tx_edge_cycle));
      end
      last_tx_edge_cycle = core_cycle;
      if (sampled_valid !== 1'b1) begin
        if (in_frame) end_frame(1'b1);
        if (sampled_first !== 1'b0 || sampled_data !== 16'h0000 || sampled_valid !== 1'b0) begin
          fail($sformatf("idle output link shows tx_first %b, tx_data %h, tx_valid %b", sampled_first,
                         sampled_data, sampled_valid));
        end
      end else begin
        if (link_quiet) fail("tx_valid high while the core is held in reset");
        if (sampled_first === 1'b1) begin
          if (in_frame) fail($sformatf("tx_first in beat %0d of a frame", beat));
          load_expected_frame(frames_started);
          frames_started++;
          in_frame = 1'b1;
          beat = 0;
          beat_errors = 0;
          frame_first_cycle = core_cycle;
        end else if (sampled_first !== 1'b0) begin
          fail("tx_first unknown");
        end
        if (!in_frame) begin
          fail("tx_valid high without a frame started by tx_first");
        end else begin
          if (((sampled_data ^ expected_data[beat]) & ~ignored_bits[beat]) != 16'h0000) begin
            beat_errors++;
            if (beat_errors <= 5) begin
              $display("frame %0d beat %0d (row %0d, columns %0d and %0d): expected %04h, seen %04h",
                       frames_started - 1, beat, beat / 64, (2 * beat) % 128, (2 * beat) % 128 + 1,
                       expected_data[beat], sampled_data);
            end
          end
          if (beat_group[beat] != 7'd0) begin
            if (ignored_bits[beat][7:0] != 8'h00) group_sum[beat_group[beat]] += int'(sampled_data[7:0]);
            if (ignored_bits[beat][15:8] != 8'h00) group_sum[beat_group[beat]] += int'(sampled_data[15:8]);
          end
          beat++;
          if (beat == FRAME_BEATS) begin
            frame_last_cycle = core_cycle;
            end_frame(1'b0);
          end
        end
      end
    end else begin
      last_tx_edge_cycle = 0;
    end
  end

  // pins while in reset and outside bist
  real rst_fall_ns = 0.0;
  real bist_fall_ns = 0.0;

  always @(negedge rst_n) begin
    rst_fall_ns = $realtime;
    last_tx_edge_cycle = 0;
  end
  always @(negedge bist_mode) bist_fall_ns = $realtime;

  always @(monitor_on or rst_n) sram_rules::armed = monitor_on && rst_n;

  // the core domain leaves reset through two flops, so the divider first raises tx_clk at the third clk edge
  // after rst_n rises. A rise within 0.1 ns of a clk edge is not judged.
  always @(posedge rst_n) begin
    real rise_ns;
    real lead_ns;
    rise_ns = $realtime;
    lead_ns = rise_ns - clk_rise_ns;
    if (monitor_on && !test_mode && !clk_hold && lead_ns > 0.1 && lead_ns < clk_period - 0.1) begin
      @(posedge tx_clk or negedge rst_n);
      if (rst_n && ($realtime - rise_ns < 2.0 * clk_period || $realtime - rise_ns > 3.0 * clk_period)) begin
        fail($sformatf("tx_clk first rose %0.1f clk periods after rst_n, not at the third clk edge",
                       ($realtime - rise_ns) / clk_period));
      end
    end
  end

  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n && $realtime > rst_fall_ns + 1.0) begin
        if (tx_clk !== 1'b0 || tx_valid !== 1'b0 || tx_first !== 1'b0 || tx_data !== 16'h0000) begin
          fail("output link not idle with tx_clk low while rst_n is low");
        end
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail high while rst_n is low");
      end
      if (spi_cs_n && spi_miso !== 1'b0) fail("spi_miso not 0 while spi_cs_n is high");
      if (!bist_mode && $realtime > bist_fall_ns + 5.0 * clk_period && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
        fail("bist_done or bist_fail high outside bist");
      end
    end
  end

  task automatic wait_frames(input int count, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (frames_done < count && $realtime < limit) @(posedge clk);
    if (frames_done < count) fail($sformatf("only %0d of %0d frames seen", frames_done, count));
  endtask

  task automatic wait_beats(input int count, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (!(in_frame && beat >= count) && $realtime < limit) @(posedge clk);
    if (!(in_frame && beat >= count)) fail($sformatf("no frame reached beat %0d", count));
  endtask
