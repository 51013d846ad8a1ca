include = ["signoff/dxb.limits.toml", "signoff/dxb.bumps.toml"]
design = "designs/dxb.json"

[files]
synth = "build/dxb/synth/synth.v"
def = "build/dxb/feed_fill/dxb.def"
gds = "build/dxb/feed_fill/dxb.gds"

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

[[fault]]
patch = "tests/cases/faults/memory_fault_zeros_inert.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/memory_fault_never_armed.patch"
fails = "bench"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[macro]]
name = "dxb_slice"
lef = "build/dxb_slice/abstract/dxb_slice.lef"
gds = "build/dxb_slice/vt_final/dxb_slice.gds"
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

# RELEASE 1.5
# Release 1.6 steps cells of release 1.5's routed top to lower thresholds on
# the paths from bist_en, and reads the slice's release 1.4 views, which it
# does not change. The feed fill then adds an M3 patch of the feed's own
# net over the notch of each of release 1.5's feeds whose V3 stands off its
# V2, so M3 is left out of the layers held here; make fill-masks finds M3
# alone changed against release 1.6.
[frozen]
start = "build/dxb/feed/dxb.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.6 steps the cells on paths from bist_en of release 1.5's routed top one or two thresholds down, between flavours that share outline, pins and metal, and the feed fill adds six M3 rectangles of VDD and VSS over the notches of release 1.5's jogged feeds: no cell is added, removed or moved, no signal wire or via changes, and the pins, their order and the outline stay as released"
