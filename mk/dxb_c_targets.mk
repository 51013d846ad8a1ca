# DXB-C TARGETS
C_TARGETS_OUT ?= build/own_c/targets
C_TARGETS_TEST_OUT = $(C_TARGETS_OUT)/tests
C_TARGETS_CASES := tests/cases/own/c_targets

# The checks judge the layouts as they stand. Each layout check runs in a
# make of its own that takes both placed databases and their stamps as old,
# so that none can rebuild a layout stage.
C_TARGETS_KEEP = $(foreach level,$(C_LEVELS),-o build/$(level)/place/$(level).odb -o build/$(level)/place/inputs.sha)

# $(call c_targets_layout,LEVEL,DATABASE,USED_SPARES) runs the layout check of
# LEVEL's table on DATABASE
c_targets_layout = DATABASE=$(2) USED_SPARES=$(3) $(own_make) check-layout-$(1) $(C_TARGETS_KEEP)

# RELEASE TARGETS
# Sign-off's worst setup and hold of every mode at or above zero, with power
# reported. The top's die at most 45,456 um2, 18% under release 1.5's
# 55,434.3 um2. The slice's utilization comes from its layout check on the
# final layout, which holds the band.
C_TARGET_SETUP_PS := 0
C_TARGET_HOLD_PS := 0
C_TARGET_DIE_AREA_UM2 := dxb_c=45456
C_TARGETS_SIGNOFF := $(addprefix build/signoff/,$(C_LEVELS))
c_targets_slice_final = build/dxb_slice_c/$(LAST_dxb_slice_c)/dxb_slice_c.odb

# $(call c_targets,SIGNOFF_FOLDERS,SLICE_LAYOUT_LOG)
c_targets = $(PYTHON) scripts/own/release_targets.py --signoff $(1) --every-mode \
  --setup-min-ps $(C_TARGET_SETUP_PS) --hold-min-ps $(C_TARGET_HOLD_PS) \
  --die-area-max $(C_TARGET_DIE_AREA_UM2) --layout-log dxb_slice_c=$(2)

c-targets:
	@mkdir -p $(C_TARGETS_OUT)
	@$(call own_used_spares,dxb_slice_c,$(C_TARGETS_OUT)/used_spares_dxb_slice_c.txt)
	@status=0; \
	$(call c_targets_layout,dxb_slice_c,$(c_targets_slice_final),$(C_TARGETS_OUT)/used_spares_dxb_slice_c.txt) \
	  > $(C_TARGETS_OUT)/layout_dxb_slice_c.log 2>&1 \
	  || { echo "c-targets: the slice's layout check failed ($(C_TARGETS_OUT)/layout_dxb_slice_c.log)"; status=1; }; \
	$(call c_targets,$(C_TARGETS_SIGNOFF),$(C_TARGETS_OUT)/layout_dxb_slice_c.log) || status=1; \
	exit $$status

# BAD INPUTS
C_TARGETS_TESTS := own-test-c-layout-utilization own-test-c-layout-bumps own-test-c-layout-slice-outside own-test-c-targets

c-targets-tests: $(C_TARGETS_TESTS)

# $(call c_targets_only_failure,LOG,ITEM) passes when ITEM is the only failed item
c_targets_only_failure = test "$$(grep -c '^FAIL' $(1))" = 1 \
  || { echo "$@: items besides $(2) failed"; grep '^FAIL' $(1); exit 1; }

# Release 1.5's slice, at 54%, against DXB-C's slice table
own-test-c-layout-utilization:
	@mkdir -p $(C_TARGETS_TEST_OUT)
	@: > $(C_TARGETS_TEST_OUT)/used_spares_none.txt
	$(call own_expect_failure,$(call c_targets_layout,dxb_slice_c,build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.odb,$\
	  $(C_TARGETS_TEST_OUT)/used_spares_none.txt),$(C_TARGETS_TEST_OUT)/layout_utilization.log,$\
	  FAIL utilization: 54.0% on the final layout$(comma) between 69% and 71%)
	@$(call c_targets_only_failure,$(C_TARGETS_TEST_OUT)/layout_utilization.log,utilization)

