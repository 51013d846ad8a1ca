# BIST ENABLE TIMING
# bist mode times bist_en at half the period of clk_core at a top's pin, and
# at half the period and the top's 129.412 ps share at a slice's pin.
# Sign-off's port check passes a pin that the constraints hold by case
# analysis, so this check shows that every level's bist constraints time
# the pin: on each level's final layout, with sign-off's own extraction, at
# SS, TT and FF, the paths from bist_en must exist on both sides, start from
# the budget and keep non-negative slack. At each top it also reports how
# late bist_en reaches the slices' pins against the slices' budget. It
# reads sign-off's folders, so it runs after sign-off of every level.
BIST_EN_LEVELS := dxb_slice dxb dxb_slice_g2 dxb_g2 dxb_lr dxb_slice_c dxb_c
BIST_EN_OUT := build/own/bist_en
BIST_EN_BUDGET_dxb_slice := 600.0
BIST_EN_BUDGET_dxb := 470.588
BIST_EN_BUDGET_dxb_slice_g2 := 546.079
BIST_EN_BUDGET_dxb_g2 := 416.667
BIST_EN_BUDGET_dxb_lr := 470.588
BIST_EN_BUDGET_dxb_slice_c := 600.0
BIST_EN_BUDGET_dxb_c := 470.588
BIST_EN_SLICE_dxb := dxb_slice
BIST_EN_SLICE_dxb_g2 := dxb_slice_g2
BIST_EN_SLICE_dxb_lr := dxb_slice
BIST_EN_SLICE_dxb_c := dxb_slice_c

# $(call bist_en_run,LEVEL,CORNER,SDC,SPEF,LOG) times one level at one
# corner, with the layout's own extraction where SPEF is empty.
bist_en_run = STAGE=timing LEVEL=$(1) FROM_STAGE=$(LAST_$(1)) CORNER=$(2) SDC_FILE=$(3) \
  BUDGET=$(BIST_EN_BUDGET_$(1)) $(if $(4),SPEF_FILE=$(4)) \
  $(if $(BIST_EN_SLICE_$(1)),SLICE_BUDGET=$(BIST_EN_BUDGET_$(BIST_EN_SLICE_$(1)))) \
  THREADS=$(PNR_THREADS) $(PNR) scripts/own/bist_en_timing.tcl $(if $(5),> $(5) 2>&1)

bist-en-timing:
	@mkdir -p $(BIST_EN_OUT)
	@rm -f $(BIST_EN_OUT)/summary.txt
	@failed=""; \
	$(foreach level,$(BIST_EN_LEVELS),$(foreach corner,$(CORNERS),\
	  $(call bist_en_run,$(level),$(corner),constraints/$(level)/bist.sdc,build/signoff/$(level)/parasitics/$(corner).spef,$\
	    $(BIST_EN_OUT)/$(level)_$(corner).log) || failed="$$failed $(level)/$(corner)"; \
	  grep -h '^bist_en \|^FAIL' $(BIST_EN_OUT)/$(level)_$(corner).log >> $(BIST_EN_OUT)/summary.txt \
	    || { echo "no result in $(BIST_EN_OUT)/$(level)_$(corner).log"; tail -5 $(BIST_EN_OUT)/$(level)_$(corner).log; \
	         failed="$$failed $(level)/$(corner)"; };)) \
	grep -v ': timed, budget met' $(BIST_EN_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "bist_en timing failed:$$failed"; exit 1; fi; \
	echo "bist_en timing: every level times bist_en from its budget with no negative slack"

# BAD INPUTS
# On DXB-C's slice with its own extraction: its bist constraints with the
# pin held at 1 again, with an input delay of 100 ps, under the budget, and
# with one of 900 ps, which leaves negative setup slack.
BIST_EN_TESTS := $(OWN_TEST_OUT)/bist_en
bist_en_case = sed $(2) constraints/dxb_slice_c/bist.sdc > $(BIST_EN_TESTS)/$(1).sdc
own-test-bist-en:
	@mkdir -p $(BIST_EN_TESTS)
	@$(call bist_en_case,held,-e '$$a set_case_analysis 1 [get_ports bist_en]')
	@$(call bist_en_case,short,-e 's/-max \[expr {\$$half + 129.412}\] \[get_ports bist_en\]/-max 100 [get_ports bist_en]/')
	@$(call bist_en_case,late,-e 's/-max \[expr {\$$half + 129.412}\] \[get_ports bist_en\]/-max 900 [get_ports bist_en]/')
	@for case in short late; do cmp -s $(BIST_EN_TESTS)/$$case.sdc constraints/dxb_slice_c/bist.sdc \
	  && { echo "$@: the $$case case did not change the constraints"; exit 1; }; done; true
	$(call own_expect_failure,$(call bist_en_run,dxb_slice_c,SS,$(BIST_EN_TESTS)/held.sdc,,),$\
	  $(BIST_EN_TESTS)/held.log,no setup path is timed from bist_en)
	$(call own_expect_failure,$(call bist_en_run,dxb_slice_c,SS,$(BIST_EN_TESTS)/short.sdc,,),$\
	  $(BIST_EN_TESTS)/short.log,is below the budget of 600.00 ps)
	$(call own_expect_failure,$(call bist_en_run,dxb_slice_c,SS,$(BIST_EN_TESTS)/late.sdc,,),$\
	  $(BIST_EN_TESTS)/late.log,setup slack -)

.PHONY: bist-en-timing own-test-bist-en

# MASKS
# The GDS layers that each released level's bist stage changed, against the
# stage before it, with the threshold swaps counted cell by cell: release
# 1.6's top and release 2.1's slice and top.
BIST_MASKS_OUT := build/own/bist_masks
BIST_MASKS_LEVELS := dxb dxb_slice_g2 dxb_g2
BIST_MASKS_BEFORE_dxb := build/dxb/$(FED_dxb)/dxb.gds
BIST_MASKS_BEFORE_dxb_slice_g2 := build/dxb_slice_g2/$(PREBIST_dxb_slice_g2)/dxb_slice_g2.gds
BIST_MASKS_BEFORE_dxb_g2 := build/dxb_g2/$(PREBIST_dxb_g2)/dxb_g2.gds
# The top's bist stage is release 1.6's, which the feed fill follows
bist_stage = $(or $(STEPPED_$(1)),$(LAST_$(1)))

$(BIST_MASKS_OUT)/%/gds_masks.txt: $$(BIST_MASKS_BEFORE_$$*) build/$$*/$$(call bist_stage,$$*)/$$*.gds scripts/eco/gds_masks.py \
  scripts/eco/gds_reading.py
	@mkdir -p $(@D)
	@$(call gds_masks,$(BIST_MASKS_BEFORE_$*),build/$*/$(call bist_stage,$*)/$*.gds,$@.new) > $(@D)/gds_masks.log 2>&1 \
	  || { tail -20 $(@D)/gds_masks.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

bist-masks: $(foreach level,$(BIST_MASKS_LEVELS),$(BIST_MASKS_OUT)/$(level)/gds_masks.txt)
.PHONY: bist-masks
