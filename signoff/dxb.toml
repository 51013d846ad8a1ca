include = ["signoff/dxb.limits.toml", "signoff/dxb.bumps.toml"]
design = "designs/dxb.json"

[files]
synth = "build/dxb/synth/synth.v"
def = "build/dxb/patch_final/dxb.def"
gds = "build/dxb/patch_final/dxb.gds"

[[mode]]
name = "func"
sdc = ["constraints/dxb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dxb/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dxb/bist.sdc"]

# POWER
# The virus run gives the activity. Memory power is the estimate of the
# specification alone: the memories are read through copies of the kit's
# views with their placeholder power at zero (make memory-views).
[power]
workload = "test=virus,seed=7"
macro_mw = { fakeram_256x64 = 2.5 }

# The bump list is written by the floorplan and committed, so that the
# configuration reads without a build
[[rebuilt]]
committed = "signoff/dxb.bumps.toml"
built = "build/dxb/floorplan/bumps.toml"

[[macro]]
name = "fakeram_32x46"
model = ["macros/memory_fault_pkg.sv", "macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/memory_fault_pkg.sv", "macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }
model = ["macros/memory_fault_pkg.sv", "macros/fakeram_256x64.v"]

# CROSSINGS
# rst_n asserts through the synchronizer's set pin at once, and the root of
# the reset tree samples that assertion. Its release reaches the root only
# through the two synchronizer stages.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_tree.rst_root"]
modes = ["func", "bist"]
reason = "asynchronous assertion through the synchronizer's set pin into the reset tree's root register; the release is synchronized by both stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "two-flop reset synchronizer with asynchronous assertion and synchronous release"

# FAULTS
[[fault]]
patch = "tests/cases/faults/delay_memory_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/route_table_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bank_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/memory_test_short.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/memory_test_break.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clock_mux_select.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/memory_fault_inert.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[macro]]
name = "dxb_slice"
lef = "build/dxb_slice/abstract/dxb_slice.lef"
gds = "build/dxb_slice/final/dxb_slice.gds"
lib = { slow = "build/dxb_slice/abstract/dxb_slice_SS.lib", typical = "build/dxb_slice/abstract/dxb_slice_TT.lib", fast = "build/dxb_slice/abstract/dxb_slice_FF.lib" }

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0, 50]

[[timing.port]]
name = "bist_*"
modes = ["func", "shift"]
output_pct = [0, 50]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "s_axis_car_*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "m_axis_cmp_*"
modes = ["shift"]
output_pct = [0, 50]

# RELEASE 1.1
# Release 1.1 is patched into release 1.0's routed top. Every released cell
# keeps its place, but for the released logic that fed the registers whose
# input logic changed, which the patch removes.
[frozen]
start = "build/dxb/final/dxb.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is a patch on the routed top of release 1.0: every released cell keeps its place, and the pins, their order and the outline stay as released"
# BEGIN removed cells, written by scripts/eco/frozen_except.py
except = [
  # 6 cells: release 1.0 input logic of the decoder's outcome, in which opcode 4 was reserved; the new netlist's logic replaces it
  "_10609_",
  "_10673_",
  "_10674_",
  "_10675_",
  "_10684_",
  "_11332_",
  # 139 cells: release 1.0 input logic of the port register, which had no mute and zero in status bytes 6 and 7; the new netlist's logic replaces it
  "_09173_",
  "_09174_",
  "_09175_",
  "_09176_",
  "_09177_",
  "_09178_",
  "_09179_",
  "_09180_",
  "_09181_",
  "_09182_",
  "_09183_",
  "_09184_",
  "_09185_",
  "_09186_",
  "_09187_",
  "_09188_",
  "_09189_",
  "_09190_",
  "_09191_",
  "_09192_",
  "_09193_",
  "_09194_",
  "_09195_",
  "_09196_",
  "_09197_",
  "_09198_",
  "_09199_",
  "_09200_",
  "_09201_",
  "_09202_",
  "_09203_",
  "_09204_",
  "_09205_",
  "_09206_",
  "_09207_",
  "_09208_",
  "_09209_",
  "_09210_",
  "_09211_",
  "_09212_",
  "_09213_",
  "_09214_",
  "_09215_",
  "_09216_",
  "_09217_",
  "_09218_",
  "_09219_",
  "_09220_",
  "_09221_",
  "_09222_",
  "_09223_",
  "_09224_",
  "_09225_",
  "_09226_",
  "_09227_",
  "_09228_",
  "_09229_",
  "_09230_",
  "_09231_",
  "_09232_",
  "_09233_",
  "_09234_",
  "_09235_",
  "_09236_",
  "_09237_",
  "_09239_",
  "_09240_",
  "_09241_",
  "_09243_",
  "_09245_",
  "_09247_",
  "_09248_",
  "_09249_",
  "_09250_",
  "_09251_",
  "_09252_",
  "_09253_",
  "_09254_",
  "_09255_",
  "_09256_",
  "_09257_",
  "_09258_",
  "_09259_",
  "_09260_",
  "_09261_",
  "_09262_",
  "_09263_",
  "_09264_",
  "_09265_",
  "_09266_",
  "_09267_",
  "_09268_",
  "_09269_",
  "_09270_",
  "_09271_",
  "_09272_",
  "_09273_",
  "_09274_",
  "load_slew4805",
  "load_slew4806",
  "load_slew4807",
  "load_slew4808",
  "load_slew4809",
  "load_slew4810",
  "load_slew4811",
  "load_slew4812",
  "load_slew4813",
  "load_slew4814",
  "load_slew4815",
  "load_slew4930",
  "load_slew4932",
  "load_slew5150",
  "load_slew5176",
  "load_slew5179",
  "load_slew5186",
  "load_slew5187",
  "load_slew5200",
  "load_slew5271",
  "rebuffer100",
  "rebuffer101",
  "rebuffer102",
  "rebuffer103",
  "rebuffer104",
  "rebuffer105",
  "rebuffer106",
  "rebuffer107",
  "rebuffer1704",
  "rebuffer1853",
  "rebuffer1854",
  "rebuffer1855",
  "rebuffer2154",
  "rebuffer2155",
  "rebuffer2156",
  "rebuffer2157",
  "rebuffer2921",
  "rebuffer2922",
  "rebuffer3342",
  "rebuffer3349",
  "rebuffer3353",
]
# END removed cells
