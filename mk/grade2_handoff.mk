# GRADE 2 HAND-OFF
# Both grade 2 levels' views from their final, swapped layouts, as for
# grade 1: layout, abstract, timing per corner, netlist, extracted wires per
# corner, the constraints of each mode and the virus activity at 1.2 GHz.
# The top's constraints count the port budgets from the register that flat
# timing names. Grade 2 is a new implementation with masks of its own, so
# it carries no list of the masks that changed against grade 1.
HANDOFF_G2 := build/handoff_g2
HANDOFF_CHECK_G2_OUT := build/handoff_check_g2
PORT_REFERENCE_dxb_g2 = $(G2_PORT_REFERENCE)
HANDOFF_MEMORY_LIBS_dxb_slice_g2 := $(HANDOFF_MEMORY_LIBS_dxb_slice)
HANDOFF_MEMORY_LIBS_dxb_g2 := $(HANDOFF_MEMORY_LIBS_dxb)
HANDOFF_BLOCK_dxb_g2 := dxb_slice_g2

$(eval $(call handoff_copies,$(HANDOFF_G2)))

$(foreach level,$(G2_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode),$(LAST_$(level)),$\
  $(HANDOFF_G2)/$(level)/$(level)_$(mode).sdc,$(call handoff_own,$(level),$(mode))))))

# VIRUS ACTIVITY
HANDOFF_G2_ACTIVITY := $(HANDOFF_G2)/dxb_g2/dxb_g2_virus.saif \
  $(foreach copy,0 1 2 3,$(HANDOFF_G2)/dxb_slice_g2/dxb_slice_g2_virus_u_slice$(copy).saif)

$(HANDOFF_G2_ACTIVITY) &: build/activity_g2/dxb_virus.vcd scripts/vcd_to_saif.py
	@mkdir -p $(HANDOFF_G2)/dxb_g2 $(HANDOFF_G2)/dxb_slice_g2
	$(PYTHON) scripts/vcd_to_saif.py $< --scope dxb_tb.dut=$(HANDOFF_G2)/dxb_g2/dxb_g2_virus.saif --design dxb_tb.dut=dxb \
	  $(foreach copy,0 1 2 3,--scope dxb_tb.dut.u_slice$(copy)=$(HANDOFF_G2)/dxb_slice_g2/dxb_slice_g2_virus_u_slice$(copy).saif \
	  --design dxb_tb.dut.u_slice$(copy)=dxb_slice)

# CHECKS
# The hand-off SDC read alone with the hand-off netlist, Liberty and SPEF,
# and the SAIF read back for the whole block's power, as for grade 1.
g2-handoff-check-sdc: $(foreach level,$(G2_LEVELS),$(call handoff_files,$(level),$(HANDOFF_G2)))
	@$(own_make) handoff-check-sdc HANDOFF=$(HANDOFF_G2) HANDOFF_CHECK_LEVELS="$(G2_LEVELS)" HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_G2_OUT)

g2-handoff-check-activity: $(HANDOFF_G2_ACTIVITY)
	@$(own_make) handoff-check-activity $(G2_OWN_SETTINGS) HANDOFF_ACTIVITY_SAIF=$(HANDOFF_G2)/dxb_g2/dxb_g2_virus.saif \
	  HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_G2_OUT)

# The whole block is timed flat on both final netlists against the release's
# bars before any view is written.
g2-handoff-views: $(foreach level,$(G2_LEVELS),$(call handoff_files,$(level),$(HANDOFF_G2))) $(HANDOFF_G2_ACTIVITY)

handoff-g2:
	@$(own_make) own-flat-timing $(G2_OWN_SETTINGS)
	@$(own_make) g2-handoff-views g2-handoff-check-sdc g2-handoff-check-activity
	@echo "grade 2 hand-off views in $(HANDOFF_G2)"
.PHONY: handoff-g2 g2-handoff-views g2-handoff-check-sdc g2-handoff-check-activity
