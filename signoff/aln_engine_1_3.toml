# Sign-off configuration of release 1.3, the drain on a falling enable and the capture start on clk as an ECO on release 1.2's layout

include = ["signoff/aln_engine.limits.toml", "signoff/aln_engine.power.toml"]
design = "build/eco_1_3/design.json"

# a flat block of about 80,000 cells and 20 macros
patience = 3

[files]
synth = "build/eco_1_3/synth/aln_engine.v"
def = "build/eco_1_3/final/aln_engine.def"
gds = "build/eco_1_3/final/aln_engine.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macro_models.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macro_models.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macro_models.sv"]

[[mode]]
name = "func"
sdc = ["build/eco_1_3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_1_3/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco_1_3/src/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco_1_3/src/constraints/mbist.sdc"]

[timing]
max_slew_ns = 0.2
max_delay_ns = 0.833

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# in shift the tester drives and strobes every pin on test_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
optional = true

# scan ports outside shift, idle on clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# south edge status outputs on clk
[[timing.port]]
name = ["cfg_phase", "mbist_done", "mbist_fail"]
modes = ["func", "capture", "mbist"]
output_pct = [0, 50]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, so functional mode holds scan_en low"

# both resets enter through their own two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins; rst_n is synchronized on the core clock, cfg_rst_n on the core clock and on cfg_clk"

# test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode feeds the raw resets to the logic, and the tester holds them still around shift and capture pulses"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "outside pin, synchronized on the core clock"

# each side of the glitch-free root mux reads the other side's enable
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_root_mux.clk_sync_second*", "u_clocks.u_root_mux.test_sync_second*"]
gated_by = ["test_mode", "scan_en"]
reason = "interlock of the root clock mux between clk and test_clk, each side on two falling-edge stages"

# the memory hold settles before the root mux hands over to clk in capture
[[crossing]]
scheme = "static"
from = ["u_clocks.u_sequencer.hold*"]
modes = ["capture"]
reason = "the hold flop on test_clk falls on the first falling test_clk edge after scan_en falls, two falling edges of each clock before the first capture pulse, and stays still through capture"

# test_mode reaches the capture controller and the gate selects through two stages on clk
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by case analysis in every mode; where it changes with clk running, for a capture straight from functional mode, it reaches the capture controller and the gate selects only through u_clocks.u_root_mux.test_mode_sync_fall and test_mode_sync_rise, on the falling and the next rising edge of clk, and the AO21 u_clocks.u_gate_test_mode, whose output each mode holds; the first stage also holds the root switch's clk-side gate beside it, whose latch closes half a period later"

# constant fields of the index read master and single-beat result records
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axis_tlast"]
reason = "ARLEN 0, ARSIZE 32 bytes and ARBURST INCR are fixed, and every result record is one beat"

[power]
workload = "test=workload,seed=1"

# lockup latches where a scan chain crosses from one gated clock branch to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of a chain segment for half a cycle where the chain passes between clock-gate branches"

# inputs that the interface defines but the block does not need
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "RRESP bit 1 alone tells an error (SLVERR, DECERR) from data (OKAY, EXOKAY), and the registers are whole 32-bit words, so the two low address bits are not decoded"

# release 1.2's final layout is the start, and the ECO adds cells and moves none
[frozen]
start = "build/eco/final/aln_engine.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = ["u_clocks.u_root_mux.test_mode_sync_*", "u_clocks.lane_func_enable*", "u_clocks.awake*"]
reason = "release 1.3 adds the drain and capture start logic to release 1.2's routed layout and moves no cell; the two new flops are sinks of the raw clock beside the root switch, and the root gates' enable flops are hung later on their own tree so that the functional skew counts them"

# the plan's logic cells and the refill of their gaps, twice over
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0
