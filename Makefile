# The slice is laid out as in release 1.0. The top is laid out as in
# release 1.0, from the netlist of its release 1.0 sources, and release 1.1
# is patched into that routed layout from the new synthesis. Release 1.2
# adds spare cells and decap to both released layouts, release 1.3 makes
# the configuration lock from the top's spares by metal alone, release 1.4
# swaps cells of both routed layouts to higher thresholds, and release 1.5
# adds second feeds to the top's supply rails that are fed from one end, and
# release 1.6 steps the top's cells on paths from bist_en to lower
# thresholds, now that bist mode times that pin. The feed fill stage then
# closes the M3 notches of release 1.5's feeds whose V3 stands off their V2.
# RELEASED is the stage that releases 1.0 and 1.1 handed off, SPARE the one
# of release 1.2, LOCKED the one of release 1.3, THRESHOLD the one of
# release 1.4, FED the one of release 1.5, STEPPED the one of release 1.6
# and LAST the one that the hand-off takes. The slice has no rail end that
# can take a feed and meets its bist_en budget as released, so its release
# 1.5 and 1.6 layout is release 1.4's.
RELEASED_dxb_slice := final
RELEASED_dxb := patch_final
SPARE_dxb_slice := spare_final
SPARE_dxb := spare_final
LOCKED_dxb_slice := spare_final
LOCKED_dxb := lock_final
THRESHOLD_dxb_slice := vt_final
THRESHOLD_dxb := vt_final
FED_dxb_slice := vt_final
FED_dxb := feed
STEPPED_dxb_slice := vt_final
STEPPED_dxb := bist
LAST_dxb_slice := vt_final
LAST_dxb := feed_fill

include mk/grade2.mk
include tools/tools.mk
include tools/layout.mk
include mk/own.mk
include mk/reports.mk

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

LEVELS := dxb_slice dxb
# The long-reach derivative's top, set up in mk/dxb_lr.mk
LR_LEVELS := dxb_lr
STAGES := floorplan swap global stitch place clock route eco final patch patch_route patch_eco patch_final \
  spare spare_final lock lock_final vt_swap vt_final feed bist feed_fill
CORNERS := SS TT FF
MODES := func shift bist

.PHONY: FORCE ci-flow handoff
.SECONDARY:
.SECONDEXPANSION:
FORCE:

# INPUTS

# Synthesis writes each level's netlist. The top needs the slice's views,
# which come from the routed slice. The top's released stages read the
# views of the released slice, its spare and lock stages those of release
# 1.2, which are kept in a folder of their own, and its threshold and feed
# stages those of release 1.4.
NETLIST_dxb_slice ?= build/dxb_slice/synth/synth.v
NETLIST_dxb ?= build/dxb/start/synth.v
SYNTH_dxb_slice ?= synth-dxb_slice
SYNTH_dxb ?= synth-dxb-start
view_files = $(2)/$(1).lef $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib)
views = $(call view_files,$(1),build/$(1)/abstract)
RELEASED_VIEWS := build/dxb_slice/released
SPARE_SLICE_VIEWS := build/dxb_slice/release_1.2
BLOCK_VIEWS_dxb_slice :=
BLOCK_VIEWS_dxb := $(call view_files,dxb_slice,$(RELEASED_VIEWS))
SPARE_VIEWS_dxb := $(call view_files,dxb_slice,$(SPARE_SLICE_VIEWS))
LAST_VIEWS_dxb := $(call views,dxb_slice)
SPARE_STAGES := spare spare_final lock lock_final
VT_STAGES := vt_swap vt_final
LATE_STAGES := $(VT_STAGES) feed bist feed_fill
SLICE_VIEWS = $(if $(filter $(SPARE_STAGES),$(1)),$(SPARE_SLICE_VIEWS),$(if $(filter $(LATE_STAGES),$(1)),build/dxb_slice/abstract,$(RELEASED_VIEWS)))

COMMON_SCRIPTS := flow/common/setup.tcl flow/common/procs.tcl
# $(call flow_sdc,LEVEL,STAGE) and $(call scene_sdc,LEVEL,STAGE,MODE): a
# released stage reads the constraints that it was laid out or judged in,
# kept under constraints/released, and any other stage the level's own.
# $(call released_sdc,LEVEL,MODE) is a mode's constraints as released, which
# the released slice hand-off constraints are also written from.
# Release 3.0 of dxb_lr was laid out with a quarter of clk_core on bist_en,
# and the released threshold and feed stages were judged with bist_en held
# at 1 in bist mode.
flow_sdc = $(if $(filter $(2),$(RELEASED_FLOW_STAGES_$(1))),constraints/released/$(1)/flow.sdc,constraints/$(1)/flow.sdc)
mode_sdc = constraints/$(1)/$(2).sdc
RELEASED_SCENE_LEVELS := dxb_slice dxb dxb_slice_g2 dxb_g2 dxb_lr
RELEASED_SCENE_STAGES := vt_swap vt_final feed
released_sdc = $(if $(and $(filter bist,$(2)),$(filter $(1),$(RELEASED_SCENE_LEVELS))),$\
  constraints/released/$(1)/bist.sdc,$(call mode_sdc,$(1),$(2)))
scene_sdc = $(if $(filter $(2),$(RELEASED_SCENE_STAGES)),$(call released_sdc,$(1),$(3)),$(call mode_sdc,$(1),$(3)))

# STAGES

# A stage's directory is build/LEVEL/STAGE. Its inputs.sha holds a hash of
# the content of everything that the stage reads, and is rewritten only when
# that changes, so a stage runs again only on a real change.
script_floorplan := floorplan.tcl
script_swap := scan_swap.tcl
script_global := global_place.tcl
script_stitch := scan_stitch.tcl
script_place := detail_place.tcl
script_clock := clock.tcl
script_route := route.tcl
script_eco := eco.tcl
script_final := final.tcl
script_patch := patch.tcl
script_patch_route := patch_route.tcl
script_patch_eco := patch_eco.tcl
script_patch_final := final.tcl
script_spare := spare.tcl
script_spare_final := spare_final.tcl
script_lock := metal.tcl
script_lock_final := metal_final.tcl
script_vt_swap := vt_swap.tcl
script_vt_final := vt_final.tcl
script_feed := feed.tcl
script_bist := bist_eco.tcl
script_feed_fill := feed_fill.tcl
previous_swap := floorplan
previous_global := swap
previous_stitch := global
previous_place := stitch
previous_clock := place
previous_route := clock
previous_eco := route
previous_final := eco
previous_patch := final
previous_patch_route := patch
previous_patch_eco := patch_route
previous_patch_final := patch_eco
previous_spare_dxb_slice := $(RELEASED_dxb_slice)
previous_spare_dxb := $(RELEASED_dxb)
previous_spare_final := spare
previous_lock := spare_final
previous_lock_final := lock
previous_vt_swap_dxb_slice := $(LOCKED_dxb_slice)
previous_vt_swap_dxb := $(LOCKED_dxb)
previous_vt_final := vt_swap
previous_feed := vt_final
previous_bist_dxb := $(FED_dxb)
previous_feed_fill := bist

