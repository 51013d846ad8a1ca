include tools/tools.mk
include tools/layout.mk

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

LEVELS := dxb_slice dxb
STAGES := floorplan swap global stitch place clock route final eco
CORNERS := SS TT FF
MODES := func shift bist

.PHONY: FORCE ci-flow abstract-dxb_slice
.SECONDARY:
.SECONDEXPANSION:
FORCE:

# INPUTS

# Synthesis writes each level's netlist. The top needs the slice's views,
# which come from the slice's placement.
NETLIST_dxb_slice ?= build/dxb_slice/synth/synth.v
NETLIST_dxb ?= build/dxb/synth/synth.v
SYNTH_dxb_slice ?= synth-dxb_slice
SYNTH_dxb ?= synth-dxb
SLICE_VIEWS := build/dxb_slice/abstract/dxb_slice.lef \
  $(foreach corner,$(CORNERS),build/dxb_slice/abstract/dxb_slice_$(corner).lib)
BLOCK_VIEWS_dxb_slice :=
BLOCK_VIEWS_dxb := $(SLICE_VIEWS)

COMMON_SCRIPTS := flow/common/setup.tcl flow/common/procs.tcl
flow_sdc = constraints/$(1)/flow.sdc
mode_sdc = constraints/$(1)/$(2).sdc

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
script_final := final.tcl
script_eco := eco.tcl
previous_swap := floorplan
previous_global := swap
previous_stitch := global
previous_place := stitch
previous_clock := place
previous_route := clock
previous_final := route
previous_eco := final

level_of = $(firstword $(subst /, ,$(1)))
stage_of = $(lastword $(subst /, ,$(1)))
previous_database = build/$(1)/$(previous_$(2))/$(1).odb

stage_prerequisites = $(if $(previous_$(2)),$(call previous_database,$(1),$(2)),$(SYNTH_$(1)) $(BLOCK_VIEWS_$(1)))
stage_inputs = $(COMMON_SCRIPTS) flow/$(1)/setup.tcl flow/common/$(script_$(2)) $(call flow_sdc,$(1)) \
  $(if $(filter clock eco,$(2)),flow/$(1)/$(2).tcl) \
  $(if $(previous_$(2)),$(call previous_database,$(1),$(2)),flow/$(1)/floorplan.tcl $(NETLIST_$(1)) $(BLOCK_VIEWS_$(1)))

define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/%/inputs.sha: $$(call stage_prerequisites,$$(call level_of,$$*),$$(call stage_of,$$*)) FORCE
	$(call update_stamp,$(call stage_inputs,$(call level_of,$*),$(call stage_of,$*)),$(PNR))

# Each stage writes LEVEL.odb for the flow and LEVEL.def for other tools.
build/%.odb: build/$$(dir $$*)inputs.sha
	@echo "$(call level_of,$*) $(call stage_of,$(dir $*)): running"
	@start=$$(date +%s); \
	LEVEL=$(call level_of,$*) STAGE=$(call stage_of,$(dir $*)) \
	FROM_STAGE=$(previous_$(call stage_of,$(dir $*))) \
	NETLIST=$(NETLIST_$(call level_of,$*)) SDC_FILE=$(call flow_sdc,$(call level_of,$*)) \
	THREADS=$(PNR_THREADS) $(PNR) flow/common/$(script_$(call stage_of,$(dir $*))) \
	  > $(dir $@)run.log 2>&1 || { tail -25 $(dir $@)run.log; exit 1; }; \
	echo "$(call level_of,$*) $(call stage_of,$(dir $*)): done in $$(( $$(date +%s) - start )) s"

build/%.def: build/%.odb ;
build/%/place/placed.v: build/%/place/$$*.odb ;

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage)/$(level).odb)))
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level)))

# SLICE VIEWS

