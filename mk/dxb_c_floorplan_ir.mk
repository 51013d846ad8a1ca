# FLOORPLAN IR ESTIMATE
# The whole block's static IR drop on DXB-C's top floorplan trial, with
# release 1.5's instance powers at their new places, for two bump grids: the
# centred columns that DXB-C's floorplan writes, and release 1.5's columns
# anchored on the monitor. Scale, supply and limits are those of
# own-ir-block. The inputs are read as they stand and never rebuilt.

# The grids run in a make of their own, which names this file after the
# Makefile, so it must be harmless to read twice.
ifndef c_ir_makefile
c_ir_makefile := mk/dxb_c_floorplan_ir.mk
c_ir_make = $(MAKE) --no-print-directory -f Makefile -f $(c_ir_makefile)

# INPUTS
# Release 1.5's instance powers are those of grade 1's whole-block analysis
# (make own-ir-block) at the virus activity and TT, memories included.
C_IR_OUT ?= build/own_c/floorplan_ir
C_IR_GRIDS := centred monitor
C_IR_TRIAL_DEF ?= build/dxb_c_trial/place/dxb_c_trial.def
C_IR_TRIAL_NETLIST ?= build/dxb_c_trial/place/placed.v
C_IR_FLOORPLAN_DEF ?= build/dxb_c_trial/floorplan/dxb_c_trial.def
C_IR_FLOORPLAN_BUMPS ?= build/dxb_c_trial/floorplan/bumps.toml
C_IR_SLICE_DEF ?= build/dxb_slice_c/$(LAST_dxb_slice_c)/dxb_slice_c.def
C_IR_SLICE_NETLIST ?= build/dxb_slice_c/$(LAST_dxb_slice_c)/dxb_slice_c.v
C_IR_POWER ?= build/own/ir_block/power.tsv
C_IR_POWER_LOG ?= build/own/ir_block/power.log
# Grade 1's bump pitch and pad, which the centred grid's match with the
# floorplan's own list confirms
C_IR_BUMP_PITCH := 50
C_IR_BUMP_PAD := 20

# Only the centred grid has a list of the floorplan's own to match
c_ir_same_as_centred = --same-as $(C_IR_FLOORPLAN_BUMPS)
c_ir_same_as_monitor =

# STEPS
# $(call c_ir_flat,TOP_DEF,BUMPS,OUT) and $(call c_ir_power,POWER,LOG,FLAT_DEF,OUT)
c_ir_flat = $(PYTHON) scripts/own/flat_def.py --top-def $(1) --block-def $(C_IR_SLICE_DEF) --block dxb_slice \
  --lef $(OWN_KIT_LEFS) --bumps $(2) --out $(3)
c_ir_power = $(PYTHON) scripts/own/floorplan_ir.py power --power $(1) --power-log $(2) --flat-def $(3) \
  --lef $(OWN_KIT_LEFS) --out $(4)

.PHONY: c-floorplan-ir own-test-c-floorplan-ir $(addprefix c-floorplan-ir-,$(C_IR_GRIDS))

# Outputs of an earlier run are removed first, so that the table never reads
# them after a failed step.
$(addprefix c-floorplan-ir-,$(C_IR_GRIDS)): c-floorplan-ir-%:
	@mkdir -p $(C_IR_OUT)/$*
	@rm -f $(addprefix $(C_IR_OUT)/$*/,bumps.toml sites.tsv missing.txt flat.def power.tsv \
	  VDD.csv VSS.csv VDD.log VSS.log VDD.png VSS.png report.txt)
	@$(PYTHON) scripts/own/floorplan_ir.py bumps --grid $* --floorplan-def $(C_IR_FLOORPLAN_DEF) \
	  --pitch $(C_IR_BUMP_PITCH) --pad $(C_IR_BUMP_PAD) $(c_ir_same_as_$*) \
	  --out $(C_IR_OUT)/$*/bumps.toml --sites $(C_IR_OUT)/$*/sites.tsv --missing $(C_IR_OUT)/$*/missing.txt
	@$(call c_ir_flat,$(C_IR_TRIAL_DEF),$(C_IR_OUT)/$*/bumps.toml,$(C_IR_OUT)/$*/flat.def)
	@$(call c_ir_power,$(C_IR_POWER),$(C_IR_POWER_LOG),$(C_IR_OUT)/$*/flat.def,$(C_IR_OUT)/$*/power.tsv)
	@for rail in VDD VSS; do \
	  RAIL=$$rail POWER_SCALE=$(OWN_IR_BLOCK_SCALE) SUPPLY_V=$(OWN_IR_BLOCK_SUPPLY_V) THREADS=$(OWN_THREADS) \
	  FLAT_DEF=$(C_IR_OUT)/$*/flat.def POWER=$(C_IR_OUT)/$*/power.tsv VOLTAGES=$(C_IR_OUT)/$*/$$rail.csv \
	  $(OWN_TIMER) scripts/own/ir_block.tcl > $(C_IR_OUT)/$*/$$rail.log 2>&1 \
	  || { tail -5 $(C_IR_OUT)/$*/$$rail.log; exit 1; }; \
	done
	@$(PYTHON) scripts/own/ir_block.py --voltages VDD=$(C_IR_OUT)/$*/VDD.csv VSS=$(C_IR_OUT)/$*/VSS.csv \
	  --power $(C_IR_OUT)/$*/power.tsv --flat-def $(C_IR_OUT)/$*/flat.def --bumps $(C_IR_OUT)/$*/bumps.toml \
	  --slice-netlist $(C_IR_SLICE_NETLIST) --top-netlist $(C_IR_TRIAL_NETLIST) \
	  --supply $(OWN_IR_BLOCK_SUPPLY_V) --scale $(OWN_IR_BLOCK_SCALE) \
	  --rail-limit $(OWN_IR_BLOCK_RAIL_PCT) --clock-limit $(OWN_IR_BLOCK_CLOCK_PCT) \
	  --missing-bumps $$(cat $(C_IR_OUT)/$*/missing.txt) --maps $(C_IR_OUT)/$* --report $(C_IR_OUT)/$*/report.txt

