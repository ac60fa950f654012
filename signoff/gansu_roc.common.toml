# everything but the power workload, which each configuration names
design = "design.json"

# the flow's output folder, for example -D flow=build/flow_r8
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones before the power grid, and chains are stitched after placement"

# receive fifo and status counters
# synthesis names a register after one of the nets it drives, so these are the netlist's names
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.u_wr_pointer_sync.d", "u_core.u_fifo.rd_gray", "u_core.u_fifo.rd_bin"]
reason = "Gray pointers of the receive fifo, through u_wr_pointer_sync and u_rd_pointer_sync (synthesis shares the top bit of each Gray pointer with its binary count)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.drop_gray", "u_core.error_gray"]
reason = "Gray counters of dropped words and link errors, through u_rx_count_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage*"]
reason = "fifo words are read only behind the synchronized write pointer"

# spi register port
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.wr_toggle", "u_core.rd_toggle"]
reason = "request toggles, through u_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.wr_addr", "u_core.u_regs.wr_data", "u_core.rd_addr"]
reason = "words held from the toggle until the next transaction, taken behind the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.rd_data"]
reason = "read data are held stable in the core domain until the next read request, and the spi domain samples them at the sixteenth spi_sck edge, after the 8-bit turnaround that gives the core domain time to answer"

# modes and resets
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "an outside pin, through u_mbist.u_mode_sync"

# The SPI domain has no free-running clock to release a reset with, so rst_n reaches its registers raw.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_spi_miso", "u_core.u_spi.address", "u_core.u_spi.edge_count", "u_core.u_spi.out_shift", "u_core.u_spi.read_cmd",
  "u_core.u_spi.shift", "u_core.rd_addr", "u_core.rd_toggle", "u_core.u_regs.wr_addr", "u_core.u_regs.wr_data",
  "u_core.u_regs.wr_toggle"]
modes = ["func", "bist"]
reason = "spi_sck runs only while spi_cs_n is low: the bit counter and shift registers are held in reset while rst_n is low or spi_cs_n is high, and the request toggles and held words are reset by rst_n alone, which rises while spi_cs_n is high, so no spi_sck edge comes near its release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserts asynchronously and is released through u_core_reset and u_rx_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the pin is held inactive while the chains shift"

[[crossing]]
scheme = "other"
from = ["u_core.rx_soft_n"]
reason = "receive soft reset from the core domain, asserted asynchronously and released through u_rx_reset"

# registers clocked apart for pin timing
[[timing.offset]]
name = ["core_bist_done*", "core_bist_fail*"]
reason = "the pin registers of bist_done and bist_fail sit beside their pads on a branch from the clock pad, off the tree, so that the pad's 3.4 ns into the board's 5 pF fits 20% of the period against the clock pin (DR-19); they load the status flops of mbist_ctrl one cycle later"

# pins whose Liberty limits no cell meets
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "the output pads drive the board's 5 pF, inside their tables (to 15 pF) but above their Liberty limit of 2.1 pF"

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM views give the A_DOUT limit in farads under a picofarad unit; the SDC sets the datasheet's 0.064 pF"