# RELEASE 1.1 PATCH
PATCH_NETLIST_dxb := build/dxb/synth_1.1/synth.v
PATCH_INPUTS := flow/common/patch_procs.tcl scripts/eco/patch_cones.py scripts/own/netlist.py

# RELEASE 1.2 SPARE CELLS
SPARE_INPUTS := flow/common/patch_procs.tcl scripts/eco/spare_sites.py

# RELEASE 1.3 METAL PATCH
LOCK_PATCH_LIST := flow/dxb/lock_patch.txt
LOCK_INPUTS := flow/common/patch_procs.tcl scripts/own/patch_list.py $(LOCK_PATCH_LIST)

# RELEASE 1.4 THRESHOLD SWAPS
# Each level's swaps are timed in every mode's constraints. The slice's
# cells next to its ports are judged once more in the flat design, under
# release 1.3's top, before its final stage.
vt_inputs = flow/common/scenes.tcl flow/common/vt_procs.tcl scripts/eco/vt_masters.py scripts/own/leakage.py \
  scripts/own/netlist.py \
  $(foreach mode,$(MODES),$(call scene_sdc,$(1),$(2),$(mode)))
VT_JUDGMENT_dxb_slice := $(foreach mode,$(MODES),build/dxb_slice/vt_swap/flat_$(mode).tsv)
VT_JUDGMENT_dxb :=

# RELEASE 1.5 SUPPLY FEEDS
# The free rail ends that the survey of release 1.4's layout selected, and
# the scripts that place a stack on each and check it.
FEED_ENDS = flow/$(1)/feed_ends.tsv
FEED_INPUTS = $(call FEED_ENDS,$(1)) flow/common/feed_procs.tcl scripts/eco/rail_feeds.py scripts/eco/rails.py scripts/own/layout.py
# The feed fill reads the feed stage's plan again (flow/common/feed_fill.tcl)
FEED_PLAN = build/$(1)/$(FED_$(1))/plan.tsv
FILL_INPUTS = $(call FEED_PLAN,$(1)) flow/common/feed_procs.tcl scripts/eco/rail_feeds.py scripts/eco/rails.py scripts/own/layout.py

# A level may run a stage from a script of its own
stage_script = $(or $(script_$(2)_$(1)),flow/common/$(script_$(2)))

level_of = $(firstword $(subst /, ,$(1)))
stage_of = $(lastword $(subst /, ,$(1)))
previous = $(or $(previous_$(2)_$(1)),$(previous_$(2)))
previous_database = build/$(1)/$(call previous,$(1),$(2))/$(1).odb
previous_spef = build/$(1)/$(if $(filter vt_final,$(2)),$(call previous,$(1),vt_swap),$(call previous,$(1),$(2)))/$(1).spef

stage_prerequisites = $(if $(call previous,$(1),$(2)),$(call previous_database,$(1),$(2)),$(SYNTH_$(1)) $(BLOCK_VIEWS_$(1))) \
  $(if $(filter patch,$(2)),$(PATCH_NETLIST_$(1))) \
  $(if $(filter $(SPARE_STAGES),$(2)),$(SPARE_VIEWS_$(1))) \
  $(if $(filter $(LATE_STAGES),$(2)),$(LAST_VIEWS_$(1)) $(call previous_spef,$(1),$(2))) \
  $(if $(filter bist,$(2)),$(BIST_VIEWS_$(1))) \
  $(if $(filter feed_fill,$(2)),build/$(1)/$(FED_$(1))/$(1).odb) \
  $(if $(filter vt_final,$(2)),$(VT_JUDGMENT_$(1)))
stage_inputs = $(COMMON_SCRIPTS) flow/$(1)/setup.tcl $(call stage_script,$(1),$(2)) $(call flow_sdc,$(1),$(2)) \
  $(if $(filter clock eco patch spare lock,$(2)),flow/$(1)/$(2).tcl) \
  $(if $(filter lock_final,$(2)),flow/$(1)/lock.tcl) \
  $(if $(filter patch,$(2)),$(PATCH_INPUTS) $(PATCH_NETLIST_$(1))) \
  $(if $(filter patch_eco,$(2)),flow/common/patch_procs.tcl) \
  $(if $(filter spare,$(2)),$(SPARE_INPUTS)) \
  $(if $(filter lock,$(2)),$(LOCK_INPUTS)) \
  $(if $(filter $(SPARE_STAGES),$(2)),$(SPARE_VIEWS_$(1))) \
  $(if $(filter $(LATE_STAGES),$(2)),$(call vt_inputs,$(1),$(2)) $(LAST_VIEWS_$(1)) $(call previous_spef,$(1),$(2))) \
  $(if $(filter bist,$(2)),$(BIST_VIEWS_$(1))) \
  $(if $(filter vt_final,$(2)),$(VT_JUDGMENT_$(1))) \
  $(if $(filter feed,$(2)),$(call FEED_INPUTS,$(1))) \
  $(if $(filter feed_fill,$(2)),$(call FILL_INPUTS,$(1))) \
  $(call G2_FLOW_INPUTS,$(1)) $(LEVEL_INPUTS_$(1)) $(LEVEL_INPUTS_$(1)_$(2)) \
  $(if $(call previous,$(1),$(2)),$(call previous_database,$(1),$(2)),flow/$(1)/floorplan.tcl $(NETLIST_$(1)) $(BLOCK_VIEWS_$(1)))

define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/%/inputs.sha: $$(call stage_prerequisites,$$(call level_of,$$*),$$(call stage_of,$$*)) FORCE
	$(call update_stamp,$(call stage_inputs,$(call level_of,$*),$(call stage_of,$*)),$(PNR_STAMP))

