# RELEASE 3.0
# DXB-LR's release bars on its final, swapped layout, the reports that the
# release records, and a bad input for each check of the project's own.

# PORT REFERENCE
# Grade 2's rule on the layout after the spares: the top's register nearest
# the mean clock arrival of its own registers at SS in func. The pick is
# printed; constraints/dxb_lr/port_reference.tcl keeps it by name.
lr-port-reference: build/dxb_lr/$(PRESWAP_dxb_lr)/dxb_lr.odb
	@mkdir -p $(LR_OWN_OUT)
	@LEVEL=dxb_lr STAGE=report FROM_STAGE=$(PRESWAP_dxb_lr) CORNER=SS SDC_FILE=constraints/dxb_lr/func.sdc \
	  THREADS=$(PNR_THREADS) $(PNR) scripts/reports/port_reference.tcl > $(LR_OWN_OUT)/port_reference.log 2>&1 \
	  || { tail -5 $(LR_OWN_OUT)/port_reference.log; exit 1; }
	@tail -1 $(LR_OWN_OUT)/port_reference.log
	@echo "port reference kept: $$(grep '^set port_reference_pin' $(LR_PORT_REFERENCE))"

# A reference file that names a register the top lacks must stop flat timing.
own-test-lr-flat-reference:
	$(call own_expect_failure,$(own_make) own-flat-timing $(LR_OWN_SETTINGS) $(LR_KEEP) OWN_OUT=$(LR_TEST_OUT)/flat_reference \
	  OWN_MODES=func OWN_CORNERS=SS OWN_PORT_REFERENCE=tests/cases/own/flat/reference_missing.tcl,$\
	  $(LR_TEST_OUT)/flat_reference.log,names no register clock pin of dxb_lr)

# COMPOSITE OUTPUT REGISTERS
# Per bit, on the final layout at SS and at FF in func: the distance from
# the register to its pin, which must stay within 30 um, the clock-to-out at
# the pin and its spread across the bus, the clock transition at the
# registers and their leaf drivers, and the nearest spare cell.
LR_PORT_REGISTER_MAX_UM := 30
LR_PORT_REGISTER_OUT = $(LR_OWN_OUT)/port_registers
lr_port_registers = LEVEL=dxb_lr STAGE=report FROM_STAGE=$(1) CORNER=$(2) SDC_FILE=constraints/dxb_lr/func.sdc \
  REPORT=$(3).tsv MAX_DISTANCE_UM=$(LR_PORT_REGISTER_MAX_UM) \
  THREADS=$(PNR_THREADS) $(PNR) scripts/reports/port_registers.tcl > $(3).log 2>&1

lr-port-registers:
	@mkdir -p $(LR_PORT_REGISTER_OUT)
	@failed=0; \
	$(foreach corner,SS FF,$(call lr_port_registers,$(LAST_dxb_lr),$(corner),$(LR_PORT_REGISTER_OUT)/$(corner)) \
	  || { tail -3 $(LR_PORT_REGISTER_OUT)/$(corner).log; failed=1; }; \
	  grep -h '^port registers $(LAST_dxb_lr) $(corner):' $(LR_PORT_REGISTER_OUT)/$(corner).log || failed=1;) \
	exit $$failed

# The layout before placement, where every register stands at the origin
own-test-lr-port-registers:
	@mkdir -p $(LR_TEST_OUT)
	$(call own_expect_failure,$(call lr_port_registers,swap,SS,$(LR_TEST_OUT)/port_registers_swap),$\
	  $(LR_TEST_OUT)/port_registers_swap.log,registers stand further than 30 um from their pins)

# CLOCK TRANSITION BAR
# Every clock-network pin of the flat block at 55 ps or less in every mode
# and at every corner, below the constraints' 60 ps, from own-clock-slew's
# tables. The bad input is the top's func table at SS with memory 5's
# clock buffer at 58 ps: the eight slowest pins of run r38's table, the
# level renamed and that one figure edited by hand.
LR_CLOCK_SLEW_BAR_PS := 55
lr_clock_slew_bar = $(PYTHON) scripts/own/clock_slew_bar.py $(1) --bar-ps $(LR_CLOCK_SLEW_BAR_PS) \
  --levels dxb_lr --modes $(2) --corners $(3)

lr-clock-slew-bar:
	@$(call lr_clock_slew_bar,$(LR_OWN_OUT)/clock_slew,$(MODES),SS TT FF)

own-test-lr-clock-slew-bar:
	$(call own_expect_failure,$(call lr_clock_slew_bar,$(CLOCK_SLEW_BAR_CASES)/lr_over,func,SS),$\
	  $(LR_TEST_OUT)/clock_slew_bar.log,FAIL: .* worst 58.00 ps at u_delay_u_mem5_u_ram_clock)

# RELEASE TARGETS
# Sign-off's worst setup and hold at +20 and +9 ps, and power caps of
# DXB-LR's own: the virus power of its final layout plus 0.1% (run r39:
# 132.77 mW from sign-off, 143.40 mW for the whole block, 35.7% and 32.6%
# over release 1.5's 97.867 and 108.12 mW).
LR_TARGET_SETUP_PS := 20
LR_TARGET_HOLD_PS := 9
LR_TARGET_POWER_MW := dxb_lr=132.903
LR_TARGET_BLOCK_POWER_MW := 143.54

