#!/usr/bin/env python3
"""Figures quoted by the Gansu-ROC specification."""

import math

CLK_NS = 8.333
RX_NS = 10.0
SPI_NS = 40.0
TX_NS = 2 * CLK_NS
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
BAR = 0.01


def erlang_b(servers, load):
    blocking = 1.0
    for n in range(1, servers + 1):
        blocking = load * blocking / (n + load * blocking)
    return blocking


def erlang_load(servers, bar):
    low, high = 0.0, 4.0 * servers + 10.0
    for _ in range(100):
        middle = (low + high) / 2
        if erlang_b(servers, middle) > bar:
            high = middle
        else:
            low = middle
    return low


def poisson_tail(mean, k):
    term = math.exp(-mean)
    below = 0.0
    for n in range(k):
        below += term
        term *= mean / (n + 1)
    return 1.0 - below


def largest_mean(k, bar):
    low, high = 0.0, float(k)
    for _ in range(100):
        middle = (low + high) / 2
        if poisson_tail(middle, k) > bar:
            high = middle
        else:
            low = middle
    return low


def workload():
    hit_period = 2.4
    crossing_share = 0.25
    edges = 3
    stripes = 4
    stripe_columns = 32
    bm_entries = 16
    aq_depth = 32
    close_to_free = 5

    # shape: share, pixels, columns spanned
    shapes = {
        "single": (0.20, 1, 1),
        "vertical pair": (0.15, 2, 1),
        "horizontal pair": (0.15, 2, 2),
        "L of three": (0.30, 3, 2),
        "square of four": (0.20, 4, 2),
    }
    mean_pixels = sum(share * pixels for share, pixels, _ in shapes.values())
    wide_share = sum(share for share, _, columns in shapes.values() if columns == 2)
    cluster_rate = 1.0 / (hit_period * mean_pixels)

    # crossing clusters are taken from the wide shapes
    non_crossing = 1.0 - crossing_share
    touch = 0.0
    for share, _, columns in shapes.values():
        if columns == 2:
            share *= 1 - crossing_share / wide_share
        places = stripe_columns - columns + 1
        touch += share / non_crossing * 2 * (2 / places) / stripes

    def registering_rate(crossing):
        return cluster_rate * (crossing / edges + (1 - crossing) * touch)

    rate = registering_rate(crossing_share)
    print("design workload")
    print(f"  mean cluster size                    {mean_pixels:.2f} pixels")
    print(f"  clusters two columns wide            {100 * wide_share:.0f} %")
    print(f"  cluster rate                         {cluster_rate:.4f} per cycle (one per {1 / cluster_rate:.1f})")
    print(f"  crossing clusters per edge           {cluster_rate * crossing_share / edges:.4f} per cycle")
    print(f"  non-crossing clusters touching edge  {100 * touch:.2f} % per edge")
    print(f"  touching clusters per edge           {cluster_rate * non_crossing * touch:.4f} per cycle")
    print(f"  registering records per edge         {rate:.4f} per cycle (one per {1 / rate:.1f})")

    load16 = erlang_load(bm_entries, BAR)
    window = 16
    while erlang_b(bm_entries, rate * (window + 1 + close_to_free)) <= BAR and window < 1023:
        window += 1
    hold = window + close_to_free
    print("design window")
    print(f"  load at 1 % loss, 16 entries         {load16:.2f} erlang")
    print(f"  W_d                                  {window} cycles")
    print(f"  entry holding time at W_d            {hold} cycles")
    print(f"  offered load at W_d                  {rate * hold:.2f} erlang")
    print(f"  loss at W_d                          {100 * erlang_b(bm_entries, rate * hold):.2f} %")
    for entries in (8, 16, 32):
        load = erlang_load(entries, BAR)
        crossing = (load / hold / cluster_rate - touch) / (1 / edges - touch)
        loss = erlang_b(entries, rate * hold)
        print(f"  {entries:2d} entries: {load:5.2f} erlang at the bar, crossing share sustained "
              f"{100 * crossing:5.1f} %, loss under the design workload {100 * loss:5.2f} %")

    outer = cluster_rate * (non_crossing / stripes + crossing_share / edges / 2)
    inner = cluster_rate * (non_crossing / stripes + crossing_share / edges)
    limit = largest_mean(aq_depth, BAR)
    depth = aq_depth
    while poisson_tail(inner * window, depth) > BAR:
        depth += 1
    print("age queue at W_d")
    print(f"  opens per cycle, builders 0 and 3    {outer:.4f}")
    print(f"  opens per cycle, builders 1 and 2    {inner:.4f}")
    print(f"  mean open records, builders 0 and 3  {outer * window:.1f}")
    print(f"  mean open records, builders 1 and 2  {inner * window:.1f}")
    print(f"  opens finding 32 open, 0 and 3       {100 * poisson_tail(outer * window, aq_depth):.1f} %")
    print(f"  opens finding 32 open, 1 and 2       {100 * poisson_tail(inner * window, aq_depth):.1f} %")
    print(f"  largest W meeting the bar, 1 and 2   {int(limit / inner)} cycles")
    print(f"  depth meeting the bar at W_d         {depth}")
    return window