# Each stage writes LEVEL.odb for the flow and LEVEL.def for other tools.
build/%.odb: build/$$(dir $$*)inputs.sha
	@echo "$(call level_of,$*) $(call stage_of,$(dir $*)): running"
	@start=$$(date +%s); \
	LEVEL=$(call level_of,$*) STAGE=$(call stage_of,$(dir $*)) \
	FROM_STAGE=$(call previous,$(call level_of,$*),$(call stage_of,$(dir $*))) \
	SLICE_VIEWS=$(call SLICE_VIEWS,$(call stage_of,$(dir $*))) \
	NETLIST=$(NETLIST_$(call level_of,$*)) SDC_FILE=$(call flow_sdc,$(call level_of,$*),$(call stage_of,$(dir $*))) \
	$(foreach mode,$(MODES),SCENE_SDC_$(mode)=$(call scene_sdc,$(call level_of,$*),$(call stage_of,$(dir $*)),$(mode))) \
	PATCH_NETLIST=$(PATCH_NETLIST_$(call level_of,$*)) PYTHON=$(PYTHON) \
	FEED_ENDS=$(call FEED_ENDS,$(call level_of,$*)) FEED_PLAN=$(call FEED_PLAN,$(call level_of,$*)) FEED_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$(call level_of,$*))" \
	FLAT_JUDGMENT="$(if $(filter vt_final,$(call stage_of,$(dir $*))),$(VT_JUDGMENT_$(call level_of,$*)))" \
	START_SPEF=$(if $(filter $(LATE_STAGES),$(call stage_of,$(dir $*))),$(call previous_spef,$(call level_of,$*),$(call stage_of,$(dir $*)))) \
	THREADS=$(PNR_THREADS) $(PNR) $(call stage_script,$(call level_of,$*),$(call stage_of,$(dir $*))) \
	  > $(dir $@)run.log 2>&1 || { tail -25 $(dir $@)run.log; exit 1; }; \
	echo "$(call level_of,$*) $(call stage_of,$(dir $*)): done in $$(( $$(date +%s) - start )) s"

build/%.def: build/%.odb ;

# The final stage writes the netlist and the extracted wires beside its
# database.
$(foreach level,$(LEVELS),$(foreach stage,$(sort final $(RELEASED_$(level)) $(SPARE_$(level)) $(LOCKED_$(level)) $(THRESHOLD_$(level)) $(FED_$(level)) $(STEPPED_$(level)) $(LAST_$(level))),$(eval build/$(level)/$(stage)/$(level).v build/$(level)/$(stage)/$(level).spef: build/$(level)/$(stage)/$(level).odb ;)))
$(foreach level,$(G2_LEVELS),$(foreach stage,$(sort final $(PRESWAP_$(level)) $(PREBIST_$(level)) $(LAST_$(level))),$(eval build/$(level)/$(stage)/$(level).v build/$(level)/$(stage)/$(level).spef: build/$(level)/$(stage)/$(level).odb ;)))
build/dxb_slice/vt_swap/dxb_slice.v build/dxb_slice/vt_swap/port_cells.txt: build/dxb_slice/vt_swap/dxb_slice.odb ;
build/dxb_slice_g2/vt_swap/dxb_slice_g2.v build/dxb_slice_g2/vt_swap/port_cells.txt: build/dxb_slice_g2/vt_swap/dxb_slice_g2.odb ;

# The slice's swapped cells next to its ports in the flat design, in each
# mode at SS: grade 1's under release 1.3's top, grade 2's under the grade 2
# top before its swaps, counting the port budgets from flat timing's named
# register.
# $(call vt_judgment_rule,LEVEL,START,TOP_LEVEL,TOP_STAGE,REFERENCE)
define vt_judgment_rule
$(VT_JUDGMENT_$(1)) &: build/$(1)/vt_swap/$(1).v build/$(1)/vt_swap/port_cells.txt build/$(1)/$(2)/$(1).spef \
  $(addprefix build/$(3)/$(4)/$(3).,v spef) flow/common/procs.tcl scripts/own/flat_timing.tcl scripts/own/session.tcl \
  $(5) $(foreach mode,$(MODES),$(call scene_sdc,$(3),vt_swap,$(mode)))
	@$$(foreach mode,$$(MODES),CORNER=SS MODE=$$(mode) CHECK=cells CELLS=build/$(1)/vt_swap/port_cells.txt \
	  REPORT=build/$(1)/vt_swap/flat_$$(mode).tsv TOP=$(call design_of,$(3)) BLOCK=$(call design_of,$(1)) \
	  THREADS=$$(PNR_THREADS) NETLISTS="build/$(1)/vt_swap/$(1).v build/$(3)/$(4)/$(3).v" \
	  SDC_FILE=$$(call scene_sdc,$(3),vt_swap,$$(mode)) $(if $(5),PORT_REFERENCE=$(5)) \
	  TOP_SPEF=build/$(3)/$(4)/$(3).spef BLOCK_SPEF=build/$(1)/$(2)/$(1).spef \
	  $$(PNR) scripts/own/flat_timing.tcl > build/$(1)/vt_swap/flat_$$(mode).log 2>&1 \
	  || { tail -5 build/$(1)/vt_swap/flat_$$(mode).log; exit 1; }; \
	  grep -h '^flat timing' build/$(1)/vt_swap/flat_$$(mode).log | tail -1;)
endef
$(eval $(call vt_judgment_rule,dxb_slice,$(LOCKED_dxb_slice),dxb,$(LOCKED_dxb),))
$(eval $(call vt_judgment_rule,dxb_slice_g2,$(PRESWAP_dxb_slice_g2),dxb_g2,$(PRESWAP_dxb_g2),$(G2_PORT_REFERENCE)))
build/%/place/placed.v: build/%/place/$$*.odb ;

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage)/$(level).odb)))
$(foreach level,$(G2_LEVELS),$(foreach stage,$(G2_STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage)/$(level).odb)))
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level))) \
  $(foreach level,$(G2_LEVELS),$(foreach stage,$(G2_STAGES),$(stage)-$(level)))

# GDS

# The final DEF is streamed with the platform's layer map, and each cell
# takes its layout from the slice's GDS or the library's. The kit's
# memories have no layout and stay empty cells.
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The top's spare and lock stages take the slice's layout of release 1.2,
# and its threshold stages that of release 1.4.
MACRO_LEFS_dxb_slice := $(PLATFORM)/lef/fakeram_32x46.lef $(PLATFORM)/lef/fakeregfile_32x46.lef
MACRO_LEFS_dxb := $(PLATFORM)/lef/fakeram_256x64.lef build/dxb_slice/abstract/dxb_slice.lef
SPARE_MACRO_LEFS_dxb := $(PLATFORM)/lef/fakeram_256x64.lef $(SPARE_SLICE_VIEWS)/dxb_slice.lef
BLOCK_GDS_dxb_slice :=
BLOCK_GDS_dxb := build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.gds
SPARE_BLOCK_GDS_dxb := $(SPARE_SLICE_VIEWS)/dxb_slice.gds
stage_macro_lefs = $(or $(if $(filter $(SPARE_STAGES),$(2)),$(SPARE_MACRO_LEFS_$(1))),$(MACRO_LEFS_$(1)))
stage_block_gds = $(if $(filter $(SPARE_STAGES),$(2)),$(SPARE_BLOCK_GDS_$(1)),$\
  $(if $(filter bist,$(2)),$(or $(BIST_BLOCK_GDS_$(1)),$(BLOCK_GDS_$(1))),$(BLOCK_GDS_$(1))))

