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
C_SIGNOFF_STEPS := $(addprefix signoff-,$(C_LEVELS)) $(addprefix check-final-layout-,$(C_LEVELS))
.PHONY: c-layouts $(C_SIGNOFF_STEPS)
c-layouts: $(foreach level,$(C_LEVELS),gds-$(level) abstract-$(level))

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
