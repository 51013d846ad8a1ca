# HAND-OFF CONSTRAINTS

# Each mode's constraints are read on the final layout, timed at both corners
# and written out again with every value as a number, so that the hand-off
# SDC reads in a timer without any other file.
handoff_sdc_file = $(HANDOFF)/$(1)/$(1)_$(2).sdc
handoff_own = build/$(1)/handoff/own_$(2).tsv

define handoff_sdc_rule
$(call handoff_sdc_file,$(1),$(2)) $(call handoff_own,$(1),$(2)) &: build/$(1)/final/$(1).odb \
  build/$(1)/final/$(1).spef $(call mode_sdc,$(1),$(2)) flow/common/handoff_sdc.tcl $(COMMON_SCRIPTS) \
  flow/$(1)/setup.tcl $(BLOCK_VIEWS_$(1))
	@mkdir -p $(HANDOFF)/$(1) build/$(1)/handoff
	@rm -f $(call handoff_sdc_file,$(1),$(2)) $(call handoff_own,$(1),$(2))
	@LEVEL=$(1) STAGE=handoff FROM_STAGE=final SDC_FILE=$(call mode_sdc,$(1),$(2)) \
	HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2)) FIGURES=$(call handoff_own,$(1),$(2)) \
	THREADS=$(PNR_THREADS) $(PNR) flow/common/handoff_sdc.tcl > build/$(1)/handoff/write_$(2).log 2>&1 \
	  || { tail -25 build/$(1)/handoff/write_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