def frames():
    readout = 8192 * 2
    print("frames and latency")
    print(f"  readout                              {readout} clk cycles, {readout * CLK_NS / 1000:.1f} us")
    print(f"  zero sweep                           {8 * 512} clk cycles, {8 * 512 * CLK_NS / 1000:.1f} us")
    print(f"  largest window                       1023 cycles, below the marker spacing of {readout}")
    print(f"  stale count bound                    2 from links + 1 from a marker = 3, fits 2 bits")
    stages = [("pad register, pairing, FIFO write (3 rx cycles)", math.ceil(3 * RX_NS / CLK_NS)),
              ("pointer synchronizer and FIFO read", 3),
              ("dispatch and merge lookup", 2),
              ("record open", 2),
              ("close read and emit", 3),
              ("boundary merge", 2),
              ("centroid and pile-up", 4),
              ("engine to bank", 2),
              ("bank read, add, write", 3)]
    total = sum(cycles for _, cycles in stages)
    print(f"  hit to histogram write               W + {total} cycles against W + 32")
    marker_to_dispatch = stages[0][1] + stages[1][1] + stages[2][1]
    readout_start = 8
    bound = marker_to_dispatch - 1 + stages[3][1] + sum(c for _, c in stages[4:]) + readout_start
    print(f"  marker capture to tx_first           W + {bound} cycles, bound W + 40")
    bist = 4 * 256 * 10 + 8 * 512 * 10
    print(f"  March C- accesses                    {bist}, {bist * CLK_NS / 1000:.0f} us")


def floorplan():
    cluster = (596.48, 118.78)
    bank = (784.48, 191.34)
    sram_area = (4 * cluster[0] * cluster[1] + 8 * bank[0] * bank[1]) / 1e6
    planned_cells = 78000
    estimate_cells = 32000

    # final synthesis, run r16: cells without buffers, delay cells, ties, pads and SRAMs, and the cell
    # area that the flow derives from it for after scan and placement repair
    synth_cells, synth_flops = 77606, 15923
    placed_area = 1.827
    utilization = 0.53
    core_area = (placed_area + sram_area) / utilization
    ring = 320 + 50
    ratio = 1.2

    # (ratio h - 2 ring) (h - 2 ring) = core area, for the die height h, rounded up to 5 um
    a, b, c = ratio, -2 * ring * (1 + ratio), 4 * ring * ring - core_area * 1e6
    height = math.ceil((-b + math.sqrt(b * b - 4 * a * c)) / (2 * a) / 5) * 5
    die_w, die_h = 3528.0, 2940.0
    core_w, core_h = 2787.84, 2196.18
    print("size and floorplan")
    print(f"  planned size                         {planned_cells} cells, "
          f"{planned_cells / estimate_cells:.1f} times the first estimate")
    print(f"  final synthesis (r16)                {synth_cells} cells, {synth_flops} flops, "
          f"{100 * synth_cells / planned_cells:.1f} % of the planned size")
    print(f"  SRAM area                            {sram_area:.3f} mm2")
    print(f"  cells after scan and repair (r16)    {placed_area:.3f} mm2")
    print(f"  core area at 53 %                    {core_area:.2f} mm2")
    print(f"  die from ratio 1.2                   {ratio * height:.0f} x {height:.0f} um")
    print(f"  frozen die                           {die_w:.0f} x {die_h:.0f} um, ratio {die_w / die_h:.3f}")
    print(f"  frozen core box                      {core_w:.2f} x {core_h:.2f} um, {core_w * core_h / 1e6:.3f} mm2")
    print(f"  utilization of it, r16 estimate      {100 * (placed_area + sram_area) / (core_w * core_h / 1e6):.1f} %")
    print(f"  slots west and east                  {int((die_h - 640) // 80)}")
    print(f"  slots north and south                {int((die_w - 640) // 80)}")
    signals = {"west": 19, "east": 19, "south": 18, "north": 1}
    supplies = {"west": 0, "east": 4, "south": 6, "north": 6}
    for side in signals:
        print(f"  pads {side:5s}                           {signals[side] + supplies[side]}")