build/%.gds: build/%.def flow/common/stream.py $$(call stage_block_gds,$$(notdir $$*),$$(call stage_of,$$(dir $$*)))
	@level=$(notdir $*); start=$$(date +%s); \
	klayout -zz -r flow/common/stream.py -rd design=$(call design_of,$(notdir $*)) -rd def_file=$< -rd output=$@ \
	  -rd technology_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lef_files="$(CELL_LEFS) $(call stage_macro_lefs,$(notdir $*),$(call stage_of,$(dir $*)))" \
	  -rd gds_files="$(call stage_block_gds,$(notdir $*),$(call stage_of,$(dir $*))) $(CELL_GDS)" > $(dir $@)stream.log 2>&1 \
	  || { tail -25 $(dir $@)stream.log; exit 1; }; \
	echo "$$level gds: done in $$(( $$(date +%s) - start )) s"

$(foreach level,$(LEVELS) $(G2_LEVELS),$(eval gds-$(level): build/$(level)/$(LAST_$(level))/$(level).gds))
.PHONY: $(foreach level,$(LEVELS) $(G2_LEVELS),gds-$(level))

# The layers of the top's GDS that release 1.3 changed against release
# 1.2's, which must be metal and via layers alone.
GDS_LAYERS := build/dxb/$(LOCKED_dxb)/gds_layers.txt

$(GDS_LAYERS): build/dxb/$(SPARE_dxb)/dxb.gds build/dxb/$(LOCKED_dxb)/dxb.gds scripts/eco/gds_layers.py
	@$(PYTHON) scripts/eco/gds_layers.py --before $< --after build/dxb/$(LOCKED_dxb)/dxb.gds \
	  --names $(PLATFORM)/KLayout/asap7.lyp --output $@ > $(@D)/gds_layers.log 2>&1 \
	  || { tail -20 $(@D)/gds_layers.log; exit 1; }
	@tail -1 $@

gds-layers: $(GDS_LAYERS)
.PHONY: gds-layers

# The layers of each level's GDS that release 1.4 changed against release
# 1.3's, which must be the threshold implants alone, with the swaps by kind.
# Each placed cell, the slice's inside the top included, must keep its place,
# orientation and function.
GDS_MASKS_OUT ?= build/own/gds_masks
GDS_MASKS_BEFORE_dxb_slice ?= build/dxb_slice/$(LOCKED_dxb_slice)/dxb_slice.gds
GDS_MASKS_BEFORE_dxb ?= build/dxb/$(LOCKED_dxb)/dxb.gds
GDS_MASKS_AFTER_dxb_slice ?= build/dxb_slice/$(THRESHOLD_dxb_slice)/dxb_slice.gds
GDS_MASKS_AFTER_dxb ?= build/dxb/$(THRESHOLD_dxb)/dxb.gds

# $(call gds_masks,BEFORE,AFTER,REPORT) compares two streams of one level.
gds_masks = $(PYTHON) scripts/eco/gds_masks.py --before $(1) --after $(2) \
  --names $(PLATFORM)/KLayout/asap7.lyp --output $(3)

$(GDS_MASKS_OUT)/%/gds_masks.txt: $$(GDS_MASKS_BEFORE_$$*) $$(GDS_MASKS_AFTER_$$*) scripts/eco/gds_masks.py scripts/eco/gds_reading.py
	@mkdir -p $(@D)
	@$(call gds_masks,$(GDS_MASKS_BEFORE_$*),$(GDS_MASKS_AFTER_$*),$@.new) > $(@D)/gds_masks.log 2>&1 \
	  || { tail -20 $(@D)/gds_masks.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

gds-masks: $(foreach level,$(LEVELS),$(GDS_MASKS_OUT)/$(level)/gds_masks.txt)
.PHONY: gds-masks

# VIEWS

# Each corner's timing view is written from the final layout and its
# extracted wires, in a session of its own with only that corner's
# libraries, and from the flow's constraints without port drivers, which the
# view would otherwise count into every arc.
# The stamp has a rule of its own for each folder, since the stage stamps'
# pattern would otherwise take it in a clean build. The released slice's
# views are kept apart, for the top's released stages and the release
# checks.
# $(call views_rule,LEVEL,STAGE,FOLDER)
define views_rule
$(3)/inputs.sha: build/$(1)/$(2)/$(1).odb FORCE
	$$(call update_stamp,$$< build/$(1)/$(2)/$(1).spef $$(COMMON_SCRIPTS) flow/$(1)/setup.tcl flow/common/abstract.tcl \
	  $$(call flow_sdc,$(1),$(2)) $$(LAST_VIEWS_$(1)),$$(PNR_STAMP))

$(call view_files,$(1),$(3)) &: $(3)/inputs.sha $$(LAST_VIEWS_$(1))
	@start=$$$$(date +%s); \
	for corner in $(CORNERS); do \
	  LEVEL=$(1) STAGE=abstract FROM_STAGE=$(2) CORNER=$$$$corner DXB_VIEW_SDC=1 VIEW_DIR=$(3) \
	  SDC_FILE=$(call flow_sdc,$(1),$(2)) THREADS=$(PNR_THREADS) \
	  $(PNR) flow/common/abstract.tcl > $(3)/run_$$$$corner.log 2>&1 \
	    || { tail -25 $(3)/run_$$$$corner.log; exit 1; }; \
	done; \
	echo "$(1) views of $(2): done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach level,$(LEVELS) $(G2_LEVELS),$(eval $(call views_rule,$(level),$(LAST_$(level)),build/$(level)/abstract)))
$(eval $(call views_rule,dxb_slice,$(RELEASED_dxb_slice),$(RELEASED_VIEWS)))
$(eval $(call views_rule,dxb_slice,$(SPARE_dxb_slice),$(SPARE_SLICE_VIEWS)))
$(eval $(call views_rule,dxb_slice_g2,$(PRESWAP_dxb_slice_g2),$(G2_SLICE_VIEWS)))
$(eval $(call views_rule,dxb,$(FED_dxb),build/dxb/release_1.5))
$(eval $(call views_rule,dxb,$(STEPPED_dxb),build/dxb/release_1.6))
$(eval $(call views_rule,dxb_g2,$(PREBIST_dxb_g2),build/dxb_g2/release_2.0))
$(eval $(call views_rule,dxb_slice_g2,$(PREBIST_dxb_slice_g2),$(G2_SLICE_RELEASE_VIEWS)))

$(foreach level,$(LEVELS) $(G2_LEVELS),$(eval abstract-$(level): $(call views,$(level))))
.PHONY: $(foreach level,$(LEVELS) $(G2_LEVELS),abstract-$(level))

# HAND-OFF

# Every view of both levels, as chip integration takes them: layout,
# abstract, timing per corner, netlist, extracted wires per corner and the
# constraints of each mode. ASAP7 has one set of extraction rules, so the
# three SPEF files of a level hold the same extraction.
HANDOFF := build/handoff
handoff_files = $(addprefix $(or $(2),$(HANDOFF))/$(1)/,$(1).gds $(1).lef $(1).v \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(MODES),$(1)_$(mode).sdc))

