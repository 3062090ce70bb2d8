# BBMUX sign-off settings that revisions A0 and A1 share
patience = 4

# The die is over 10,000 cells and 10 mm2, so the decks run as at a release, without the kit's
# extra rules, which run on one core and would take over an hour here.
[decks]
extra_rules = false

# The flow builds on the kit's own technology LEF, whose TopVia rules and TopMetal2 spacing
# table the open flow's copy lacks, and the pad ring adds the pad views and our own bond pad.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    "flow/bondpad_bbmux.lef",
]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the pad ring's own Liberty joins each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan is stitched in the layout flow; in every functional mode scan_en is low
[[inserted]]
hold = { scan_en = 0 }
ports = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]"]
stage = "layout"
reason = "scan flops, four chains and lockup latches are added after the first placement; the chains end on the scan muxes in front of out_data[3:0]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# The board's 10 pF lies beyond the output pads' own Liberty limits, and the tri-state pad's tables end at it
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad"]
reason = "the modulator and the SPI master present 10 pF, above the max_capacitance of sg13g2_IOPadOut16mA (2.10 pF at the slow corner to 6.50 pF at the fast one) and of sg13g2_IOPadTriOut16mA (2.22 to 6.50 pF). The delay tables of sg13g2_IOPadOut16mA end at 15 pF and those of sg13g2_IOPadTriOut16mA at 10 pF, so spi_miso's 10.25 pF lies beyond its tables and is listed as pending"

# The input capture registers hang on the first level of the in_clk tree
[[timing.offset]]
name = ["u_core.u_in_port.cap_*"]
reason = "they sit on the first level of the in_clk tree, ahead of the other in_clk registers, so that their hold holds against the 1.0 ns minimum input delay at the slow corner"

# Crossings between clk, in_clk and spi_sclk, and the asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_core_sync.*", "u_core.u_clk_rst.u_in_sync.*", "u_core.u_clk_rst.u_in_core_sync.*"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released through a synchronizer in clk and in in_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.cfg_in_reset", "u_core.u_bist.busy"]
modes = ["func", "bist"]
reason = "input-port reset (CTRL.IN_RESET or BIST busy), asserted on both FIFO sides at once and released through the in_clk and clk synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_clk_rst.u_cs_sync.meta"]
reason = "an outside pin; the core arms the SPI slave once it has seen spi_cs_n high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.wr_gray", "u_core.u_in_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_regs.spi_rsp_toggle"]
reason = "request and response toggles of the SPI handover; each flips once per access, after its fields are stable"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.g_entry[*].word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write"]
reason = "held request fields, taken by the core only on a synchronized flip of req_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_rsp_rdata"]
reason = "held read data, loaded into the SPI shift register only on a synchronized flip of spi_rsp_toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.armed"]
reason = "the arming flag releases the SPI shift logic's reset; it rises only while spi_cs_n is high, which holds that logic in reset and brings no sclk edge, so the release never meets an active edge; the testbench releases a chip reset in mid-transfer and checks that the rest of the transfer is ignored"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the chip reset clears the SPI holding register, the response synchronizer and the arming flops directly, because spi_sclk runs only during transfers and no clock could release a synchronized reset there; the chip reset is released while spi_cs_n is high, as the specification requires"
