# LONG-REACH DERIVATIVE
# DXB-LR is a top of its own, dxb_lr, around grade 1's slice as released in
# release 1.5: its synthesis and every stage read that slice's final views,
# and its GDS takes that slice's final layout. Its settings start from the
# grade 1 top's, whose level scripts its stages therefore also read.
# Spares and decap follow the final stage and the threshold stages follow
# them, as on grade 2. PRESWAP is the last stage before the swaps, LAST the
# one that release 3.0 hands off.
LR_STAGES := floorplan swap global stitch place clock route eco final spare spare_final vt_swap vt_final
# Release 3.0's stages and views read its flow constraints as released. The
# bist stage follows them; it meets sign-off but not the release margins,
# so it is not released.
RELEASED_FLOW_STAGES_dxb_lr := $(LR_STAGES)
LR_STAGES += bist
BASE_dxb_lr := dxb
NETLIST_dxb_lr := build/dxb_lr/synth/synth.v
SYNTH_dxb_lr := synth-dxb_lr
BLOCK_VIEWS_dxb_lr = $(call views,dxb_slice)
LAST_VIEWS_dxb_lr = $(call views,dxb_slice)
previous_spare_dxb_lr := final
PRESWAP_dxb_lr := spare_final
previous_vt_swap_dxb_lr := $(PRESWAP_dxb_lr)
PREBIST_dxb_lr := vt_final
previous_bist_dxb_lr := $(PREBIST_dxb_lr)
LAST_dxb_lr := bist
VT_JUDGMENT_dxb_lr :=

# Every stage reads the composite output registers' placement
# (flow/dxb_lr/port_registers.tcl), and the threshold stages the port
# reference, which is named on the layout after the spares.
LR_PORT_REFERENCE := constraints/dxb_lr/port_reference.tcl
LEVEL_INPUTS_dxb_lr := flow/dxb_lr/port_registers.tcl
LEVEL_INPUTS_dxb_lr_vt_swap := $(LR_PORT_REFERENCE)
LEVEL_INPUTS_dxb_lr_vt_final := $(LR_PORT_REFERENCE)
LEVEL_INPUTS_dxb_lr_bist := flow/dxb_lr/bist.tcl

$(foreach stage,$(LR_STAGES),$(eval $(stage)-dxb_lr: build/dxb_lr/$(stage)/dxb_lr.odb))
.PHONY: $(foreach stage,$(LR_STAGES),$(stage)-dxb_lr) gds-dxb_lr
$(foreach stage,final $(PRESWAP_dxb_lr) $(PREBIST_dxb_lr) $(LAST_dxb_lr),$(eval build/dxb_lr/$(stage)/dxb_lr.v build/dxb_lr/$(stage)/dxb_lr.spef: build/dxb_lr/$(stage)/dxb_lr.odb ;))

# GDS
MACRO_LEFS_dxb_lr = $(PLATFORM)/lef/fakeram7_2048x39.lef build/dxb_slice/abstract/dxb_slice.lef
BLOCK_GDS_dxb_lr = build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.gds
SPARE_BLOCK_GDS_dxb_lr = $(BLOCK_GDS_dxb_lr)
gds-dxb_lr: build/dxb_lr/$(LAST_dxb_lr)/dxb_lr.gds
# At 2400 pixels, 0.21 um to a pixel as dxb's picture has it, the top's
# standard cells are drawn; at 1600 they were left out.
PICTURE_WIDTH_dxb_lr := 2400
# The threshold picture draws each slice with the slice's own cells
THRESHOLD_BLOCKS_dxb_lr = dxb_slice build/dxb_slice/$(LAST_dxb_slice)/threshold_boxes.txt
runs/pictures/dxb_lr_thresholds.png: runs/pictures/dxb_slice_thresholds.png
picture-lr: runs/pictures/dxb_lr.png runs/pictures/dxb_lr_thresholds.png runs/pictures/dxb_lr_spares.png
.PHONY: picture-lr

# MEMORY POWER VIEW
memory-views: build/views/fakeram7_2048x39.lib

# SCAN
# The own chains take their ends next to the test pins (flow/dxb_lr/scan_stitch.tcl)
script_stitch_dxb_lr := flow/dxb_lr/scan_stitch.tcl
# The placement stage also repairs setup (flow/dxb_lr/detail_place.tcl)
script_place_dxb_lr := flow/dxb_lr/detail_place.tcl
# Global placement starts with the composite output registers fixed beside
# their pins (flow/dxb_lr/global_place.tcl)
script_global_dxb_lr := flow/dxb_lr/global_place.tcl
# The clock stage sizes the drivers of the nets that take memory buffers
# (flow/dxb_lr/clock_stage.tcl)
script_clock_dxb_lr := flow/dxb_lr/clock_stage.tcl

# SIGN-OFF
# The long-reach top is signed off after both grades, with its SLVT share
# held to the 20% of its freeze.
LR_SIGNOFF_STEPS := signoff-dxb_lr lr-own-checks check-final-layout-dxb_lr lr-slvt-share lr-targets \
  lr-clock-slew-bar lr-leakage lr-port-registers lr-vt-memories handoff-lr lr-own-tests lr-reset-bench
.PHONY: lr-layouts $(LR_SIGNOFF_STEPS)
lr-layouts: gds-dxb_lr

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants of dxb_lr, and its early sign-off on the
# netlist that its synthesis gives with the slow view of the release 1.0
# slice, which CI builds in minutes, where the release 1.5 slice's views
# need every released stage.
ci-function-dxb_lr: ci-designs memory-views
	$(SIGNOFF) run signoff/dxb_lr.toml --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/dxb_lr.function

ci-early-dxb_lr: memory-views
	$(MAKE) --no-print-directory synth-dxb_lr BLOCK_LIBS_dxb_lr=$(RELEASED_VIEWS)/dxb_slice_SS.lib
	$(SIGNOFF) run signoff/dxb_lr.toml --early build/dxb_lr/synth/synth.v

.PHONY: ci-function-dxb_lr ci-early-dxb_lr
ci: ci-function-dxb_lr ci-early-dxb_lr

include mk/dxb_lr_checks.mk
include mk/dxb_lr_bench.mk

include mk/dxb_lr_handoff.mk