# Release 1.5's top with its own bump list, whose columns stand 25 um off
# the monitor rather than centred across the die, against DXB-C's top table
own-test-c-layout-bumps:
	@mkdir -p $(C_TARGETS_TEST_OUT)
	@$(call own_used_spares,dxb,$(C_TARGETS_TEST_OUT)/used_spares_dxb.txt)
	$(call own_expect_failure,BUMP_FILE=signoff/dxb.bumps.toml $(call c_targets_layout,dxb_c,build/dxb/$(LAST_dxb)/dxb.odb,$\
	  $(C_TARGETS_TEST_OUT)/used_spares_dxb.txt),$(C_TARGETS_TEST_OUT)/layout_bumps.log,$\
	  FAIL bumps: .*feeds lie outside every pad)
	@$(call c_targets_only_failure,$(C_TARGETS_TEST_OUT)/layout_bumps.log,bumps)

# DXB-C's final top with slice 0 moved 1.08 um north, past the die's edge.
# The other slices stay flush, and only the channels may fail.
own-test-c-layout-slice-outside:
	@mkdir -p $(C_TARGETS_TEST_OUT)
	@DATABASE=build/dxb_c/$(LAST_dxb_c)/dxb_c.odb OUTPUT=$(C_TARGETS_TEST_OUT)/slice_outside.odb \
	  $(PNR) $(C_TARGETS_CASES)/slice_outside.tcl > $(C_TARGETS_TEST_OUT)/slice_outside_edit.log 2>&1 \
	  || { tail -5 $(C_TARGETS_TEST_OUT)/slice_outside_edit.log; exit 1; }
	@$(call own_used_spares,dxb_c,$(C_TARGETS_TEST_OUT)/used_spares_dxb_c.txt)
	$(call own_expect_failure,$(call c_targets_layout,dxb_c,$(C_TARGETS_TEST_OUT)/slice_outside.odb,$\
	  $(C_TARGETS_TEST_OUT)/used_spares_dxb_c.txt),$(C_TARGETS_TEST_OUT)/layout_slice_outside.log,$\
	  FAIL channels: .*u_slice0 outside the die)
	@$(call c_targets_only_failure,$(C_TARGETS_TEST_OUT)/layout_slice_outside.log,channels)

# A top whose func mode misses setup by 12.3 ps at SS, one of release 1.5's
# die area, one that gives no slack by mode, and the slice's placed layout
# in place of its final one
own-test-c-targets:
	$(call own_expect_failure,$(call c_targets,$(C_TARGETS_CASES)/negative_setup,$(C_TARGETS_CASES)/final_layout.log),$\
	  $(C_TARGETS_TEST_OUT)/targets_setup.log,dxb_c func setup -12.3 ps at SS is under +0 ps)
	$(call own_expect_failure,$(call c_targets,$(C_TARGETS_CASES)/over_area,$(C_TARGETS_CASES)/final_layout.log),$\
	  $(C_TARGETS_TEST_OUT)/targets_area.log,dxb_c die area 55$(comma)434.3 um2 is over 45$(comma)456 um2)
	$(call own_expect_failure,$(call c_targets,$(C_TARGETS_CASES)/no_modes,$(C_TARGETS_CASES)/final_layout.log),$\
	  $(C_TARGETS_TEST_OUT)/targets_modes.log,gives no slack by mode)
	$(call own_expect_failure,$(call c_targets,$(C_TARGETS_CASES)/over_area,$(C_TARGETS_CASES)/placed_layout.log),$\
	  $(C_TARGETS_TEST_OUT)/targets_placed.log,judges no final layout)

.PHONY: c-targets c-targets-tests $(C_TARGETS_TESTS)