# $(call handoff_copies,FOLDER) copies each level's final layout, netlist,
# extraction and views into FOLDER/LEVEL.
define handoff_copies
$(1)/%.gds: build/$$$$(notdir $$$$*)/$$$$(LAST_$$$$(notdir $$$$*))/$$$$(notdir $$$$*).gds ; @mkdir -p $$(@D) && cp $$< $$@
$(1)/%.lef: build/$$$$(notdir $$$$*)/abstract/$$$$(notdir $$$$*).lef ; @mkdir -p $$(@D) && cp $$< $$@
$(1)/%.lib: build/$$$$(call level_of,$$$$*)/abstract/$$$$(notdir $$$$*).lib ; @mkdir -p $$(@D) && cp $$< $$@
$(1)/%.v: build/$$$$(notdir $$$$*)/$$$$(LAST_$$$$(notdir $$$$*))/$$$$(notdir $$$$*).v ; @mkdir -p $$(@D) && cp $$< $$@
$(1)/%.spef: build/$$$$(call level_of,$$$$*)/$$$$(LAST_$$$$(call level_of,$$$$*))/$$$$(call level_of,$$$$*).spef ; @mkdir -p $$(@D) && cp $$< $$@
endef
$(eval $(call handoff_copies,$(HANDOFF)))

# VIRUS ACTIVITY
# The switching activity of the virus window on the final netlists, from the
# run that the whole-block IR check reads: the whole block for the top, and
# each slice copy apart for the slice.
HANDOFF_ACTIVITY := $(HANDOFF)/dxb/dxb_virus.saif $(foreach copy,0 1 2 3,$(HANDOFF)/dxb_slice/dxb_slice_virus_u_slice$(copy).saif)

$(HANDOFF_ACTIVITY) &: build/activity/dxb_virus.vcd scripts/vcd_to_saif.py
	@mkdir -p $(HANDOFF)/dxb $(HANDOFF)/dxb_slice
	$(PYTHON) scripts/vcd_to_saif.py $< --scope dxb_tb.dut=$(HANDOFF)/dxb/dxb_virus.saif --design dxb_tb.dut=dxb \
	  $(foreach copy,0 1 2 3,--scope dxb_tb.dut.u_slice$(copy)=$(HANDOFF)/dxb_slice/dxb_slice_virus_u_slice$(copy).saif \
	  --design dxb_tb.dut.u_slice$(copy)=dxb_slice)

$(HANDOFF)/%_masks.txt: $$(GDS_FEEDS_OUT)/$$(notdir $$*)/gds_feeds.txt ; @mkdir -p $(@D) && cp $< $@

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)) $(HANDOFF)/$(level)/$(level)_masks.txt) $(HANDOFF_ACTIVITY) \
  handoff-check-sdc handoff-check-activity
	@echo "hand-off views in $(HANDOFF)"

include mk/handoff.mk
include mk/grade2_handoff.mk
include mk/grade2_bars.mk

# TIMING

# Timing of a stage in every mode, from each mode's own constraints: at the
# slow corner on placed wires, and at the slow and fast corners from the
# clock tree on, with extracted wires once routed.
TIMING_STAGE ?= place

timing-%: build/%/$(TIMING_STAGE)/$$*.odb
	@for mode in $(MODES); do \
	  LEVEL=$* STAGE=timing FROM_STAGE=$(TIMING_STAGE) SDC_FILE=$(call mode_sdc,$*,$$mode) \
	  THREADS=$(PNR_THREADS) $(PNR) flow/common/report_timing.tcl \
	    > build/$*/$(TIMING_STAGE)/timing_$$mode.log 2>&1 \
	    || { tail -25 build/$*/$(TIMING_STAGE)/timing_$$mode.log; exit 1; }; \
	  echo "$* $(TIMING_STAGE) $$mode: $$(grep -E '^(SS|FF) (setup|hold):' build/$*/$(TIMING_STAGE)/timing_$$mode.log | tr '\n' ' ')"; \
	done

# PICTURES

# The top is drawn wider, since at 800 pixels its cells fall below the size
# at which they are drawn at all.
PICTURE_WIDTH_dxb_slice := 800
PICTURE_WIDTH_dxb := 1200

picture-%: runs/pictures/%.png
	@echo "wrote $<"

runs/pictures/%.png: build/%/$$(LAST_$$*)/$$*.def flow/common/picture.tcl flow/common/read_layout.tcl
	@mkdir -p $(@D)
	@LEVEL=$* DEF=$< PICTURE=$@ WIDTH=$(PICTURE_WIDTH_$*) \
	BLOCK_LEFS="$(MACRO_LEFS_$*)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > build/$*/$(LAST_$*)/picture.log 2>&1 \
	  || { tail -25 build/$*/$(LAST_$*)/picture.log; exit 1; }

# The cells that release 1.1 added to the top, highlighted on its final
# layout.
runs/pictures/dxb_patch.png: build/dxb/patch_final/dxb.def flow/common/patch_picture.tcl flow/common/boxes_picture.py flow/common/read_layout.tcl
	@mkdir -p $(@D)
	@DEF=$< BOXES=build/dxb/patch_final/patch_boxes.txt BLOCK_LEFS="$(MACRO_LEFS_dxb)" \
	RELEASED=build/dxb/patch/released.txt \
	openroad -no_splash -exit flow/common/patch_picture.tcl > build/dxb/patch_final/patch_picture.log 2>&1 \
	  || { tail -25 build/dxb/patch_final/patch_picture.log; exit 1; }
	@grep '^picture:' build/dxb/patch_final/patch_picture.log
	@klayout -zz -r flow/common/boxes_picture.py -rd boxes=build/dxb/patch_final/patch_boxes.txt \
	  -rd picture=$@ -rd width=1200 >> build/dxb/patch_final/patch_picture.log 2>&1 \
	  || { tail -25 build/dxb/patch_final/patch_picture.log; exit 1; }

