# OWN CHECKS
# This file can be read before the Makefile (make --eval), so every setting
# that names a variable of another file is expanded late, and no rule takes
# prerequisites from one.
C_CHECK_OUT := build/own_c
C_CHECK_ACTIVITY = $(C_CHECK_OUT)/activity/dxb_virus.vcd
C_CHECKS := own-scan-dxb_slice own-scan-dxb own-spares own-flat-timing own-skew own-clock-slew \
  c-missing-bumps own-ir-block own-ir
c_final_layout = build/$(1)/$(LAST_$(1))/$(1)

# A make of its own reads this file again until mk/dxb_c.mk includes it
c_check_make = $(own_make)$(if $(filter mk/dxb_c_checks.mk,$(MAKEFILE_LIST)),, --eval 'include mk/dxb_c_checks.mk')

# The virus run and the memories' power estimates are grade 1's, at grade
# 1's clock. Flat timing is held to zero slack, with the port budgets counted
# from the register nearest the mean, until DXB-C names a reference register.
C_CHECK_SETTINGS = OWN_OUT=$(C_CHECK_OUT) OWN_PATCH_LIST_dxb= \
  $(foreach level,dxb_slice dxb,OWN_NETLIST_$(level)=$(call c_final_layout,$(level)_c).v \
    OWN_DEF_$(level)=$(call c_final_layout,$(level)_c).def OWN_SPEF_$(level)=$(call c_final_layout,$(level)_c).spef \
    OWN_SIGNOFF_$(level)=build/signoff/$(level)_c \
    $(foreach mode,$(MODES),OWN_CLOCK_SDC_$(level)_$(mode)=constraints/$(level)_c/$(mode).sdc)) \
  $(foreach mode,$(MODES),OWN_SDC_$(mode)=constraints/dxb_c/$(mode).sdc) \
  OWN_SLICE_LEF=$(C_SLICE_VIEWS)/dxb_slice_c.lef OWN_BUMPS=$(C_BUMP_LIST) OWN_MISSING_BUMPS="$(C_MISSING_BUMPS)" \
  OWN_ACTIVITY=$(C_CHECK_OUT)/activity OWN_PORT_REFERENCE= OWN_FLAT_SETUP_MIN_PS=0 OWN_FLAT_HOLD_MIN_PS=0

# Each check runs in a make of its own that takes both final databases,
# their stamps and the simulator's cell models as old, so that no check can
# rebuild or restamp a layout, or rewrite the models that other runs share.
C_CHECK_KEEP = $(foreach level,$(C_LEVELS),-o build/$(level)/$(LAST_$(level))/inputs.sha \
  -o build/$(level)/$(LAST_$(level))/$(level).odb) -o $(SIM_CELL_MODELS)

# Virus run
c-activity:
	@$(own_make) $(C_CHECK_ACTIVITY) $(C_CHECK_SETTINGS) $(C_CHECK_KEEP)

# All checks
c-own-checks:
	@failed=""; \
	for check in $(C_CHECKS); do $(c_check_make) $$check $(C_CHECK_SETTINGS) $(C_CHECK_KEEP) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "DXB-C own checks failed:$$failed"; exit 1; fi; \
	echo "DXB-C own checks: all passed"

# MISSING BUMPS
# The floorplan's bump grid at 257.04 x 171.45 um has five columns from
# x = 28.52 um and four rows from y = 10.725 um. These are its four sites
# nearest the monitor's centre (85.68, 85.725).
C_BUMP_LIST := signoff/dxb_c.bumps.toml
C_MISSING_BUMPS := 78.52,60.725 128.52,60.725 78.52,110.725 128.52,110.725

c-missing-bumps:
	@$(PYTHON) scripts/own/missing_bumps.py --bumps $(C_BUMP_LIST) --missing $(C_MISSING_BUMPS)