# TABLE
# Both grids run even when the first fails, so that the table shows what
# there is, and the target then fails. The figures are estimates: the
# memories have typical views only, and every cell draws release 1.5's virus
# power at its new place.
c-floorplan-ir:
	@rm -f $(C_IR_OUT)/table.txt
	@status=0; \
	for grid in $(C_IR_GRIDS); do $(c_ir_make) c-floorplan-ir-$$grid || status=1; done; \
	$(PYTHON) scripts/own/floorplan_ir.py table --grids $(foreach grid,$(C_IR_GRIDS),$(grid)=$(C_IR_OUT)/$(grid)) \
	  --scale $(OWN_IR_BLOCK_SCALE) --supply $(OWN_IR_BLOCK_SUPPLY_V) --out $(C_IR_OUT)/table.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "floorplan IR: FAIL: a step above failed"; fi; \
	exit $$status

# BAD INPUTS
# Release 1.5's power table cut short, the trial without slice copy 3, a
# trial with nothing but a memory and a decap, so that a buffer's power finds
# no cell and the written total falls short, and the floorplan's bump list
# with one feed point moved by 1 um.
C_IR_TESTS = $(C_IR_OUT)/tests
C_IR_CASES := tests/cases/own/floorplan_ir

c_ir_short = $(call c_ir_power,$(C_IR_TESTS)/short_power.tsv,$(C_IR_POWER_LOG),$(C_IR_TESTS)/flat.def,$(C_IR_TESTS)/short.tsv)
c_ir_no_slice3 = { $(call c_ir_flat,$(C_IR_TESTS)/no_slice3.def,$(C_IR_FLOORPLAN_BUMPS),$(C_IR_TESTS)/no_slice3_flat.def) \
  && $(call c_ir_power,$(C_IR_POWER),$(C_IR_POWER_LOG),$(C_IR_TESTS)/no_slice3_flat.def,$(C_IR_TESTS)/no_slice3.tsv); }
c_ir_nowhere = $(call c_ir_power,$(C_IR_CASES)/power.tsv,$(C_IR_CASES)/power.log,$(C_IR_CASES)/flat.def,$(C_IR_TESTS)/nowhere.tsv)
c_ir_moved_bumps = $(PYTHON) scripts/own/floorplan_ir.py bumps --grid centred --floorplan-def $(C_IR_FLOORPLAN_DEF) \
  --pitch $(C_IR_BUMP_PITCH) --pad $(C_IR_BUMP_PAD) --same-as $(C_IR_TESTS)/moved_bumps.toml \
  --out $(C_IR_TESTS)/bumps.toml --sites $(C_IR_TESTS)/sites.tsv --missing $(C_IR_TESTS)/missing.txt

own-test-c-floorplan-ir:
	@mkdir -p $(C_IR_TESTS)
	@head -n 100000 $(C_IR_POWER) > $(C_IR_TESTS)/short_power.tsv
	@grep -v '^ *- u_slice3 dxb_slice ' $(C_IR_TRIAL_DEF) > $(C_IR_TESTS)/no_slice3.def
	@sed 's/"M9", 36.080, 6.725/"M9", 36.080, 7.725/' $(C_IR_FLOORPLAN_BUMPS) > $(C_IR_TESTS)/moved_bumps.toml
	@$(call c_ir_flat,$(C_IR_TRIAL_DEF),$(C_IR_FLOORPLAN_BUMPS),$(C_IR_TESTS)/flat.def) > $(C_IR_TESTS)/flat.log 2>&1 \
	  || { tail -5 $(C_IR_TESTS)/flat.log; exit 1; }
	$(call own_expect_failure,$(c_ir_short),$(C_IR_TESTS)/short_power.log,but its log counts)
	$(call own_expect_failure,$(c_ir_no_slice3),$(C_IR_TESTS)/no_slice3.log,has no slice copy u_slice3)
	$(call own_expect_failure,$(c_ir_nowhere),$(C_IR_TESTS)/nowhere.log,differs from release 1.5)
	$(call own_expect_failure,$(c_ir_moved_bumps),$(C_IR_TESTS)/moved_bumps.log,grid read from the straps differs)
endif
