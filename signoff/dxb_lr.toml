include = ["signoff/dxb_lr.limits.toml", "signoff/dxb_lr.bumps.toml"]
design = "designs/dxb_lr.json"

[files]
synth = "build/dxb_lr/synth/synth.v"
def = "build/dxb_lr/bist/dxb_lr.def"
gds = "build/dxb_lr/bist/dxb_lr.gds"

[[mode]]
name = "func"
sdc = ["constraints/dxb_lr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dxb_lr/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dxb_lr/bist.sdc"]

# POWER
# The virus run gives the activity. Memory power is the estimate of the
# specification alone: the memories are read through copies of the kit's
# views with their placeholder power at zero (make memory-views).
[power]
workload = "test=virus,seed=7"
macro_mw = { fakeram7_2048x39 = 6.7 }

# The bump list is written by the floorplan and committed, so that the
# configuration reads without a build
[[rebuilt]]
committed = "signoff/dxb_lr.bumps.toml"
built = "build/dxb_lr/floorplan/bumps.toml"

[[macro]]
name = "fakeram_32x46"
model = ["macros/memory_fault_pkg.sv", "macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/memory_fault_pkg.sv", "macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_2048x39"
lib = { slow = "build/views/fakeram7_2048x39.lib", typical = "build/views/fakeram7_2048x39.lib", fast = "build/views/fakeram7_2048x39.lib" }
model = ["macros/memory_fault_pkg.sv", "macros/fakeram7_2048x39.v"]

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

# EXTRA BENCH
# The reset bench times a reset at each beat of an output frame (Top-level
# testbench, Long-reach derivative, Reset bench)
[[extra_bench]]
top = "dxb_reset_tb"
files = ["tb/dxb_reset_tb.sv"]
defines = ["DXB_LR"]
plusargs = ["+seed=1"]

# FAULTS
[[fault]]
patch = "tests/cases/faults/lr_delay_memory_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lr_memory_test_short.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lr_zero_rule_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/route_table_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bank_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/clock_mux_select.patch"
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

# RELEASE 3.0
# The bist stage steps cells of release 3.0's routed top to lower thresholds
# on the paths from bist_en, shortens the buffer chains to the slices'
# bist_en pins, sizes what still misses, delays the clock of the composite
# output registers, repairs hold off the paths from bist_en and routes the
# changed nets (flow/dxb_lr/bist.tcl). It is not released: its paths from
# bist_en keep less than the release margins.
[frozen]
start = "build/dxb_lr/vt_final/dxb_lr.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the bist stage changes release 3.0's routed top only by the thresholds and sizes of cells on paths from bist_en, three buffers taken out of and one input moved on the chains to the slices' bist_en pins, the buffers that timing repair adds, three clock buffers ahead of the composite output registers' branches and hold buffers off the paths from bist_en, with decap and fill placed again and the changed nets routed again: the logic, the pins, their order and the outline stay as released"
