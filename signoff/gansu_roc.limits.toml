kind = "block"
kit = "ihp-sg13g2"
cells = 78000

[limits]
ir_drop_pct = 1.6

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func", "bist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tx_clk"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_first"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_first"]
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff = 5000.0

[[goal]]
figure = "bench_hits_per_kcycle"
min = 416.0

[[goal]]
figure = "die_area_um2"
max = 10372320.0