def power():
    volts = 1.2
    cluster_rate = 1 / 6
    hit_rate = 1 / 2.4
    # kit energies at the typical corner, pJ per access
    cluster_write, cluster_read = 48.4, 37.8
    bank_write, bank_read = 80.0, 68.9
    cluster_pj = hit_rate * (cluster_write + cluster_read)
    bank_pj = cluster_rate * (bank_read + bank_write) + (bank_read + bank_write) / 8
    sram_mw = (cluster_pj + bank_pj) * 120e6 * 1e-12 * 1e3
    # 2.5 uW per flop and 0.3 uW per other cell, counts of the final synthesis (run r16)
    flops, cells = 15923, 77606
    logic_mw = flops * 2.5e-3 + (cells - flops) * 0.3e-3
    peak = sram_mw + logic_mw
    print("power")
    print(f"  SRAM power at peak                   {sram_mw:.1f} mW")
    print(f"  cells at peak (estimate)             {logic_mw:.1f} mW")
    print(f"  peak core power                      {peak:.1f} mW, {peak / volts:.1f} mA")
    print(f"  drop limit at peak                   {0.016 * volts * 1000:.1f} mV per rail (1.6 %)")

    pitch = 50.0
    nx, ny = int(2787.84 / pitch), int(2196.18 / pitch)
    tm1_sheet, tm2_sheet = 0.021, 0.0145
    coverage = 10.0 / 100.0
    r_vertical = tm1_sheet / coverage
    r_horizontal = tm2_sheet / coverage
    ring_width = 20.0
    r_ring_h = tm2_sheet * pitch / ring_width
    r_ring_v = tm1_sheet * pitch / ring_width
    r_pad = 0.02
    current = peak / volts / 1000 / (nx * ny)
    # VDD bond pads as the floorplan spreads them, die x 500 and 1222 on the north and south rows, die y 1270
    # on the east row, less the core origin
    pads = [(500 - 370.08, ny - 1), (1222 - 370.08, ny - 1), (500 - 370.08, 0), (1222 - 370.08, 0)]
    pads = [(int(x / pitch), y) for x, y in pads] + [(nx - 1, int((1270 - 370.44) / pitch))]

    def neighbours(i, j):
        if i > 0:
            yield i - 1, j, r_ring_h if j in (0, ny - 1) else r_horizontal
        if i < nx - 1:
            yield i + 1, j, r_ring_h if j in (0, ny - 1) else r_horizontal
        if j > 0:
            yield i, j - 1, r_ring_v if i in (0, nx - 1) else r_vertical
        if j < ny - 1:
            yield i, j + 1, r_ring_v if i in (0, nx - 1) else r_vertical

    drop = [[0.0] * ny for _ in range(nx)]
    for _ in range(3000):
        change = 0.0
        for i in range(nx):
            for j in range(ny):
                conductance = 0.0
                flow = -current
                for k, m, r in neighbours(i, j):
                    conductance += 1 / r
                    flow += drop[k][m] / r
                if (i, j) in pads:
                    conductance += 1 / r_pad
                value = flow / conductance
                new = drop[i][j] + 1.9 * (value - drop[i][j])
                change = max(change, abs(new - drop[i][j]))
                drop[i][j] = new
        if change < 1e-9:
            break
    worst = min(min(column) for column in drop)
    print(f"  mesh and ring drop, VDD              {-1000 * worst:.1f} mV ({-100 * worst / volts:.2f} %)")

    # east row outputs switching together, fast corner
    # IO Liberty fast_1p32V_3p6V_m40C, sg13g2_IOPadOut16mA at 5 pF between the 3 and 7 pF points, 10 to 90 %
    load = 5e-12
    io_volts = 3.6
    pad_inductance = 3e-9
    pairs = 3
    edges = {"falling": (17, 0.939e-9), "rising": (19, 0.978e-9)}
    for name, (outputs, transition) in edges.items():
        di_dt = outputs * 2 * load * 0.8 * io_volts / transition ** 2
        print(f"  east row di/dt, {outputs} {name:8s}          {di_dt / 1e9:.3f} A/ns")
        print(f"    bounce, three pairs sharing        {pad_inductance / pairs * di_dt:.2f} V")
        print(f"    bounce, east pair alone            {pad_inductance * di_dt:.2f} V")


def timing():
    print("timing")
    # kit Liberty at the slow corner, small load
    bank_access = 6.45
    cluster_access = 5.29
    setup, wire, skew = 0.15, 0.05, 0.10
    for name, access in (("512x64", bank_access), ("256x48", cluster_access)):
        margin = CLK_NS - SETUP_UNCERTAINTY - 1.05 * access - setup - wire - skew
        print(f"  {name} read to register margin       {margin:.2f} ns")
    print(f"  rx setup budget                      {RX_NS - 4.5 - SETUP_UNCERTAINTY:.2f} ns")
    print(f"  rx hold window                       {1.0 - HOLD_UNCERTAINTY:.2f} ns")
    print(f"  tx data at pin after tx_clk          {TX_NS - 7.5 - SETUP_UNCERTAINTY:.2f} ns")
    print(f"  spi input and miso budget            {SPI_NS - 16 - SETUP_UNCERTAINTY:.2f} ns")
    # pin registers on a branch about 1.5 ns ahead of the tree's 3.3 ns, 0.7 ns clock to output, pad 3.2 ns
    status = CLK_NS - 0.2 * CLK_NS - SETUP_UNCERTAINTY
    branch = 3.3 - 1.5
    print(f"  status outputs on clk                {status:.2f} ns, {status - branch - 0.7 - 3.2:.2f} ns after branch, "
          f"register and pad")
    print(f"  scan ports at 20 MHz                 {0.2 * 50:.1f} ns in and out")


def main():
    workload()
    frames()
    floorplan()
    power()
    timing()


if __name__ == "__main__":
    main()