# FEED RULE
# By grade 2's recipe, after the clock stage and on the final layouts. The
# clock stage's cells draw the power of its own analysis with the activity
# of DXB-C's virus run, the final layouts' that of their sign-off run, and
# the top's clock cells are traced through the DXB-C slice's final netlist.
C_RAIL_OUT = $(C_CHECK_OUT)/rails
C_RAIL_LEVELS = $(C_LEVELS)
C_RAIL_STAGES = clock $(LAST_$(1))
C_RAIL_ACTIVITY = $(C_CHECK_ACTIVITY)
RAIL_LEFS_dxb_slice_c = $(RAIL_LEFS_dxb_slice)
RAIL_LEFS_dxb_c = $(filter-out $(RAIL_TECH_LEF),$(CELL_LEFS)) $(MACRO_LEFS_dxb_c)
RAIL_ROOTS_dxb_slice_c := clk
RAIL_ROOTS_dxb_c := clk_core scan_clk
G2_RAIL_SCOPES_dxb_slice_c := $(foreach copy,0 1 2 3,dxb_tb/dut/u_slice$(copy))
G2_RAIL_SCOPES_dxb_c := dxb_tb/dut
c_rail_block_netlist = $(if $(filter dxb_c,$(1)),$(call c_final_layout,dxb_slice_c).v)

c-rail-survey: G2_RAIL_ACTIVITY = $(C_RAIL_ACTIVITY)
c-rail-survey:
	@$(c_check_make) c-activity
	@failed=0; \
	$(foreach level,$(C_RAIL_LEVELS),$(foreach stage,$(call C_RAIL_STAGES,$(level)), \
	  $(call stage_rail_rule,$(level),$(stage),$(C_RAIL_OUT)/$(level)/$(stage),$(call c_rail_block_netlist,$(level))))) \
	exit $$failed

# SLVT SHARE
C_SLVT_LIMIT_PCT := 20

c-slvt-share:
	$(PYTHON) scripts/slvt_share.py --limit $(C_SLVT_LIMIT_PCT) $(foreach level,$(C_LEVELS),$(call c_final_layout,$(level)).v)

# BAD INPUTS
# Scan shift, spares, flat timing, skew, clock slew, both IR checks, the feed
# rule and the SLVT share run the scripts of grades 1 and 2 with their
# options, on DXB-C's files, and the bad inputs of own-tests cover them:
# own-test-scan, own-test-scan-spares, own-test-spares, own-test-flat-timing,
# own-test-skew, own-test-clock-slew, own-test-ir-block,
# own-test-ir-block-limits, own-test-ir, own-test-ir-share,
# own-test-feed-rule and own-test-slvt-share.
C_CHECK_TEST_OUT = $(C_CHECK_OUT)/bad_inputs
C_CHECK_TESTS := own-test-c-missing-bumps own-test-c-activity own-test-c-signoff own-test-c-rail-activity

c-own-tests: $(C_CHECK_TESTS)

# A real bump in place of one missing site, a list that leaves out one hole
# of the grid, and the bump list with one feed point garbled
C_REAL_BUMP_LIST := 28.52,60.725 128.52,60.725 78.52,110.725 128.52,110.725
C_SHORT_BUMP_LIST := 78.52,60.725 128.52,60.725 78.52,110.725

own-test-c-missing-bumps:
	$(call own_expect_failure,$(c_check_make) c-missing-bumps C_MISSING_BUMPS="$(C_REAL_BUMP_LIST)",$\
	  $(C_CHECK_TEST_OUT)/missing_bumps_real.log,28.52$(comma)60.725 is a bump in $(C_BUMP_LIST))
	$(call own_expect_failure,$(c_check_make) c-missing-bumps C_MISSING_BUMPS="$(C_SHORT_BUMP_LIST)",$\
	  $(C_CHECK_TEST_OUT)/missing_bumps_short.log,lacks a bump near 127.6$(comma)110.7)
	@mkdir -p $(C_CHECK_TEST_OUT)
	@sed '0,/\["M9", \([0-9.]*\),/s//["M9", \1/' $(C_BUMP_LIST) > $(C_CHECK_TEST_OUT)/bumps_garbled.toml
	$(call own_expect_failure,$(c_check_make) c-missing-bumps C_BUMP_LIST=$(C_CHECK_TEST_OUT)/bumps_garbled.toml,$\
	  $(C_CHECK_TEST_OUT)/missing_bumps_garbled.log,bumps_garbled.toml:4: cannot read)

