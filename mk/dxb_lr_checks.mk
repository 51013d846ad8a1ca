# OWN CHECKS
# The project's own checks of DXB-LR's final layout, as grade 1's, through
# the top's settings of mk/own.mk: dxb_lr's netlist, parasitics, constraints
# and sign-off run stand in for dxb's, beside the slice's final netlist and
# sign-off run of release 1.5. The virus run is the top bench's with DXB_LR
# defined, and each 2048x39 memory draws its estimate of 6.7 mW, each 32x46
# its 1.2 mW. The slice's own checks are release 1.5's. Flat timing counts
# the top's port budgets from the named reference register and is held to
# the release's +15 / +9 ps. Spares: every cell within 40 um of a cluster,
# the share reported and not held, since the distance governs.
LR_OWN_OUT ?= build/own_lr
LR_OWN_CHECKS := own-scan-dxb own-spares own-flat-timing own-skew own-clock-slew own-ir-block own-ir lr-rail-survey
lr_final = build/dxb_lr/$(LAST_dxb_lr)/dxb_lr
LR_ACTIVITY = $(LR_OWN_OUT)/activity/dxb_virus.vcd
LR_MACRO_MODELS := macros/memory_fault_pkg.sv macros/fakeram_32x46.v macros/fakeregfile_32x46.v macros/fakeram7_2048x39.v
LR_MEMORY_VIEWS := build/views/fakeram_32x46.lib build/views/fakeregfile_32x46.lib build/views/fakeram7_2048x39.lib
LR_KIT_LEFS = $(filter-out %/fakeram_256x64.lef,$(OWN_KIT_LEFS)) $(PLATFORM)/lef/fakeram7_2048x39.lef
# The four bump sites around the process monitor, which stands at a third of
# the die's width and half its height
LR_MISSING_BUMPS := 142.5,67.5 192.5,67.5 142.5,117.5 192.5,117.5

LR_OWN_SETTINGS = OWN_OUT=$(LR_OWN_OUT) OWN_TOP=dxb_lr OWN_TOP_LEFS=$(PLATFORM)/lef/fakeram7_2048x39.lef \
  OWN_PATCH_LIST_dxb= OWN_NETLIST_dxb=$(lr_final).v OWN_DEF_dxb=$(lr_final).def OWN_SPEF_dxb=$(lr_final).spef \
  OWN_SIGNOFF_dxb=build/signoff/dxb_lr OWN_CLOCK_LEVELS=dxb \
  $(foreach mode,$(MODES),OWN_SDC_$(mode)=constraints/dxb_lr/$(mode).sdc \
    OWN_CLOCK_SDC_dxb_$(mode)=constraints/dxb_lr/$(mode).sdc) \
  OWN_SCAN_DEFINES_dxb="SCAN_TOP DXB_LR" OWN_BENCH_DEFINES=DXB_LR OWN_MACRO_MODELS="$(LR_MACRO_MODELS)" \
  OWN_ACTIVITY=$(LR_OWN_OUT)/activity OWN_MEMORY_VIEWS="$(LR_MEMORY_VIEWS)" \
  OWN_MEMORY_MW="fakeram_32x46 1.2 fakeregfile_32x46 1.2 fakeram7_2048x39 6.7" \
  OWN_BUMPS=signoff/dxb_lr.bumps.toml OWN_MISSING_BUMPS="$(LR_MISSING_BUMPS)" OWN_KIT_LEFS="$(LR_KIT_LEFS)" \
  OWN_PORT_REFERENCE=$(LR_PORT_REFERENCE) \
  OWN_SPARE_OPTIONS_dxb="--keep-out --block-lef $(OWN_SLICE_LEF) --top dxb_lr --lef $(PLATFORM)/lef/fakeram7_2048x39.lef"

# The checks judge the layouts as they stand. Each runs in a make of its own
# that takes both final databases and their stamps as old, so that none can
# rebuild or stamp a layout stage.
LR_KEEP = $(foreach level,dxb_lr dxb_slice,-o build/$(level)/$(LAST_$(level))/inputs.sha \
  -o build/$(level)/$(LAST_$(level))/$(level).odb)

lr-own-checks:
	@failed=""; \
	for check in $(LR_OWN_CHECKS); do $(own_make) $$check $(LR_OWN_SETTINGS) $(LR_KEEP) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "DXB-LR own checks failed:$$failed"; exit 1; fi; \
	echo "DXB-LR own checks: all passed"

