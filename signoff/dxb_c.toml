include = ["signoff/dxb_c.limits.toml", "signoff/dxb_c.bumps.toml"]
design = "designs/dxb_c.json"

[files]
synth = "build/dxb_c/synth/synth.v"
def = "build/dxb_c/spare_final/dxb_c.def"
gds = "build/dxb_c/spare_final/dxb_c.gds"

[[mode]]
name = "func"
sdc = ["constraints/dxb_c/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dxb_c/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dxb_c/bist.sdc"]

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
committed = "signoff/dxb_c.bumps.toml"
built = "build/dxb_c/floorplan/bumps.toml"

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
lef = "build/dxb_slice_c/abstract/dxb_slice_c.lef"
gds = "build/dxb_slice_c/spare_final/dxb_slice_c.gds"
lib = { slow = "build/dxb_slice_c/abstract/dxb_slice_c_SS.lib", typical = "build/dxb_slice_c/abstract/dxb_slice_c_TT.lib", fast = "build/dxb_slice_c/abstract/dxb_slice_c_FF.lib" }
report = "build/signoff/dxb_slice_c/report.json"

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

# DIE AREA
# DXB-C's top outline at its freeze, from the first routed pass that met
# setup and hold in sign-off in every mode and corner (run r43): 257.04 x
# 171.45 um, 44,069.5 um2, under the locked goal of 45,456 um2.
