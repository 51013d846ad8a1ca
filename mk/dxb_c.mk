# COMPACT DERIVATIVE DXB-C
# Grade 1's RTL, bench, clock, modes and ports laid out afresh from synthesis
# at a higher density, as two levels of their own: the slice at 70%
# utilization and a 1.5:1 top around it. Each names the module that it lays
# out, reads its own synthesis, constraints and settings, and its level
# scripts in flow/LEVEL start from those of the grade 1 level it is built
# like. Spares and decap follow the final stage, as on grade 2.
C_LEVELS := dxb_slice_c dxb_c
C_STAGES := floorplan swap global stitch place clock route eco final spare spare_final

DESIGN_dxb_slice_c := dxb_slice
DESIGN_dxb_c := dxb
BASE_dxb_slice_c := dxb_slice
BASE_dxb_c := dxb
previous_spare_dxb_slice_c := final
previous_spare_dxb_c := final
LAST_dxb_slice_c := spare_final
LAST_dxb_c := spare_final

# SYNTHESIS
# The slice is synthesized as grade 1's, and the top with the slow view of
# the routed DXB-C slice.
NETLIST_dxb_slice_c := build/dxb_slice_c/synth/synth.v
NETLIST_dxb_c := build/dxb_c/synth/synth.v
SYNTH_dxb_slice_c := synth-dxb_slice_c
SYNTH_dxb_c := synth-dxb_c
C_SLICE_VIEWS := build/dxb_slice_c/abstract
BLOCK_VIEWS_dxb_slice_c :=
BLOCK_VIEWS_dxb_c = $(call view_files,dxb_slice_c,$(C_SLICE_VIEWS))
LAST_VIEWS_dxb_c = $(BLOCK_VIEWS_dxb_c)

# LAYOUT
# Global placement takes its density from the trimmed rows on both levels
script_global_dxb_slice_c := flow/dxb_slice_c/global_place.tcl
script_global_dxb_c := flow/dxb_slice_c/global_place.tcl

$(foreach level,$(C_LEVELS),$(foreach stage,$(C_STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage)/$(level).odb)))
$(foreach level,$(C_LEVELS),$(foreach stage,final $(LAST_$(level)),$(eval build/$(level)/$(stage)/$(level).v build/$(level)/$(stage)/$(level).spef: build/$(level)/$(stage)/$(level).odb ;)))
.PHONY: $(foreach level,$(C_LEVELS),$(foreach stage,$(C_STAGES),$(stage)-$(level)) gds-$(level) abstract-$(level))

# VIEWS
$(foreach level,$(C_LEVELS),$(eval $(call views_rule,$(level),$(LAST_$(level)),build/$(level)/abstract)))
$(foreach level,$(C_LEVELS),$(eval abstract-$(level): $(call views,$(level))))

# GDS
MACRO_LEFS_dxb_slice_c = $(MACRO_LEFS_dxb_slice)
MACRO_LEFS_dxb_c = $(PLATFORM)/lef/fakeram_256x64.lef $(C_SLICE_VIEWS)/dxb_slice_c.lef
BLOCK_GDS_dxb_slice_c :=
BLOCK_GDS_dxb_c = build/dxb_slice_c/$(LAST_dxb_slice_c)/dxb_slice_c.gds
SPARE_BLOCK_GDS_dxb_c = $(BLOCK_GDS_dxb_c)
$(foreach level,$(C_LEVELS),$(eval gds-$(level): build/$(level)/$(LAST_$(level))/$(level).gds))
PICTURE_WIDTH_dxb_slice_c := 800
PICTURE_WIDTH_dxb_c := 2400

# SIGN-OFF
# Both levels after grade 1, grade 2 and DXB-LR: sign-off, the layout check
# against DXB-C's table, the placement gate, the own checks, the feed rule,
# the SLVT share, the target table, the floorplan trial's IR estimate, the
# path families and the bad inputs of DXB-C's checks
C_SIGNOFF_STEPS := $(addprefix signoff-,$(C_LEVELS)) $(addprefix check-final-layout-,$(C_LEVELS)) c-placement-gate \
  c-own-checks c-rail-survey c-slvt-share c-targets c-floorplan-ir c-unit-fill c-path-families c-own-tests
.PHONY: c-layouts $(C_SIGNOFF_STEPS)
c-layouts: $(foreach level,$(C_LEVELS),gds-$(level) abstract-$(level)) c-floorplan-trial build/dxb_c_trial/place/placed.v