# Each corner's timing view is written in a session of its own with only
# that corner's libraries, and from the constraints without port drivers,
# which the view would otherwise count into every arc.
build/dxb_slice/abstract/inputs.sha: build/dxb_slice/place/dxb_slice.odb FORCE
	$(call update_stamp,$< $(COMMON_SCRIPTS) flow/dxb_slice/setup.tcl flow/common/abstract.tcl $(call mode_sdc,dxb_slice,func),$(PNR))

$(SLICE_VIEWS) &: build/dxb_slice/abstract/inputs.sha
	@start=$$(date +%s); \
	for corner in $(CORNERS); do \
	  LEVEL=dxb_slice STAGE=abstract FROM_STAGE=place CORNER=$$corner DXB_VIEW_SDC=1 \
	  SDC_FILE=$(call mode_sdc,dxb_slice,func) THREADS=$(PNR_THREADS) \
	  $(PNR) flow/common/abstract.tcl > build/dxb_slice/abstract/run_$$corner.log 2>&1 \
	    || { tail -25 build/dxb_slice/abstract/run_$$corner.log; exit 1; }; \
	done; \
	echo "dxb_slice abstract: done in $$(( $$(date +%s) - start )) s"

abstract-dxb_slice: $(SLICE_VIEWS)

# TIMING

# Placed timing at the slow corner in every mode, from each mode's own
# constraints.
timing-%: build/%/place/$$*.odb
	@for mode in $(MODES); do \
	  LEVEL=$* STAGE=timing FROM_STAGE=place SDC_FILE=$(call mode_sdc,$*,$$mode) \
	  THREADS=$(PNR_THREADS) $(PNR) flow/common/report_timing.tcl > build/$*/place/timing_$$mode.log 2>&1 \
	    || { tail -25 build/$*/place/timing_$$mode.log; exit 1; }; \
	  echo "$* $$mode: $$(grep -E '^(worst slack|tns)' build/$*/place/timing_$$mode.log | tr '\n' ' ')"; \
	done

# PICTURES

# The top is drawn wider, since at 800 pixels its cells fall below the size
# at which they are drawn at all.
PICTURE_WIDTH_dxb_slice := 800
PICTURE_WIDTH_dxb := 1200

picture-%: runs/pictures/%.png
	@echo "wrote $<"

runs/pictures/%.png: build/%/place/$$*.def flow/common/picture.tcl
	@mkdir -p $(@D)
	@LEVEL=$* DEF=$< PICTURE=$@ WIDTH=$(PICTURE_WIDTH_$*) \
	BLOCK_LEFS="$(wildcard $(PLATFORM)/lef/fake*_32x46.lef) $(if $(filter dxb,$*),$(PLATFORM)/lef/fakeram_256x64.lef build/dxb_slice/abstract/dxb_slice.lef)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > build/$*/place/picture.log 2>&1 \
	  || { tail -25 build/$*/place/picture.log; exit 1; }

# CHECKS
check-layout-%: build/%/place/$$*.odb
	@LEVEL=$* STAGE=check FROM_STAGE=place THREADS=$(PNR_THREADS) $(PNR) scripts/check_layout.tcl

# CI runs the slice through placement with its chains and checks it.
ci-flow: place-dxb_slice check-layout-dxb_slice

# CONTINUOUS INTEGRATION
# The bench and mutants of each level, the slice through placement with its
# chains, the placed slice proved against the RTL, and the early sign-off of
# each level: the slice on its placed layout, the top on its netlist.
SIGNOFF ?= signoff
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-designs ci-function-dxb_slice ci-function-dxb ci-early-dxb_slice ci-early-dxb

ci-designs:
	$(PYTHON) scripts/gen_designs.py --check

ci-function-%: ci-designs
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/$*.function

ci-early-dxb_slice: place-dxb_slice
	$(SIGNOFF) run signoff/dxb_slice.toml --early build/dxb_slice/place/dxb_slice.def

ci-early-dxb: synth-dxb
	$(SIGNOFF) run signoff/dxb.toml --early build/dxb/synth/synth.v

ci: ci-function-dxb_slice ci-function-dxb ci-flow equiv-dxb_slice ci-early-dxb_slice ci-early-dxb