# The whole-block power on DXB-C's layouts with grade 1's virus dump, and on
# grade 1's final netlists and parasitics with DXB-C's. Each leaves pins
# without activity, which the power step refuses. Both dumps and grade 1's
# final layouts are held old, so that neither dump is run again on the
# other level's netlists.
C_GRADE1_ACTIVITY := build/activity
C_GRADE1_KEEP = -o $(C_GRADE1_ACTIVITY)/dxb_virus.vcd -o $(C_CHECK_ACTIVITY) \
  $(foreach level,$(LEVELS),-o build/$(level)/$(LAST_$(level))/inputs.sha -o build/$(level)/$(LAST_$(level))/$(level).odb)

own-test-c-activity:
	@$(c_check_make) c-activity
	$(call own_expect_failure,$(own_make) own-ir-block $(C_CHECK_SETTINGS) $(C_CHECK_KEEP) $(C_GRADE1_KEEP) $\
	  OWN_OUT=$(C_CHECK_TEST_OUT)/grade1_activity OWN_ACTIVITY=$(C_GRADE1_ACTIVITY),$(C_CHECK_TEST_OUT)/grade1_activity.log,take none)
	$(call own_expect_failure,$(own_make) own-ir-block $(C_CHECK_SETTINGS) $(C_CHECK_KEEP) $(C_GRADE1_KEEP) $\
	  OWN_OUT=$(C_CHECK_TEST_OUT)/grade1_netlists $(foreach level,$(LEVELS),OWN_NETLIST_$(level)=build/$(level)/$(LAST_$(level))/$(level).v \
	  OWN_SPEF_$(level)=build/$(level)/$(LAST_$(level))/$(level).spef),$(C_CHECK_TEST_OUT)/grade1_netlists.log,take none)

# The clock-cell check with grade 1's sign-off run of the slice, and then of
# the top, in place of DXB-C's, beside DXB-C's whole-block voltages. Neither
# run holds DXB-C's clock cells.
own-test-c-signoff:
	$(call own_expect_failure,$(own_make) own-ir $(C_CHECK_SETTINGS) $(C_CHECK_KEEP) OWN_OUT=$(C_CHECK_TEST_OUT)/grade1_slice_signoff \
	  OWN_IR_BLOCK_VOLTAGES=$(C_CHECK_OUT)/ir_block OWN_SIGNOFF_dxb_slice=build/signoff/dxb_slice,$\
	  $(C_CHECK_TEST_OUT)/grade1_slice_signoff.log,build/signoff/dxb_slice: VDD.voltage.csv has no row for the clock cell)
	$(call own_expect_failure,$(own_make) own-ir $(C_CHECK_SETTINGS) $(C_CHECK_KEEP) OWN_OUT=$(C_CHECK_TEST_OUT)/grade1_top_signoff \
	  OWN_IR_BLOCK_VOLTAGES=$(C_CHECK_OUT)/ir_block OWN_SIGNOFF_dxb=build/signoff/dxb,$\
	  $(C_CHECK_TEST_OUT)/grade1_top_signoff.log,build/signoff/dxb: VDD.voltage.csv has no row for the clock cell)

# The DXB-C slice's clock-stage survey with grade 1's virus dump, whose nets
# the slice's final layout does not all have. The survey prints no line of
# the activity step's log when that step fails, so the log is read here.
C_RAIL_TEST_OUT = $(C_CHECK_TEST_OUT)/rails

own-test-c-rail-activity:
	@rm -rf $(C_RAIL_TEST_OUT)
	$(call own_expect_failure,( $(c_check_make) c-rail-survey C_RAIL_LEVELS=dxb_slice_c C_RAIL_STAGES=clock \
	  C_RAIL_ACTIVITY=$(C_GRADE1_ACTIVITY)/dxb_virus.vcd C_RAIL_OUT=$(C_RAIL_TEST_OUT); status=$$?; \
	  grep -h '^stage power' $(C_RAIL_TEST_OUT)/dxb_slice_c/clock/activity.log; exit $$status ),$\
	  $(C_CHECK_TEST_OUT)/rail_activity.log,take none)

.PHONY: c-activity c-own-checks c-missing-bumps c-rail-survey c-slvt-share c-own-tests $(C_CHECK_TESTS)