# FEED RULE
# As for grade 2, by its rule, after the clock stage and on the final layout. The clock
# stage's cells draw the power of its own analysis with the activity of
# DXB-LR's virus run, by grade 2's recipe, and the final layout's those of
# DXB-LR's sign-off run. Clock cells are traced through the slice's final
# netlist.
LR_RAIL_STAGES = clock $(LAST_dxb_lr)
RAIL_LEFS_dxb_lr = $(filter-out $(RAIL_TECH_LEF),$(CELL_LEFS)) $(MACRO_LEFS_dxb_lr)
RAIL_ROOTS_dxb_lr := clk_core scan_clk
G2_RAIL_SCOPES_dxb_lr := dxb_tb/dut

lr-rail-survey: G2_RAIL_ACTIVITY = $(LR_ACTIVITY)
lr-rail-survey:
	@$(own_make) $(LR_ACTIVITY) $(LR_OWN_SETTINGS) $(LR_KEEP)
	@failed=0; \
	$(foreach stage,$(LR_RAIL_STAGES), \
	  $(call stage_rail_rule,dxb_lr,$(stage),$(LR_OWN_OUT)/rails/$(stage),$(OWN_NETLIST_dxb_slice))) \
	exit $$failed

# SLVT SHARE
# Held to 20% until the layout is frozen
LR_SLVT_LIMIT_PCT := 20

lr-slvt-share:
	$(PYTHON) scripts/slvt_share.py --limit $(LR_SLVT_LIMIT_PCT) $(lr_final).v

# BAD INPUTS
# Flat timing, skew, clock slew, the feed rule and the SLVT share run the
# scripts of grades 1 and 2 on DXB-LR's files, and their bad inputs in
# own-tests cover them.
LR_TEST_OUT = $(LR_OWN_OUT)/tests
LR_OWN_TESTS := own-test-lr-top own-test-lr-scan own-test-lr-memory-power own-test-lr-layout own-test-lr-unchained own-test-lr-spares \
  own-test-lr-flat-reference own-test-lr-port-registers own-test-lr-clock-slew-bar own-test-lr-targets \
  own-test-lr-leakage own-test-vt-final-lr own-test-lr-activity own-test-lr-reset-bench

lr-own-tests:
	@failed=""; \
	for test in $(LR_OWN_TESTS); do $(own_make) $$test || failed="$$failed $$test"; done; \
	if [ -n "$$failed" ]; then echo "DXB-LR own check tests failed:$$failed"; exit 1; fi; \
	echo "DXB-LR own check tests: every check failed on its bad input"

# The small case of own-test-ir, whose top is dxb, taken for dxb_lr by the
# scan tracer, the clock-cell IR check and the whole-block IR report
LR_IR_CASE := tests/cases/own/ir

own-test-lr-top:
	$(call own_expect_failure,$(PYTHON) scripts/own/scan_chains.py --level dxb --top dxb_lr --chains 20 \
	  --netlist $(LR_IR_CASE)/top.v --block-netlist $(LR_IR_CASE)/slice.v --out $(LR_TEST_OUT)/top_scan, \
	  $(LR_TEST_OUT)/top_scan.log,has no module dxb_lr)
	$(call own_expect_failure,$(own_make) own-ir OWN_TOP=dxb_lr OWN_OUT=$(LR_TEST_OUT) \
	  OWN_NETLIST_dxb_slice=$(LR_IR_CASE)/slice.v OWN_IR_BLOCK_VOLTAGES=$(LR_IR_CASE)/block \
	  OWN_SIGNOFF_dxb_slice=$(LR_IR_CASE)/slice OWN_NETLIST_dxb=$(LR_IR_CASE)/top.v \
	  OWN_DEF_dxb=$(LR_IR_CASE)/top.def OWN_SIGNOFF_dxb=$(LR_IR_CASE)/top,$(LR_TEST_OUT)/top_ir.log,must hold dxb_slice and dxb_lr)
	$(call own_expect_failure,$(PYTHON) scripts/own/ir_block.py --top dxb_lr \
	  --voltages VDD=tests/cases/own/ir_block/VDD.csv VSS=tests/cases/own/ir_block/VSS.csv \
	  --power tests/cases/own/ir_block/power.tsv --flat-def tests/cases/own/ir_block/flat.def \
	  --bumps tests/cases/own/ir_block/bumps.toml --slice-netlist $(LR_IR_CASE)/slice.v \
	  --top-netlist $(LR_IR_CASE)/top.v --supply $(OWN_IR_BLOCK_SUPPLY_V) --scale $(OWN_IR_BLOCK_SCALE) \
	  --rail-limit $(OWN_IR_BLOCK_RAIL_PCT) --clock-limit $(OWN_IR_BLOCK_CLOCK_PCT) \
	  --maps $(LR_TEST_OUT)/top_ir_block --report $(LR_TEST_OUT)/top_ir_block.txt,$(LR_TEST_OUT)/top_ir_block.log,must hold dxb_slice and dxb_lr)

