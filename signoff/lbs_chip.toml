# Sign-off configuration of lbs_chip, the whole chip as one flat level
include = "signoff/lbs_chip.limits.toml"
design = "design.json"
patience = 4

# the flow's variant, as make's FLOW_VARIANT
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/lbs_chip/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lbs_chip/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lbs_chip/$variant/6_final_filled.gds"

# pad views for the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The kit's extra rule groups are left out, as a release run leaves them out
# of a design over 10,000 cells. With them the check takes 2.5 hours on this
# die, so make drc-extra runs them on the final GDS apart from make signoff.
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/lbs_chip.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/lbs_chip.sdc"]
vars = { MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/lbs_chip.sdc"]
vars = { MODE = "shift" }

# Port budgets of the interfaces that the specification's limits leave to the
# design: JTAG at 10 MHz, the SPI data output and the interrupt, and the
# tester's timing in scan shift.
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["vid_data*", "vid_hsync", "vid_vsync", "vid_de", "adc_data*", "spi_sclk", "spi_cs_n", "spi_mosi", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["drv_data*", "drv_laser_en", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# a strong board driver on every input, within the kit's drive-8 ceiling
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# Scan, added by the flow: synthesis maps every register to a scan flop with
# its enable on scan_en, and the chains are stitched after global placement,
# each from a vid_data pin.
[[inserted]]
hold = { scan_en = 0 }
ports = ["vid_data*"]
stage = "layout"
reason = "scan enables are joined after synthesis and the chains stitched after placement; functional mode holds scan_en low"

# one lockup latch a chain, where it passes from falling-edge to rising-edge flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low"

# Power and IR at the sustained workload, between its first and last lit sample
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Clock-domain crossings, as doc/spec.rst describes them. The reset entries
# hold in the functional modes; scan shift has an entry of its own.
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins, sampled by core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_fifo.write_gray_q", "u_core.u_vid_fifo.write_bin_q", "u_core.u_vid_fifo.read_gray_q"]
reason = "Gray pointers of the video FIFO; synthesis merges the top bit of the binary write count with the equal top bit of its Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_fifo.entry_q"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.u_vid_sync.q"]
reason = "acknowledge of the video reset handshake, back to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap_ctrl.mbist_run", "u_core.u_mbist.mbist_active", "u_core.u_mbist.mbist_done", "u_core.u_mbist.mbist_fail"]
reason = "MBIST run bit from the TAP, and its busy, done and fail flags back to tck, each on its own two-flop synchronizer; a fail flag only rises between two starts, so no flag depends on another's timing"


[[crossing]]
scheme = "other"
from = ["u_core.*_fall_q*"]
to = ["scan_lockup_*"]
reason = "scan path only: a lockup latch takes the last falling-edge flop of its chain on the clock of the chain's first rising-edge flop, and its output reaches nothing but that flop's scan data input, which scan_en = 0 deselects; which falling-edge flop ends a chain follows the placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clk_rst.request_vid_q"]
modes = ["func", "mbist"]
reason = "rst_n and the video reset request reach each domain only through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is a tester input held high through a scan test; the TAP takes it as its power-on reset"

# The output pads' Liberty limits (0.7 to 2.6 pF) lie below the 10 pF board
# load that the specification gives every output; their tables reach 10 to
# 30 pF, which holds the board load.
[[timing.macro_pin]]
name = ["u_pad_drv_data_*/pad", "u_pad_drv_clk/pad", "u_pad_drv_laser_en/pad", "u_pad_adc_clk/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "a 10 pF board load on every output, within the pad's delay tables but above its Liberty capacitance limit"