# $(call lr_targets,SETUP_PS,POWER_MW,BLOCK_POWER_MW)
lr_targets = $(PYTHON) scripts/own/release_targets.py --signoff build/signoff/dxb_lr \
  --setup-min-ps $(1) --hold-min-ps $(LR_TARGET_HOLD_PS) --power-max $(2) \
  --block-power $(LR_OWN_OUT)/ir_block/power.log --block-power-max $(3)

lr-targets:
	@$(call lr_targets,$(LR_TARGET_SETUP_PS),$(LR_TARGET_POWER_MW),$(LR_TARGET_BLOCK_POWER_MW))

# DXB-LR's sign-off results against a setup bar of 100 ps
own-test-lr-targets:
	$(call own_expect_failure,$(call lr_targets,100,$(LR_TARGET_POWER_MW),$(LR_TARGET_BLOCK_POWER_MW)),$\
	  $(LR_TEST_OUT)/targets_setup.log,dxb_lr setup .* is under +100 ps)

# LEAKAGE
# The top's own standard cells at SS must leak at least 40% less than run
# r37's layout, whose figures run r39 took with the mended script from run
# r38's clean build of 8a69d08 (runs/reports/dxb_lr_leakage_r37.tsv, from
# scripts/own/leakage.py). Reported as well against the same build's layout
# before the swaps, by threshold and unit. The slice is release 1.5's.
LR_LEAKAGE_OUT = $(LR_OWN_OUT)/leakage
LR_LEAKAGE_BASE := runs/reports/dxb_lr_leakage_r37.tsv
LR_LEAKAGE_MIN_SAVING_PCT := 40
lr_leakage = $(PYTHON) scripts/own/leakage.py --slice-netlist build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.v \
  --top-netlist $(1) --top-module dxb_lr --corners $(LEAKAGE_CORNERS)

lr-leakage:
	@mkdir -p $(LR_LEAKAGE_OUT)
	@rm -f $(addprefix $(LR_LEAKAGE_OUT)/,report.txt leakage.tsv preswap.tsv preswap.txt against_preswap.txt)
	@$(call lr_leakage,build/dxb_lr/$(PRESWAP_dxb_lr)/dxb_lr.v) --report $(LR_LEAKAGE_OUT)/preswap.txt \
	  --tsv $(LR_LEAKAGE_OUT)/preswap.tsv > /dev/null
	@$(call lr_leakage,$(lr_final).v) --before $(LR_LEAKAGE_OUT)/preswap.tsv \
	  --report $(LR_LEAKAGE_OUT)/against_preswap.txt --tsv $(LR_LEAKAGE_OUT)/against_preswap.tsv | grep '^saved'
	@$(call lr_leakage,$(lr_final).v) --before $(LR_LEAKAGE_BASE) --saving-of top \
	  --min-saving $(LR_LEAKAGE_MIN_SAVING_PCT) --report $(LR_LEAKAGE_OUT)/report.txt --tsv $(LR_LEAKAGE_OUT)/leakage.tsv

# The layout before the swaps held to the same target
own-test-lr-leakage:
	$(call own_expect_failure,$(call lr_leakage,build/dxb_lr/$(PRESWAP_dxb_lr)/dxb_lr.v) --before $(LR_LEAKAGE_BASE) \
	  --saving-of top --min-saving $(LR_LEAKAGE_MIN_SAVING_PCT) --report $(LR_TEST_OUT)/leakage.txt \
	  --tsv $(LR_TEST_OUT)/leakage.tsv,$(LR_TEST_OUT)/leakage.log,own standard cells leak)

# THRESHOLD STAGES
# The swap stage must count every delay memory of the final netlist under
# the memory margin.
LR_VT_LOG ?= build/dxb_lr/vt_swap/run.log
lr-vt-memories:
	@memories=$$(grep -c ' fakeram7_2048x39 ' $(lr_final).v); \
	line=$$(grep -h '^vt margins: .* memories' $(LR_VT_LOG)); \
	counted=$$(echo "$$line" | sed -n 's/.* from or to \([0-9]*\) memories.*/\1/p'); \
	if [ -z "$$counted" ] || [ "$$counted" != "$$memories" ]; then \
	  echo "vt memories: FAIL: $(LR_VT_LOG) counts '$$counted' memories under the memory margin, the netlist holds $$memories"; exit 1; fi; \
	echo "vt memories: $$line"

# A swap log from the name pattern before release 3.0, which found no
# 2048x39 memory, and vt_final given a buffer on a path into memory 1's
# write data swapped SLVT to RVT, which leaves it about +33 ps, over the
# setup margin and under the memory margin.
own-test-vt-final-lr:
	$(call own_expect_failure,$(MAKE) --no-print-directory lr-vt-memories LR_VT_LOG=tests/cases/eco/vt_final/lr_swap_no_memory.log,$\
	  $(LR_TEST_OUT)/vt_memories.log,counts .0. memories under the memory margin)
	$(call vt_final_failure,dxb_lr,lr_memory_input,,lr_memory_input,$\
	  vt check: rebuffer3329 misses its memory setup margin)
	@rm -rf $(VT_FINAL_TESTS)/lr_memory_input

.PHONY: lr-port-reference lr-port-registers lr-clock-slew-bar lr-targets lr-leakage lr-vt-memories \
  own-test-lr-flat-reference own-test-lr-port-registers own-test-lr-clock-slew-bar own-test-lr-targets \
  own-test-lr-leakage own-test-vt-final-lr