# The spare clusters and decap of release 1.2 on each level's final layout.
runs/pictures/%_spares.png: build/%/$$(LAST_$$*)/$$*.def flow/common/spare_picture.tcl flow/common/boxes_picture.py flow/common/read_layout.tcl
	@mkdir -p $(@D)
	@DEF=$< BOXES=build/$*/$(LAST_$*)/spare_boxes.txt BLOCK_LEFS="$(MACRO_LEFS_$*)" \
	openroad -no_splash -exit flow/common/spare_picture.tcl > build/$*/$(LAST_$*)/spare_picture.log 2>&1 \
	  || { tail -25 build/$*/$(LAST_$*)/spare_picture.log; exit 1; }
	@grep '^picture:' build/$*/$(LAST_$*)/spare_picture.log
	@klayout -zz -r flow/common/boxes_picture.py -rd boxes=build/$*/$(LAST_$*)/spare_boxes.txt \
	  -rd picture=$@ -rd width=$(PICTURE_WIDTH_$*) >> build/$*/$(LAST_$*)/spare_picture.log 2>&1 \
	  || { tail -25 build/$*/$(LAST_$*)/spare_picture.log; exit 1; }

# The configuration lock of release 1.3 on the top's layout of that
# release: the spares that it used and its wires.
runs/pictures/dxb_lock.png: build/dxb/$(LOCKED_dxb)/dxb.def $(LOCK_PATCH_LIST) scripts/own/patch_list.py \
  scripts/own/layout.py flow/common/metal_picture.tcl flow/common/metal_wires.py flow/common/boxes_picture.py \
  flow/common/read_layout.tcl
	@mkdir -p $(@D)
	@$(PYTHON) scripts/own/patch_list.py $(LOCK_PATCH_LIST) --used-spares build/dxb/$(LOCKED_dxb)/lock_used_spares.txt
	@DEF=$< BOXES=build/dxb/$(LOCKED_dxb)/lock_boxes.txt BLOCK_LEFS="$(SPARE_MACRO_LEFS_dxb)" \
	USED_SPARES=build/dxb/$(LOCKED_dxb)/lock_used_spares.txt \
	openroad -no_splash -exit flow/common/metal_picture.tcl > build/dxb/$(LOCKED_dxb)/lock_picture.log 2>&1 \
	  || { tail -25 build/dxb/$(LOCKED_dxb)/lock_picture.log; exit 1; }
	@$(PYTHON) flow/common/metal_wires.py --def $< --patch-list $(LOCK_PATCH_LIST) \
	  --boxes build/dxb/$(LOCKED_dxb)/lock_boxes.txt >> build/dxb/$(LOCKED_dxb)/lock_picture.log \
	  || { tail -25 build/dxb/$(LOCKED_dxb)/lock_picture.log; exit 1; }
	@grep '^picture:' build/dxb/$(LOCKED_dxb)/lock_picture.log
	@klayout -zz -r flow/common/boxes_picture.py -rd boxes=build/dxb/$(LOCKED_dxb)/lock_boxes.txt \
	  -rd picture=$@ -rd width=$(PICTURE_WIDTH_dxb) >> build/dxb/$(LOCKED_dxb)/lock_picture.log 2>&1 \
	  || { tail -25 build/dxb/$(LOCKED_dxb)/lock_picture.log; exit 1; }

picture-lock: runs/pictures/dxb_lock.png
.PHONY: picture-lock

# The standard cells of each level's final layout coloured by threshold
# flavour. The top draws each slice with the slice's own cells, from the box
# list that the slice's picture writes.
THRESHOLD_BLOCKS_dxb := dxb_slice build/dxb_slice/$(LAST_dxb_slice)/threshold_boxes.txt

runs/pictures/dxb_thresholds.png: runs/pictures/dxb_slice_thresholds.png

runs/pictures/%_thresholds.png: build/%/$$(LAST_$$*)/$$*.def flow/common/threshold_picture.tcl \
  flow/common/boxes_picture.py flow/common/read_layout.tcl
	@mkdir -p $(@D)
	@DEF=$< BOXES=build/$*/$(LAST_$*)/threshold_boxes.txt BLOCK_LEFS="$(MACRO_LEFS_$*)" \
	BLOCK_BOXES="$(THRESHOLD_BLOCKS_$*)" \
	openroad -no_splash -exit flow/common/threshold_picture.tcl > build/$*/$(LAST_$*)/threshold_picture.log 2>&1 \
	  || { tail -25 build/$*/$(LAST_$*)/threshold_picture.log; exit 1; }
	@grep '^picture:' build/$*/$(LAST_$*)/threshold_picture.log
	@klayout -zz -r flow/common/boxes_picture.py -rd boxes=build/$*/$(LAST_$*)/threshold_boxes.txt \
	  -rd picture=$@ -rd width=$(PICTURE_WIDTH_$*) >> build/$*/$(LAST_$*)/threshold_picture.log 2>&1 \
	  || { tail -25 build/$*/$(LAST_$*)/threshold_picture.log; exit 1; }

picture-thresholds: $(foreach level,$(LEVELS),runs/pictures/$(level)_thresholds.png)
.PHONY: picture-thresholds

picture-spares: $(foreach level,$(LEVELS),runs/pictures/$(level)_spares.png)
picture-patch: runs/pictures/dxb_patch.png
.PHONY: picture-patch picture-spares

# CHECKS
check-layout-%: build/%/place/$$*.odb
	@LEVEL=$* STAGE=check FROM_STAGE=place THREADS=$(PNR_THREADS) $(PNR) scripts/check_layout.tcl

# CI runs the slice of each grade through placement with its chains and
# checks it.
ci-flow: place-dxb_slice check-layout-dxb_slice place-dxb_slice_g2 check-layout-dxb_slice_g2

# MEMORY POWER VIEWS
# Sign-off reads the memories through copies of the kit's views whose
# placeholder power is zero, so that each memory draws the specification's
# estimate alone.
MEMORY_VIEWS := $(foreach macro,fakeram_32x46 fakeregfile_32x46 fakeram_256x64,build/views/$(macro).lib)

build/views/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/memory_power_view.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/memory_power_view.py $< $@

