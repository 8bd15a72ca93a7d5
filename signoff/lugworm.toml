include = "signoff/lugworm.limits.toml"
design = "design.json"
patience = 4

# core_clk and bus_clk come from one source with every bus edge on a core edge, and the constraints time their
# paths as synchronous.
related_clocks = [["core_clk", "bus_clk"]]

[files]
synth = "build/lugworm/synth.v"
odb = "build/lugworm/final.odb"
gds = "build/lugworm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lugworm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lugworm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lugworm_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lugworm_bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/lugworm_jtag.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n"]
modes = ["func", "bist"]
reason = "each port reset enters its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "bus_rst_n"]
modes = ["shift", "capture", "jtag"]
reason = "in test mode the port resets bypass their synchronizers and reach the flops directly, and the tester holds them steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["jtag_trst_n"]
to = ["u_tap_reset*"]
reason = "TAP reset into core_clk through a two-flop reset synchronizer, whose output clears the reference record only together with both internal resets"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous to the TAP flops by the standard and released with TMS high, so the TAP stays in Test-Logic-Reset whatever the first tck edge does"

# TEST CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*bist_start_request*"]
reason = "BIST start request into core_clk, a level that the TAP raises at Update-DR and holds until its synchronized running bit, the next Capture-DR under BIST_CONTROL or a TAP reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist*done*", "u_bist*running*"]
reason = "BIST done and running into tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist*fail[*", "u_bist*cycles*"]
reason = "BIST fail and cycle bits load a tck copy only while the TAP's synchronized done is low, and the copy holds from its rise. The TAP shows the copy only once two later samples still find done set, so the copy was taken after the bits settled and before any core reset or start cleared them"

[[crossing]]
scheme = "static"
from = ["u_tap*test_mode*"]
reason = "test_mode follows the TAP instruction with no synchronizer, because synchronizer flops would sit on the chains, and it changes only while both port resets are held"

# UNUSED BUS BITS
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register slave answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register has a bit above 15"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement order after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a chain passes between clocks or distant branches of one tree"

# EXTRA BENCH
# The second line of a two-line frame sets the cycle of the frame's first corrected beat, which
# the main bench does not check.
[[extra_bench]]
top = "lugworm_extra_tb"
files = ["tests/extra/lugworm_extra_tb.sv"]
plusargs = ["+test=two_line_frame"]
timescale = "1ns/1ps"

# HAND-OFF VIEWS
# make views writes these from the final database, and views/ and doc/ hold the copies handed to integration.
[[rebuilt]]
committed = "views/lugworm.lef"
built = "build/lugworm/views/lugworm.lef"

[[rebuilt]]
committed = "views/lugworm_slow.lib"
built = "build/lugworm/views/lugworm_slow.lib"

[[rebuilt]]
committed = "views/lugworm_typ.lib"
built = "build/lugworm/views/lugworm_typ.lib"

[[rebuilt]]
committed = "views/lugworm_fast.lib"
built = "build/lugworm/views/lugworm_fast.lib"

[[rebuilt]]
committed = "views/lugworm_shift_slow.lib"
built = "build/lugworm/views/lugworm_shift_slow.lib"

[[rebuilt]]
committed = "views/lugworm_shift_typ.lib"
built = "build/lugworm/views/lugworm_shift_typ.lib"

[[rebuilt]]
committed = "views/lugworm_shift_fast.lib"
built = "build/lugworm/views/lugworm_shift_fast.lib"

[[rebuilt]]
committed = "views/lugworm_chains.tsv"
built = "build/lugworm/views/lugworm_chains.tsv"

[[rebuilt]]
committed = "doc/pins.rst"
built = "build/lugworm/views/pins.rst"

[power]
# The chip's TopMetal2 straps feed five taps per rail, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the length, on the
# TopMetal1 strap pair that the grid places under each tap, at mid-height.
sources.VDD = [["TopMetal1", 386.0, 480.0], ["TopMetal1", 1154.0, 480.0], ["TopMetal1", 1922.0, 480.0], ["TopMetal1", 2690.0, 480.0], ["TopMetal1", 3458.0, 480.0]]
sources.VSS = [["TopMetal1", 374.0, 480.0], ["TopMetal1", 1142.0, 480.0], ["TopMetal1", 1910.0, 480.0], ["TopMetal1", 2678.0, 480.0], ["TopMetal1", 3446.0, 480.0]]
workload = "test=workload,case=workload"

[decks]
# The kit's extra rules take about four hours on this die (run 13: 14,622 s for 862 rules, clean on the layout
# of release 1.0), and a release of over 10,000 cells leaves them out. The record run checks the release's rules.
extra_rules = false
