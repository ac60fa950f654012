`timescale 1ns/1ps

// The SRAM models judge their pins only while armed, because the enables are not defined before the first reset.
package sram_rules;

  bit armed = 1'b0;
  int violations = 0;

  function automatic void violation(input string text);
    violations++;
    if (violations <= 10) $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (violations >= 20) begin
      $display("BENCH FAIL: %0d SRAM cycles broke the pin rules", violations);
      $finish;
    end
  endfunction

endpackage

module gansu_roc_tb;

  // chip pins
  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_first = 1'b0;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_first;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  logic        bist_mode = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  gansu_roc dut (
    .clk       (clk),
    .rx_clk    (rx_clk),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_mode (bist_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] WINDOW = 7'h02;
  localparam logic [6:0] T_JOIN = 7'h03;
  localparam logic [6:0] E_SINGLE = 7'h04;
  localparam logic [6:0] FRAME_CUR = 7'h05;
  localparam logic [6:0] FRAME_OUT = 7'h06;
  localparam logic [6:0] STATUS = 7'h07;
  localparam logic [6:0] BIST_PASS = 7'h08;
  localparam logic [6:0] HITS = 7'h10;
  localparam logic [6:0] CLUSTERS = 7'h11;
  localparam logic [6:0] FIFO_DROP = 7'h12;
  localparam logic [6:0] LINK_ERR = 7'h13;
  localparam logic [6:0] SPLIT = 7'h14;
  localparam logic [6:0] QUEUE_FULL = 7'h15;
  localparam logic [6:0] STALE_FULL = 7'h16;
  localparam logic [6:0] MARKER_IGN = 7'h17;

  localparam int W_DESIGN = 491;
  localparam int SWEEP_CYCLES = 4096;
  localparam int FRAME_BEATS = 8192;

  // minimum reset lengths and port timing from the specification
  localparam real RST_MIN_NS = 20.0;
  localparam real CS_AROUND_RESET_NS = 40.0;
  localparam real CS_HIGH_MIN_NS = 40.0;
  localparam real CS_TO_SCK_NS = 24.0;
  localparam real SOFT_RESET_ACCESS_NS = 100.0;
  localparam real BIST_ACCESS_NS = 200.0;

  string test_name = "";
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void expect_equal(input longint seen, input longint expected, input string what);
    if (seen != expected) begin
      fail($sformatf("%s: expected 0x%0h (%0d), seen 0x%0h (%0d)", what, expected, expected, seen, seen));
    end
  endfunction

  // clocks
  real clk_period = 8.333;
  real clk_high = 4.166;
  real clk_low = 4.167;
  longint core_cycle = 0;
  longint rx_cycle = 0;
  bit clk_hold = 1'b0;
  real clk_rise_ns = -1.0e9;

  initial begin
    int period_ps;
    period_ps = 8333;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    #(real'($urandom_range(999, 0)) * clk_period / 1000.0);
    forever begin
      if (clk_hold) wait (!clk_hold);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    #(real'($urandom_range(999, 0)) / 100.0);
    forever begin
      rx_clk = 1'b1;
      #(5.0);
      rx_clk = 1'b0;
      #(5.0);
    end
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;

  function automatic real cycles_since(input real start_ns);
    return ($realtime - start_ns) / clk_period;
  endfunction

  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // from the project root, because the SRAM models take the package from this file without the tb include path
  `include "tb/gansu_roc_tb_spi.svh"
  `include "tb/gansu_roc_tb_link.svh"
  `include "tb/gansu_roc_tb_monitor.svh"
  `include "tb/gansu_roc_tb_runs.svh"
  `include "tb/gansu_roc_tb_resets.svh"

  // the stated mix at the design window, positions and arrivals random with nothing avoided
  // The summary holds clusters sent, crossing clusters, registering records, SPLIT, crossing clusters left split
  // for want of an entry and in all (the last four from the model), and the bar in hundredths of a percent.
  task automatic run_mix();
    logic [31:0] summary [0:7];
    string summary_file = "tests/cases/mix/summary.hex";
    logic [15:0] hits;
    logic [15:0] split;
    longint cycles;
    real rate;
    real bar;
    watchdog_ns = 800.0e3;
    load_run("mix");
    for (int i = 0; i < 8; i++) summary[i] = 32'hFFFF_FFFF;
    void'($value$plusargs("summary=%s", summary_file));
    $readmemh(summary_file, summary);
    if (summary[6] == 32'hFFFF_FFFF || summary[0] == 0 || summary[1] == 0 || summary[2] == 0) begin
      fail($sformatf("%s is missing or short", summary_file));
      return;
    end
    power_up(100.0);
    play_segment(0);
    cycles = segment_last_cycle - segment_first_cycle;
    wait_frames(2, 50.0e3);
    wait_cycles(W_DESIGN + 200);
    check_point(1);
    read_register(HITS, hits);
    read_register(SPLIT, split);
    bar = real'(summary[6]) / 100.0;
    $display("%0d clusters, %0d crossing an edge (%0.1f %%)", summary[0], summary[1],
             100.0 * real'(summary[1]) / real'(summary[0]));
    $display("SPLIT %0d of %0d registering records (%0.2f %%), model %0d (%0.2f %%), bar %0.2f %%", split,
             summary[2], 100.0 * real'(split) / real'(summary[2]), summary[3],
             100.0 * real'(summary[3]) / real'(summary[2]), bar);
    $display("crossing clusters left split for want of an entry: %0d of %0d (%0.2f %%, model), bar %0.2f %%",
             summary[4], summary[1], 100.0 * real'(summary[4]) / real'(summary[1]), bar);
    $display("crossing clusters issued as more than one cluster: %0d of %0d (%0.1f %%, model)", summary[5],
             summary[1], 100.0 * real'(summary[5]) / real'(summary[1]));
    if (100.0 * real'(split) > bar * real'(summary[2])) begin
      fail($sformatf("SPLIT %0d is above %0.2f %% of %0d registering records", split, bar, summary[2]));
    end
    if (100.0 * real'(summary[4]) > bar * real'(summary[1])) begin
      fail($sformatf("%0d crossing clusters left split for want of an entry, above %0.2f %% of %0d", summary[4], bar,
                     summary[1]));
    end
    rate = real'(hits) * 1000.0 / real'(cycles);
    $display("%0d hits in %0d core cycles", hits, cycles);
    $display("FIGURE hits_per_kcycle %0.2f", rate);
  endtask

  // watchdog
  real watchdog_ns = 2.0e6;

  initial begin
    while ($realtime < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "resets": run_resets();
      "spi": run_spi();
      "bist": run_bist();
      "overflow": run_overflow();
      "edges": run_edges();
      "clusters": run_clusters();
      "frames": run_frames();
      "mix": run_mix();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