memory-views: $(MEMORY_VIEWS)
.PHONY: memory-views

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants of each level, the slice through placement with its
# chains, the placed slice proved against the RTL, and the early sign-off of
# each level: the slice on its placed layout, the top on its netlist. Grade
# 2's levels follow, the top on the netlist that its synthesis gives with
# the routed grade 2 slice's slow view.
SIGNOFF ?= signoff
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-designs ci-function-dxb_slice ci-function-dxb ci-early-dxb_slice ci-early-dxb \
  ci-function-dxb_slice_g2 ci-function-dxb_g2 ci-early-dxb_slice_g2 ci-early-dxb_g2

ci-designs:
	$(PYTHON) scripts/gen_designs.py --check

# A static pattern, since make skips implicit rules for phony targets
ci-function-dxb_slice ci-function-dxb ci-function-dxb_slice_g2 ci-function-dxb_g2: ci-function-%: ci-designs memory-views
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/$*.function

ci-early-dxb_slice: place-dxb_slice memory-views
	$(SIGNOFF) run signoff/dxb_slice.toml --early build/dxb_slice/place/dxb_slice.def

ci-early-dxb: synth-dxb memory-views
	$(SIGNOFF) run signoff/dxb.toml --early build/dxb/synth/synth.v

ci-early-dxb_slice_g2: place-dxb_slice_g2 memory-views
	$(SIGNOFF) run signoff/dxb_slice_g2.toml --early build/dxb_slice_g2/place/dxb_slice_g2.def

ci-early-dxb_g2: synth-dxb_g2 memory-views
	$(SIGNOFF) run signoff/dxb_g2.toml --early build/dxb_g2/synth/synth.v

ci: ci-function-dxb_slice ci-function-dxb ci-flow equiv-dxb_slice ci-early-dxb_slice ci-early-dxb \
  ci-function-dxb_slice_g2 ci-function-dxb_g2 equiv-dxb_slice_g2 ci-early-dxb_slice_g2 ci-early-dxb_g2

# RELEASES
# Each released start is rebuilt from committed files and must equal its
# release byte for byte: the slice's release 1.0 views, which releases 1.0
# and 1.1 shipped, release 1.0's routed top, from which release 1.1 is
# patched, release 1.1's routed top, to which release 1.2 adds spares, and
# release 1.2's routed top and slice views, on which release 1.3 is made by
# metal alone, and release 1.3's routed top, whose cells release 1.4 swaps
# to higher thresholds, with the same slice views. Release 1.5 is checked
# whole: both levels' final layouts, netlists, parasitics, GDS and views,
# which every later release and speed grade must leave as they are,
# release 2.0 likewise for both grade 2 levels, and release 3.0 for DXB-LR's
# top. The slice's views of
# releases 1.0 and 1.2 each stand in a folder of their own.
RELEASED_SLICE_FILES := $(addprefix $(RELEASED_VIEWS)/,dxb_slice.gds dxb_slice.v \
  $(foreach corner,$(CORNERS),dxb_slice_$(corner).spef) $(foreach mode,$(MODES),dxb_slice_$(mode).sdc)) \
  $(call view_files,dxb_slice,$(RELEASED_VIEWS))
RELEASE_1_0 := build/dxb/final/dxb.def build/dxb/final/dxb.v $(RELEASED_SLICE_FILES)
RELEASE_1_1 := build/dxb/patch_final/dxb.def build/dxb/patch_final/dxb.v build/dxb/patch_final/dxb.spef \
  $(RELEASED_SLICE_FILES)
SPARE_SLICE_FILES := $(addprefix $(SPARE_SLICE_VIEWS)/,dxb_slice.gds dxb_slice.v \
  $(foreach corner,$(CORNERS),dxb_slice_$(corner).spef) $(foreach mode,$(MODES),dxb_slice_$(mode).sdc)) \
  $(call view_files,dxb_slice,$(SPARE_SLICE_VIEWS))
RELEASE_1_2 := $(addprefix build/dxb/$(SPARE_dxb)/dxb.,def v spef gds) $(SPARE_SLICE_FILES)
RELEASE_1_3 := $(addprefix build/dxb/$(LOCKED_dxb)/dxb.,def v spef gds) $(SPARE_SLICE_FILES)
RELEASE_1_4 := $(foreach level,$(LEVELS),$(addprefix build/$(level)/$(THRESHOLD_$(level))/$(level).,def v spef gds)) \
  $(call views,dxb_slice)
# The tops of releases 1.5, 2.0 and 3.0, and release 2.0's slice, keep their
# views in folders of their own, since each now hands off its bist stage.
RELEASE_1_5 := $(foreach level,$(LEVELS),$(addprefix build/$(level)/$(FED_$(level))/$(level).,def v spef gds)) \
  $(call views,dxb_slice) $(call view_files,dxb,build/dxb/release_1.5)
RELEASE_2_0 := $(foreach level,$(G2_LEVELS),$(addprefix build/$(level)/$(PREBIST_$(level))/$(level).,def v spef gds)) \
  $(call view_files,dxb_slice_g2,$(G2_SLICE_RELEASE_VIEWS)) $(call view_files,dxb_g2,build/dxb_g2/release_2.0)
# DXB-LR's top is set up after this file (mk/dxb_lr.mk), so its list is
# expanded at the second expansion.
RELEASE_3_0 = $(foreach level,$(LR_LEVELS),$(addprefix build/$(level)/$(PREBIST_$(level))/$(level).,def v spef gds) \
  $(call view_files,$(level),build/$(level)/release_3.0))
RELEASE_1_0_SUMS ?= release/1.0/SHA256SUMS
RELEASE_1_1_SUMS ?= release/1.1/SHA256SUMS
RELEASE_1_2_SUMS ?= release/1.2/SHA256SUMS
RELEASE_1_3_SUMS ?= release/1.3/SHA256SUMS
RELEASE_1_4_SUMS ?= release/1.4/SHA256SUMS
RELEASE_1_5_SUMS ?= release/1.5/SHA256SUMS
RELEASE_2_0_SUMS ?= release/2.0/SHA256SUMS
RELEASE_3_0_SUMS ?= release/3.0/SHA256SUMS
# Releases 1.6 and 2.1: each grade's layouts and views with the tops' and
# grade 2's slice's bist stages. The top's release 1.6 views stand in a
# folder of their own, since its hand-off takes the feed fill stage.
RELEASE_1_6 := $(foreach level,$(LEVELS),$(addprefix build/$(level)/$(STEPPED_$(level))/$(level).,def v spef gds)) \
  $(call views,dxb_slice) $(call view_files,dxb,build/dxb/release_1.6)
RELEASE_2_1 := $(foreach level,$(G2_LEVELS),$(addprefix build/$(level)/$(LAST_$(level))/$(level).,def v spef gds) $(call views,$(level)))
RELEASE_1_6_SUMS ?= release/1.6/SHA256SUMS
RELEASE_2_1_SUMS ?= release/2.1/SHA256SUMS