$(addprefix signoff-,$(C_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$*

$(addprefix check-final-layout-,$(C_LEVELS)): check-final-layout-%:
	@$(call own_used_spares,$*,build/$*/$(LAST_$*)/used_spares.txt)
	@DATABASE=build/$*/$(LAST_$*)/$*.odb USED_SPARES=build/$*/$(LAST_$*)/used_spares.txt \
	  $(MAKE) --no-print-directory check-layout-$*

# GLOBAL ROUTE
# The placed layout globally routed alone, beside the stage chain, to judge a
# floorplan at global route
previous_groute := place
C_GROUTE_SCRIPT := flow/dxb_c/global_route.tcl
$(foreach level,$(C_LEVELS),$(eval script_groute_$(level) := $(C_GROUTE_SCRIPT)))
$(foreach level,$(C_LEVELS),$(eval groute-$(level): build/$(level)/groute/$(level).odb))

# FLOORPLAN TRIAL
# Release 1.5's top netlist placed in DXB-C's top outline around the DXB-C
# slice's abstract, with the feed-rule grid and the memories' pin escape,
# and globally routed. It reads dxb_c's settings and floorplan.
C_TRIAL_STAGES := floorplan swap global stitch place groute
BASE_dxb_c_trial := dxb
DESIGN_dxb_c_trial := dxb
NETLIST_dxb_c_trial := build/dxb/synth/synth.v
SYNTH_dxb_c_trial := synth-dxb
BLOCK_VIEWS_dxb_c_trial = $(BLOCK_VIEWS_dxb_c)
LEVEL_INPUTS_dxb_c_trial := flow/dxb_c/setup.tcl flow/dxb_c/floorplan.tcl
script_global_dxb_c_trial := flow/dxb_slice_c/global_place.tcl
script_groute_dxb_c_trial := $(C_GROUTE_SCRIPT)
$(foreach stage,$(C_TRIAL_STAGES),$(eval $(stage)-dxb_c_trial: build/dxb_c_trial/$(stage)/dxb_c_trial.odb))
c-floorplan-trial: groute-dxb_c_trial
.PHONY: c-floorplan-trial $(foreach stage,$(C_TRIAL_STAGES),$(stage)-dxb_c_trial) $(foreach level,$(C_LEVELS),groute-$(level))

# The trial's cells by unit and the fill of the rows around them
C_UNIT_FILL := build/own_c/unit_fill.txt
c_unit_fill = $(PYTHON) scripts/reports/unit_fill.py --def $(1) --lef $(CELL_LEFS) $(MACRO_LEFS_dxb_c)

c-unit-fill: build/dxb_c_trial/place/dxb_c_trial.odb
	@mkdir -p $(dir $(C_UNIT_FILL))
	@$(call c_unit_fill,build/dxb_c_trial/place/dxb_c_trial.def) > $(C_UNIT_FILL)
	@cat $(C_UNIT_FILL)

# The trial's floorplan has no placed cell, and a layout without its rows
# gives no fill
own-test-c-unit-fill: build/dxb_c_trial/place/dxb_c_trial.odb
	@mkdir -p $(C_TEST_OUT)
	@grep -v '^ROW ' build/dxb_c_trial/place/dxb_c_trial.def > $(C_TEST_OUT)/no_rows.def
	$(call own_expect_failure,$(call c_unit_fill,build/dxb_c_trial/floorplan/dxb_c_trial.def),$(C_TEST_OUT)/unit_fill_unplaced.log,is not placed)
	$(call own_expect_failure,$(call c_unit_fill,$(C_TEST_OUT)/no_rows.def),$(C_TEST_OUT)/unit_fill_rows.log,has no rows)
.PHONY: c-unit-fill own-test-c-unit-fill

# PLACEMENT GATE
# Placed setup at SS in every mode, with the scan flops, clock gates, OCV and
# uncertainty, within 5% of the period
C_PLACEMENT_BAR_PS := -47.1
c_placement_logs = $(foreach level,$(C_LEVELS),$(foreach mode,$(MODES),$(level):$(mode)=build/$(level)/place/timing_$(mode).log))

c-placement-gate: $(foreach level,$(C_LEVELS),build/$(level)/place/$(level).odb)
	@$(foreach level,$(C_LEVELS),$(MAKE) --no-print-directory timing-$(level) TIMING_STAGE=place || exit 1;)
	@$(PYTHON) scripts/own/placement_gate.py --bar-ps $(C_PLACEMENT_BAR_PS) $(c_placement_logs)

# A bar that every mode misses, and a timing log without its setup line at
# SS, must fail the gate
C_TEST_OUT = build/own_c/tests

own-test-c-placement-gate:
	$(call own_expect_failure,$(PYTHON) scripts/own/placement_gate.py --bar-ps 100 $(c_placement_logs),$\
	  $(C_TEST_OUT)/placement_gate_bar.log,modes under +100.0 ps)
	$(call own_expect_failure,$(PYTHON) scripts/own/placement_gate.py --bar-ps $(C_PLACEMENT_BAR_PS) $\
	  dxb_c:func=tests/cases/own/placement_gate/no_setup.log,$(C_TEST_OUT)/placement_gate_cut.log,gives 0 setup lines at SS)

# PATH FAMILIES
# The worst slack of each path family of both DXB-C levels at placement,
# after the tree, routed and final, beside release 1.5's own stages timed
# with grade 1's constraints, whose top reads the released slice's views.
C_FAMILY_OUT ?= build/families_c
C_FAMILY_STAGES := place clock route spare_final

c-path-families:
	@failed=0; \
	$(MAKE) --no-print-directory c-path-families-levels FAMILY_STAGES="$(C_FAMILY_STAGES)" || failed=1; \
	$(MAKE) --no-print-directory c-path-families-release FAMILY_STAGES="place clock route" || failed=1; \
	exit $$failed

c-path-families-levels:
	@failed=0; \
	$(foreach level,$(C_LEVELS),$(foreach mode,func bist,$(call family_report,$(level),constraints/$(level)/$(mode).sdc,$\
	  $(C_FAMILY_OUT)/$(level)/$(mode),$(mode) mode);)) \
	exit $$failed

c-path-families-release:
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach mode,func bist,$(call family_report,$(level),constraints/$(level)/$(mode).sdc,$\
	  $(C_FAMILY_OUT)/release_1.5/$(level)/$(mode),$(mode) mode$(comma) release 1.5's stages,SLICE_VIEWS=$(RELEASED_VIEWS));)) \
	exit $$failed
.PHONY: c-placement-gate own-test-c-placement-gate c-path-families c-path-families-levels c-path-families-release

# PICTURES
# Both final layouts with their standard cells, and the slice's routed
# track usage per 1.08 um tile, the busiest layer's in each tile
C_CONGESTION_PICTURE := runs/pictures/dxb_slice_c_congestion.png
c_congestion = $(PYTHON) scripts/reports/congestion_map.py --def $(1) --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --macro-lefs $(MACRO_LEFS_dxb_slice_c) --picture $(2)

$(C_CONGESTION_PICTURE): build/dxb_slice_c/$(LAST_dxb_slice_c)/dxb_slice_c.def scripts/reports/congestion_map.py
	@mkdir -p $(@D)
	@$(call c_congestion,$<,$@)

picture-c: $(foreach level,$(C_LEVELS),runs/pictures/$(level).png) $(C_CONGESTION_PICTURE)

# A placed layout has no routed wires to map
own-test-c-congestion: build/dxb_slice_c/place/dxb_slice_c.def
	$(call own_expect_failure,$(call c_congestion,$<,$(C_TEST_OUT)/congestion.png),$(C_TEST_OUT)/congestion.log,has no routed wires)
.PHONY: picture-c own-test-c-congestion

# CHECKS
include mk/dxb_c_checks.mk
include mk/dxb_c_targets.mk
include mk/dxb_c_floorplan_ir.mk
c-own-tests: own-test-c-placement-gate own-test-c-congestion own-test-c-unit-fill $(C_TARGETS_TESTS) own-test-c-floorplan-ir

# CONTINUOUS INTEGRATION
# DXB-C's slice through placement with its layout check against DXB-C's
# table, and the early sign-off of both levels: the slice on its placed
# layout, the top on the netlist that synthesis gives with the routed DXB-C
# slice's slow view. The function checks are grade 1's, on the same RTL and
# bench, which CI runs for dxb_slice and dxb.
.PHONY: ci-flow-c ci-early-dxb_slice_c ci-early-dxb_c
ci-flow-c: place-dxb_slice_c check-layout-dxb_slice_c

ci-early-dxb_slice_c: place-dxb_slice_c memory-views
	$(SIGNOFF) run signoff/dxb_slice_c.toml --early build/dxb_slice_c/place/dxb_slice_c.def --out build/signoff/dxb_slice_c.early

ci-early-dxb_c: synth-dxb_c memory-views
	$(SIGNOFF) run signoff/dxb_c.toml --early build/dxb_c/synth/synth.v --out build/signoff/dxb_c.early

ci: ci-flow-c ci-early-dxb_slice_c ci-early-dxb_c