# dxb_lr's final netlist with the scan enable of the first chained scan flop
# in the file tied low, so that the flop takes its data input in the middle
# of a chain. The spare flops come first in the file, and theirs is tied
# already.
own-test-lr-scan:
	@mkdir -p $(LR_TEST_OUT)
	@sed "0,/\.SE(\([^s]\|s[^p]\)/s/\.SE(\([^s]\|s[^p]\)[^)]*)/.SE(1'b0)/" $(lr_final).v > $(LR_TEST_OUT)/scan_enable_tied.v
	@! cmp -s $(lr_final).v $(LR_TEST_OUT)/scan_enable_tied.v || { echo "$@: no scan enable was tied"; exit 1; }
	$(call own_expect_failure,$(own_make) own-scan-dxb $(LR_OWN_SETTINGS) $(LR_KEEP) OWN_OUT=$(LR_TEST_OUT) \
	  OWN_NETLIST_dxb=$(LR_TEST_OUT)/scan_enable_tied.v,$(LR_TEST_OUT)/scan.log,SCAN FAIL)

# dxb_lr's final netlist with its first spare flop named as a design flop,
# which then stands on no chain
own-test-lr-unchained:
	@mkdir -p $(LR_TEST_OUT)
	@sed 's/ spare_00_flop0 (/ extra_00_flop0 (/' $(lr_final).v > $(LR_TEST_OUT)/spare_renamed.v
	$(call own_expect_failure,$(own_make) own-scan-dxb $(LR_OWN_SETTINGS) $(LR_KEEP) OWN_OUT=$(LR_TEST_OUT) \
	  OWN_NETLIST_dxb=$(LR_TEST_OUT)/spare_renamed.v,$(LR_TEST_OUT)/unchained.log,scan flops are on no chain$(comma) such as extra_00_flop0)

# The spare check of dxb_lr with a distance limit of 30 um, under the 38 um
# that the final layout needs
own-test-lr-spares:
	$(call own_expect_failure,$(own_make) own-spares $(LR_OWN_SETTINGS) $(LR_KEEP) OWN_SPARE_DISTANCE_dxb=30,$\
	  $(LR_TEST_OUT)/spares.log,over the limit of 30 um)

# The whole-block analysis with 100 mW for each 2048x39 memory in place of
# 6.7 mW, which would pass if the estimates missed the memories
own-test-lr-memory-power:
	$(call own_expect_failure,$(own_make) own-ir-block $(LR_OWN_SETTINGS) $(LR_KEEP) OWN_OUT=$(LR_TEST_OUT)/memory_power \
	  OWN_MEMORY_MW="fakeram_32x46 1.2 fakeregfile_32x46 1.2 fakeram7_2048x39 100",$(LR_TEST_OUT)/memory_power.log,figures are over their limits)

# dxb_lr's layout targets on release 1.5's top, whose outline is 1.5:1, whose
# clock pins stand on the north edge and whose memories are 256x64
own-test-lr-layout:
	$(call own_expect_failure,$(own_make) check-layout-dxb_lr DATABASE=build/dxb/$(LAST_dxb)/dxb.odb $(LR_KEEP),$\
	  $(LR_TEST_OUT)/layout.log,FAIL outline: 288.360 x 192.240 um, 1.5000:1 against 2.72:1)
	@grep -q 'FAIL pin_edges: .*clk_core on north' $(LR_TEST_OUT)/layout.log \
	  || { echo "$@: the north clock pin was not found"; exit 1; }
	@echo "$@: $$(grep -m1 '^FAIL pin_edges' $(LR_TEST_OUT)/layout.log)"

.PHONY: lr-own-checks lr-rail-survey lr-slvt-share lr-own-tests $(LR_OWN_TESTS)

include mk/dxb_lr_release.mk