$(RELEASED_VIEWS)/dxb_slice.gds: build/dxb_slice/$(RELEASED_dxb_slice)/dxb_slice.gds ; @mkdir -p $(@D) && cp $< $@
$(RELEASED_VIEWS)/dxb_slice.v: build/dxb_slice/$(RELEASED_dxb_slice)/dxb_slice.v ; @mkdir -p $(@D) && cp $< $@
$(RELEASED_VIEWS)/dxb_slice_%.spef: build/dxb_slice/$(RELEASED_dxb_slice)/dxb_slice.spef ; @mkdir -p $(@D) && cp $< $@
$(SPARE_SLICE_VIEWS)/dxb_slice.gds: build/dxb_slice/$(SPARE_dxb_slice)/dxb_slice.gds ; @mkdir -p $(@D) && cp $< $@
$(SPARE_SLICE_VIEWS)/dxb_slice.v: build/dxb_slice/$(SPARE_dxb_slice)/dxb_slice.v ; @mkdir -p $(@D) && cp $< $@
$(SPARE_SLICE_VIEWS)/dxb_slice_%.spef: build/dxb_slice/$(SPARE_dxb_slice)/dxb_slice.spef ; @mkdir -p $(@D) && cp $< $@

release-check: $(sort $(RELEASE_1_0) $(RELEASE_1_1) $(RELEASE_1_2) $(RELEASE_1_3) $(RELEASE_1_4) $(RELEASE_1_5) $(RELEASE_2_0) \
  $(RELEASE_1_6) $(RELEASE_2_1)) $$(RELEASE_3_0)
	@sha256sum --check --strict $(RELEASE_1_0_SUMS)
	@sha256sum --check --strict $(RELEASE_1_1_SUMS)
	@sha256sum --check --strict $(RELEASE_1_2_SUMS)
	@sha256sum --check --strict $(RELEASE_1_3_SUMS)
	@sha256sum --check --strict $(RELEASE_1_4_SUMS)
	@sha256sum --check --strict $(RELEASE_1_5_SUMS)
	@sha256sum --check --strict $(RELEASE_2_0_SUMS)
	@sha256sum --check --strict $(RELEASE_3_0_SUMS)
	@sha256sum --check --strict $(RELEASE_1_6_SUMS)
	@sha256sum --check --strict $(RELEASE_2_1_SUMS)
	@echo "releases: the slice's views and the top's starts are those of releases 1.0, 1.1, 1.2, 1.3 and 1.4, both levels' layouts and views those of releases 1.5 and 1.6, both grade 2 levels' those of releases 2.0 and 2.1, and DXB-LR's top's those of release 3.0"

.PHONY: release-check

# SIGN-OFF
# The released starts first, since one that has drifted stops the run before
# the spare stages. Then every level from the checkout to GDS and its views,
# the synthesis of the top's current RTL, which no layout stage reads since
# release 1.3 but sign-off's equivalence and gate-level checks do,
# the sign-off command on the slice and the top in turn, and the project's
# own checks, which read both runs' results, the layout targets on the final
# layouts and the SLVT share of the final netlists. Speed grade 2 follows
# in the same way, with its SLVT share held to the 20% that its timing
# closure may spend, DXB-LR's top follows with its own checks
# (mk/dxb_lr.mk), DXB-C's two levels with theirs (mk/dxb_c.mk), and the
# timing of bist_en on every level with its bad inputs (mk/bist_en.mk). Each
# step after the views runs even when one before it failed (make -k), one
# at a time even under make -j, and the target fails at the end if any did. Every step is a target of its own, so that make -n
# signoff only prints them.
SIGNOFF_STEPS := $(addprefix signoff-,$(LEVELS)) own-checks $(addprefix check-final-layout-,$(LEVELS)) slvt-share
G2_SIGNOFF_STEPS := $(addprefix signoff-,$(G2_LEVELS)) g2-own-checks $(addprefix check-final-layout-,$(G2_LEVELS)) \
  g2-slvt-share g2-rail-survey g2-targets g2-clock-slew-bar g2-leakage handoff-g2
G2_SLVT_LIMIT_PCT := 20
.PHONY: signoff g2-layouts $(SIGNOFF_STEPS) $(G2_SIGNOFF_STEPS)

signoff: release-check
	@$(MAKE) --no-print-directory handoff memory-views synth-dxb g2-layouts lr-layouts c-layouts
	@$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_STEPS) $(G2_SIGNOFF_STEPS) $(LR_SIGNOFF_STEPS) $(C_SIGNOFF_STEPS) \
	  $(BIST_EN_SIGNOFF_STEPS) \
	  || { echo "sign-off failed: see the steps that stopped above"; exit 1; }
	@echo "sign-off: every level and every own check passed"

g2-layouts: $(foreach level,$(G2_LEVELS),gds-$(level) abstract-$(level))

$(addprefix signoff-,$(LEVELS) $(G2_LEVELS) $(LR_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$*

$(addprefix check-final-layout-,$(LEVELS) $(G2_LEVELS) $(LR_LEVELS)): check-final-layout-%:
	@$(call own_used_spares,$*,build/$*/$(LAST_$*)/used_spares.txt)
	@DATABASE=build/$*/$(LAST_$*)/$*.odb USED_SPARES=build/$*/$(LAST_$*)/used_spares.txt \
	  $(MAKE) --no-print-directory check-layout-$*

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),build/$(level)/$(LAST_$(level))/$(level).v)

g2-slvt-share:
	$(PYTHON) scripts/slvt_share.py --limit $(G2_SLVT_LIMIT_PCT) $(foreach level,$(G2_LEVELS),build/$(level)/$(LAST_$(level))/$(level).v)

# RELEASE 1.5 CHECKS
include mk/feeds.mk
include mk/vt_final_tests.mk
include mk/gds_feeds_tests.mk

# LONG-REACH DERIVATIVE
include mk/dxb_lr.mk

# COMPACT DERIVATIVE
include mk/dxb_c.mk

# BIST ENABLE
include mk/bist_en.mk
BIST_EN_SIGNOFF_STEPS := bist-en-timing bist-masks own-test-bist-en
OWN_CHECKS += own-rails own-gds-feeds own-ir-release
OWN_TESTS += own-test-vt-final own-test-gds-feeds own-test-rails own-test-feeds own-test-ir-release own-test-slvt-share \
  own-test-feed-rule own-test-g2-reports own-test-clock-slew-bar own-test-g2-targets own-test-vt-final-g2 own-test-equiv-g2 own-test-flat-reference

# METAL SPACE
include mk/metal_space.mk
