include tools/own.mk

OWN_CHECKS := own-scan-dxb_slice own-scan-dxb own-reset-rtl own-reset-netlist own-flat-timing own-skew \
  own-ir-block own-ir own-clock-slew own-spares own-leakage own-targets
OWN_TESTS := own-test-scan own-test-reset own-test-flat-timing own-test-skew own-test-ir own-test-ir-share \
  own-test-ir-block own-test-ir-block-limits own-test-clock-slew own-test-release-start \
  own-test-patch-cones own-test-scan-spares own-test-spares own-test-layout-spares own-test-metal-spares \
  own-test-metal-scan own-test-metal-skew own-test-gds-layers own-test-check-setup own-test-metal-list own-test-leakage own-test-targets own-test-gds-masks own-test-flat-targets

.PHONY: own-checks own-tests own-reset clock-latency clock-moves leakage $(OWN_CHECKS) $(OWN_TESTS)

# INPUTS

# Final results of each level, from the layout flow and from sign-off's
# output folder. Each can be given on make's command line.
OWN_NETLIST_dxb_slice ?= build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.v
OWN_NETLIST_dxb ?= build/dxb/$(LAST_dxb)/dxb.v
OWN_DEF_dxb_slice ?= build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.def
OWN_DEF_dxb ?= build/dxb/$(LAST_dxb)/dxb.def
OWN_SPEF_dxb_slice ?= build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.spef
OWN_SPEF_dxb ?= build/dxb/$(LAST_dxb)/dxb.spef
OWN_SIGNOFF_dxb_slice ?= build/signoff/dxb_slice
OWN_SIGNOFF_dxb ?= build/signoff/dxb
OWN_OUT ?= build/own
# The module of the top, which the long-reach derivative names dxb_lr, and
# the LEFs of its macros that the released design does not use
OWN_TOP ?= dxb
OWN_TOP_LEFS ?=
own_module = $(if $(filter dxb,$(1)),$(OWN_TOP),$(1))
# The top's scripts are given both only where they differ from dxb's, so
# that the released command lines stay as they were
own_top_option = $(if $(filter-out dxb,$(OWN_TOP)), --top $(OWN_TOP))$(if $(OWN_TOP_LEFS), --lef $(OWN_TOP_LEFS))

# The metal patch that the top's final layout holds. A spare cell named in
# it is a design cell, and every other spare keeps the spare rules.
OWN_PATCH_LIST_dxb_slice ?=
OWN_PATCH_LIST_dxb ?= flow/dxb/lock_patch.txt
own_patch_option = $(if $(OWN_PATCH_LIST_$(1)),--patch-list $(OWN_PATCH_LIST_$(1)))

OWN_MACRO_MODELS := macros/memory_fault_pkg.sv macros/fakeram_32x46.v macros/fakeregfile_32x46.v macros/fakeram_256x64.v
OWN_CELL_MODELS = $(SIM_CELL_MODELS) scripts/own/clock_gate_cells.v
own_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
own_netlists_dxb_slice = $(OWN_NETLIST_dxb_slice)
own_netlists_dxb = $(OWN_NETLIST_dxb_slice) $(OWN_NETLIST_dxb)

# $(call own_expect_failure,COMMAND,LOG,MESSAGE) passes only when the command
# fails and its log holds the message.
define own_expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then echo "$@: the check passed on a bad input"; tail -20 $(2); exit 1; fi
	@grep -q '$(3)' $(2) || { echo "$@: the check failed without '$(3)'"; tail -20 $(2); exit 1; }
	@echo "$@: failed as it must: $$(grep -m1 '$(3)' $(2))"
endef

# ALL CHECKS
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(own_make) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

own-tests:
	@failed=""; \
	for test in $(OWN_TESTS); do $(own_make) $$test || failed="$$failed $$test"; done; \
	if [ -n "$$failed" ]; then echo "own check tests failed:$$failed"; exit 1; fi; \
	echo "own check tests: every check failed on its bad input"

# SCAN SHIFT

# The chains' lengths and inversions are traced from the netlist, and a
# pattern is then shifted through every chain at once.
OWN_CHAINS_dxb_slice := 4
OWN_CHAINS_dxb := 20
OWN_SCAN_DEFINES_dxb := SCAN_TOP

own-scan-dxb_slice own-scan-dxb: own-scan-%: $(SIM_CELL_MODELS)
	@mkdir -p $(OWN_OUT)/scan/$*
	@$(PYTHON) scripts/own/scan_chains.py --level $* --netlist $(OWN_NETLIST_$*) --chains $(OWN_CHAINS_$*) \
	  $(if $(filter dxb,$*),--block-netlist $(OWN_NETLIST_dxb_slice)$(own_top_option)) $(call own_patch_option,$*) --out $(OWN_OUT)/scan/$*
	@$(PYTHON) scripts/own/empty_cells.py --out $(OWN_OUT)/scan/$*/empty_cells.v $(own_netlists_$*)
	@$(call own_simulate_netlist,scan_shift_tb,$(OWN_SCAN_DEFINES_$*),$(OWN_OUT)/scan/$*,,$(OWN_CELL_MODELS) \
	  $(OWN_OUT)/scan/$*/empty_cells.v $(OWN_MACRO_MODELS) $(own_netlists_$*) scripts/own/scan_shift_tb.sv, \
	  $(OWN_OUT)/scan/$*/shift.log) || { tail -20 $(OWN_OUT)/scan/$*/shift.log; exit 1; }
	@grep -q '^SCAN PASS' $(OWN_OUT)/scan/$*/shift.log || { tail -20 $(OWN_OUT)/scan/$*/shift.log; exit 1; }
	@echo "scan shift $(call own_module,$*): every chain shifts its pattern ($(OWN_OUT)/scan/$*/shift.log)"

# SPARES AND DECAP

# Each standard cell lies within the distance of a spare cluster. The top's
# spares are 0.8% to 1.2% of its other standard cells, and its DEF must hold
# the process monitor's keep-out.
OWN_SPARE_DISTANCE_dxb_slice := 25
OWN_SPARE_DISTANCE_dxb := 40
OWN_SLICE_LEF ?= build/dxb_slice/abstract/dxb_slice.lef
OWN_SPARE_OPTIONS_dxb = --share-limits 0.8 1.2 --keep-out --block-lef $(OWN_SLICE_LEF)

own-spares:
	@failed=0; \
	$(foreach level,dxb_slice dxb,$(PYTHON) scripts/own/spares.py --level $(level) --def $(OWN_DEF_$(level)) \
	  --netlist $(OWN_NETLIST_$(level)) --distance-limit $(OWN_SPARE_DISTANCE_$(level)) \
	  $(OWN_SPARE_OPTIONS_$(level)) $(call own_patch_option,$(level)) || failed=1;) \
	exit $$failed

# RESET

# The RTL always runs. The final netlists run as well once both exist, and
# own-checks demands them.
OWN_RESET_RTL_LISTS ?= rtl/dxb.f
OWN_RESET_RTL_FILES ?=

own-reset: own-reset-rtl
	@if [ -f $(OWN_NETLIST_dxb_slice) ] && [ -f $(OWN_NETLIST_dxb) ]; then \
	  $(own_make) own-reset-netlist; \
	else \
	  echo "reset: NOT RUN on the netlists, since $(OWN_NETLIST_dxb_slice) or $(OWN_NETLIST_dxb) is missing"; \
	fi

own-reset-rtl: $(SIM_CELL_MODELS)
	@mkdir -p $(OWN_OUT)/reset
	@$(call own_simulate,reset_tb,,,$(OWN_RESET_RTL_LISTS),$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) \
	  $(OWN_RESET_RTL_FILES) scripts/own/reset_tb.sv,$(OWN_OUT)/reset/rtl.log) \
	  || { tail -20 $(OWN_OUT)/reset/rtl.log; exit 1; }
	@grep -q '^RESET PASS' $(OWN_OUT)/reset/rtl.log || { tail -20 $(OWN_OUT)/reset/rtl.log; exit 1; }
	@echo "reset on the RTL: $$(grep '^RESET PASS' $(OWN_OUT)/reset/rtl.log)"

own-reset-netlist: $(SIM_CELL_MODELS)
	@mkdir -p $(OWN_OUT)/reset
	@$(PYTHON) scripts/own/empty_cells.py --out $(OWN_OUT)/reset/empty_cells.v $(own_netlists_dxb)
	@$(call own_simulate_netlist,reset_tb,,,,$(OWN_CELL_MODELS) $(OWN_OUT)/reset/empty_cells.v \
	  $(OWN_MACRO_MODELS) $(own_netlists_dxb) scripts/own/reset_tb.sv,$(OWN_OUT)/reset/netlist.log) \
	  || { tail -20 $(OWN_OUT)/reset/netlist.log; exit 1; }
	@grep -q '^RESET PASS' $(OWN_OUT)/reset/netlist.log || { tail -20 $(OWN_OUT)/reset/netlist.log; exit 1; }
	@echo "reset on the final netlists: $$(grep '^RESET PASS' $(OWN_OUT)/reset/netlist.log)"

# FLAT TIMING AND SKEW

# Both levels' netlists are linked into one flat design, with each slice
# copy's parasitics read under its instance. ASAP7 has one set of RC rules,
# so one SPEF serves both corners unless OWN_SPEF_<level>_<corner> is given.
OWN_CORNERS ?= SS FF
OWN_MODES ?= func shift bist
OWN_SKEW_LIMIT_PS := 100
own_spef = $(or $(OWN_SPEF_$(1)_$(2)),$(OWN_SPEF_$(1)))
own_sdc = $(or $(OWN_SDC_$(1)),constraints/dxb/$(1).sdc)

# $(call own_flat_session,MODE,CORNER,CHECK,REPORT) writes REPORT and a log
# beside it. The arrivals take the top's used spares from used_spares.txt in
# the report's folder. $(call own_used_spares,LEVEL,FILE) writes a level's
# used spares, one name a line, from its patch list, or an empty file.
own_flat_session = CORNER=$(2) MODE=$(1) CHECK=$(3) REPORT=$(4) TOP=$(OWN_TOP) BLOCK=dxb_slice THREADS=$(OWN_THREADS) \
  SETUP_MIN_PS=$(OWN_FLAT_SETUP_MIN_PS) HOLD_MIN_PS=$(OWN_FLAT_HOLD_MIN_PS) \
  NETLISTS="$(OWN_NETLIST_dxb_slice) $(OWN_NETLIST_dxb)" SDC_FILE=$(call own_sdc,$(1)) PORT_REFERENCE=$(OWN_PORT_REFERENCE) \
  USED_SPARES=$(dir $(4))used_spares.txt \
  TOP_SPEF=$(call own_spef,dxb,$(2)) BLOCK_SPEF=$(call own_spef,dxb_slice,$(2)) \
  $(OWN_TIMER) scripts/own/flat_timing.tcl > $(basename $(4)).log 2>&1
own_used_spares = $(if $(OWN_PATCH_LIST_$(1)),$(PYTHON) scripts/own/patch_list.py $(OWN_PATCH_LIST_$(1)) \
  --used-spares $(2),: > $(2))

own-flat-timing:
	@mkdir -p $(OWN_OUT)/flat
	@failed=0; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES), \
	  $(call own_flat_session,$(mode),$(corner),slack,$(OWN_OUT)/flat/$(mode)_$(corner).tsv) || failed=1; \
	  grep -h '^flat timing $(mode) $(corner):' $(OWN_OUT)/flat/$(mode)_$(corner).log \
	    || { tail -5 $(OWN_OUT)/flat/$(mode)_$(corner).log; failed=1; };)) \
	exit $$failed

own-skew:
	@mkdir -p $(OWN_OUT)/flat
	@$(call own_used_spares,dxb,$(OWN_OUT)/flat/used_spares.txt)
	@$(foreach corner,$(OWN_CORNERS), \
	  $(call own_flat_session,func,$(corner),arrivals,$(OWN_OUT)/flat/arrivals_$(corner).tsv) \
	    || { tail -5 $(OWN_OUT)/flat/arrivals_$(corner).log; exit 1; };)
	@$(PYTHON) scripts/own/clock_skew.py --top $(OWN_TOP) --copies 4 --limit-ps $(OWN_SKEW_LIMIT_PS) \
	  $(foreach corner,$(OWN_CORNERS),$(corner)=$(OWN_OUT)/flat/arrivals_$(corner).tsv)

# CLOCK SLEW

# Every leaf pin of each level's clock network, at every corner and in every
# mode, against the clock-path transition limit of that mode's constraints.
# The top is timed flat with its slice copies, as sign-off reads it.
OWN_CLOCK_LEVELS ?= dxb_slice dxb
OWN_CLOCK_CORNERS ?= SS TT FF
OWN_CLOCK_KINDS_dxb_slice := register buffer gate memory
OWN_CLOCK_KINDS_dxb := register buffer gate memory mux slice
own_clock_sdc = $(or $(OWN_CLOCK_SDC_$(1)_$(2)),constraints/$(1)/$(2).sdc)
own_clock_block_dxb := dxb_slice

# $(call own_clock_session,LEVEL,MODE,CORNER) writes a TSV of every pin and a
# log beside it.
own_clock_session = LEVEL=$(call own_module,$(1)) MODE=$(2) CORNER=$(3) TOP=$(call own_module,$(1)) BLOCK=$(own_clock_block_$(1)) \
  KINDS="$(OWN_CLOCK_KINDS_$(1))" THREADS=$(OWN_THREADS) NETLISTS="$(own_netlists_$(1))" \
  TOP_SPEF=$(call own_spef,$(1),$(3)) BLOCK_SPEF=$(call own_spef,dxb_slice,$(3)) \
  SDC_FILE=$(call own_clock_sdc,$(1),$(2)) REPORT=$(OWN_OUT)/clock_slew/$(call own_module,$(1))_$(2)_$(3).tsv \
  $(OWN_TIMER) scripts/own/clock_slew.tcl > $(OWN_OUT)/clock_slew/$(call own_module,$(1))_$(2)_$(3).log 2>&1

own-clock-slew:
	@mkdir -p $(OWN_OUT)/clock_slew
	@failed=0; \
	$(foreach level,$(OWN_CLOCK_LEVELS),$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CLOCK_CORNERS), \
	  $(call own_clock_session,$(level),$(mode),$(corner)) || failed=1; \
	  grep -h '^clock slew $(call own_module,$(level)) $(mode) $(corner):' $(OWN_OUT)/clock_slew/$(call own_module,$(level))_$(mode)_$(corner).log \
	    || { tail -5 $(OWN_OUT)/clock_slew/$(call own_module,$(level))_$(mode)_$(corner).log; failed=1; };))) \
	exit $$failed

# CLOCK LATENCY
# A report for the chip's clock tree, not a check: the rising arrival at
# every register and memory clock pin of the flat design, in each mode and
# at each corner.
OWN_LATENCY_CORNERS := SS TT FF

clock-latency:
	@mkdir -p $(OWN_OUT)/latency
	@$(call own_used_spares,dxb,$(OWN_OUT)/latency/used_spares.txt)
	@$(foreach corner,$(OWN_LATENCY_CORNERS),$(foreach mode,$(OWN_MODES), \
	  $(call own_flat_session,$(mode),$(corner),arrivals,$(OWN_OUT)/latency/$(mode)_$(corner).tsv) \
	    || { tail -5 $(OWN_OUT)/latency/$(mode)_$(corner).log; exit 1; };))
	@$(PYTHON) scripts/own/clock_latency.py $(foreach corner,$(OWN_LATENCY_CORNERS),$(foreach mode,$(OWN_MODES), \
	  $(mode):$(corner)=$(OWN_OUT)/latency/$(mode)_$(corner).tsv))

# IR DROP AT CLOCK CELLS

# The 2% limit at clock cells under 1.25 times the virus power is 1.6% at
# virus power, shared as 1.2% for the top and 0.4% for the slice. The slice's
# share comes from the slice's own analysis and the top's at its own cells
# from the top's. Over the slices' clock cells, both levels together come
# from the whole-block analysis (make own-ir-block), and the top's share is
# what that adds to the slice's own drop.
OWN_IR_SLICE_PCT := 0.4
OWN_IR_TOP_PCT := 1.2
OWN_IR_SUM_PCT := 1.6
OWN_IR_BLOCK_VOLTAGES ?= $(OWN_OUT)/ir_block

own-ir:
	@mkdir -p $(OWN_OUT)
	@$(PYTHON) scripts/own/ir_clock_cells.py \
	  --slice-netlist $(OWN_NETLIST_dxb_slice) --slice-signoff $(OWN_SIGNOFF_dxb_slice) \
	  --top-netlist $(OWN_NETLIST_dxb)$(own_top_option) --top-def $(OWN_DEF_dxb) --top-signoff $(OWN_SIGNOFF_dxb) \
	  --block-voltages VDD=$(OWN_IR_BLOCK_VOLTAGES)/VDD.csv VSS=$(OWN_IR_BLOCK_VOLTAGES)/VSS.csv \
	  --block-scale $(OWN_IR_BLOCK_SCALE) --block-corner $(OWN_IR_BLOCK_CORNER) \
	  --slice-limit $(OWN_IR_SLICE_PCT) --top-limit $(OWN_IR_TOP_PCT) --sum-limit $(OWN_IR_SUM_PCT) \
	  > $(OWN_OUT)/ir_clock_cells.txt 2>&1; status=$$?; cat $(OWN_OUT)/ir_clock_cells.txt; exit $$status

# VIRUS ACTIVITY
# The top bench's virus run on both final netlists, at the sign-off period.
# A second root module dumps every net of the block from the first clock edge
# of the virus window to the first edge after it, so that the bench itself
# writes no file.
OWN_ACTIVITY := build/activity
OWN_VIRUS_SEED := 7
OWN_VIRUS_PERIOD_NS := 0.941176
OWN_BENCH_FILES := rtl/common/dxb_pkg.sv model/dxb_model_pkg.sv tb/dxb_tb.sv scripts/own/virus_dump.sv
# The long-reach derivative runs the same bench with DXB_LR defined
OWN_BENCH_DEFINES :=
own_bench_defines = $(if $(OWN_BENCH_DEFINES), $(addprefix -D,$(OWN_BENCH_DEFINES)))

$(OWN_ACTIVITY)/dxb_virus.vcd: $(OWN_NETLIST_dxb_slice) $(OWN_NETLIST_dxb) $(OWN_BENCH_FILES) $(OWN_MACRO_MODELS) \
  $(SIM_CELL_MODELS) scripts/own/clock_gate_cells.v scripts/own/empty_cells.py scripts/own/vcd_window.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/own/empty_cells.py --out $(@D)/empty_cells.v $(own_netlists_dxb)
	@$(call own_simulate_netlist_seeded,dxb_tb virus_dump,$(OWN_VIRUS_SEED),$(OWN_CELL_MODELS) $(@D)/empty_cells.v \
	  $(OWN_MACRO_MODELS) $(own_netlists_dxb) $(OWN_BENCH_FILES)$(own_bench_defines) +test=virus +seed=$(OWN_VIRUS_SEED) \
	  +period_ns=$(OWN_VIRUS_PERIOD_NS) +activity=$(@D)/dump.vcd,$(@D)/virus.log) || { tail -20 $(@D)/virus.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/virus.log || { tail -20 $(@D)/virus.log; exit 1; }
	@$(PYTHON) scripts/own/vcd_window.py $(@D)/dump.vcd $@.new
	@rm $(@D)/dump.vcd
	@mv $@.new $@

# WHOLE-BLOCK IR DROP
# Both levels are analysed as one flat layout: each slice copy's cells and
# grid are placed where the copy stands, every cell draws its own power from
# the virus window at the power corner, and the bumps feed both rails. The
# limits are 3% per rail and 2% at clock cells, at 1.25 times the virus power.
OWN_IR_BLOCK_CORNER := TT
OWN_IR_BLOCK_SCALE := 1.25
OWN_IR_BLOCK_RAIL_PCT := 3.0
OWN_IR_BLOCK_CLOCK_PCT := 2.0
OWN_IR_BLOCK_SUPPLY_V := 0.7
OWN_MEMORY_MW := fakeram_32x46 1.2 fakeregfile_32x46 1.2 fakeram_256x64 2.5
OWN_MEMORY_VIEWS := build/views/fakeram_32x46.lib build/views/fakeregfile_32x46.lib build/views/fakeram_256x64.lib
OWN_BUMPS ?= signoff/dxb.bumps.toml
OWN_MISSING_BUMPS := 70,70 120,70 70,120 120,120
OWN_IR_BLOCK_CUT ?=
OWN_KIT_LEFS = $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeregfile_32x46.lef fakeram_256x64.lef)

# $(call own_block_power,ACTIVITY,REPORT) times both final netlists with
# each copy's parasitics and writes every instance's power at the virus
# window's activity, with a log beside the report.
own_block_power = CORNER=$(OWN_IR_BLOCK_CORNER) THREADS=$(OWN_THREADS) TOP=$(OWN_TOP) BLOCK=dxb_slice \
  NETLISTS="$(OWN_NETLIST_dxb_slice) $(OWN_NETLIST_dxb)" TOP_SPEF=$(OWN_SPEF_dxb) BLOCK_SPEF=$(OWN_SPEF_dxb_slice) \
  SDC_FILE=$(call own_sdc,func) ACTIVITY=$(1) SCOPE=dxb_tb/dut \
  MEMORY_VIEWS="$(OWN_MEMORY_VIEWS)" MEMORY_MW="$(OWN_MEMORY_MW)" REPORT=$(2) \
  $(OWN_TIMER) scripts/own/ir_block_power.tcl > $(basename $(2)).log 2>&1 \
  || { tail -5 $(basename $(2)).log; exit 1; }

# Outputs of an earlier run are removed first, so that the clock-cell check
# never reads them after a failed run.
own-ir-block: $(OWN_ACTIVITY)/dxb_virus.vcd $(OWN_MEMORY_VIEWS)
	@mkdir -p $(OWN_OUT)/ir_block
	@rm -f $(addprefix $(OWN_OUT)/ir_block/,flat.def power.tsv VDD.csv VSS.csv report.txt VDD.png VSS.png)
	@$(PYTHON) scripts/own/flat_def.py --top-def $(OWN_DEF_dxb) --block-def $(OWN_DEF_dxb_slice) --block dxb_slice \
	  --lef $(OWN_KIT_LEFS) --bumps $(OWN_BUMPS) $(if $(OWN_IR_BLOCK_CUT),--cut $(OWN_IR_BLOCK_CUT)) \
	  --out $(OWN_OUT)/ir_block/flat.def
	@$(call own_block_power,$(OWN_ACTIVITY)/dxb_virus.vcd,$(OWN_OUT)/ir_block/power.tsv)
	@grep '^block power:' $(OWN_OUT)/ir_block/power.log
	@for rail in VDD VSS; do \
	  RAIL=$$rail POWER_SCALE=$(OWN_IR_BLOCK_SCALE) SUPPLY_V=$(OWN_IR_BLOCK_SUPPLY_V) THREADS=$(OWN_THREADS) \
	  FLAT_DEF=$(OWN_OUT)/ir_block/flat.def POWER=$(OWN_OUT)/ir_block/power.tsv VOLTAGES=$(OWN_OUT)/ir_block/$$rail.csv \
	  $(OWN_TIMER) scripts/own/ir_block.tcl > $(OWN_OUT)/ir_block/$$rail.log 2>&1 \
	  || { tail -5 $(OWN_OUT)/ir_block/$$rail.log; exit 1; }; \
	done
	@$(PYTHON) scripts/own/ir_block.py --voltages VDD=$(OWN_OUT)/ir_block/VDD.csv VSS=$(OWN_OUT)/ir_block/VSS.csv \
	  --power $(OWN_OUT)/ir_block/power.tsv --flat-def $(OWN_OUT)/ir_block/flat.def --bumps $(OWN_BUMPS) \
	  --slice-netlist $(OWN_NETLIST_dxb_slice) --top-netlist $(OWN_NETLIST_dxb)$(own_top_option) \
	  --supply $(OWN_IR_BLOCK_SUPPLY_V) --scale $(OWN_IR_BLOCK_SCALE) \
	  --rail-limit $(OWN_IR_BLOCK_RAIL_PCT) --clock-limit $(OWN_IR_BLOCK_CLOCK_PCT) \
	  --missing-bumps $(OWN_MISSING_BUMPS) --maps $(OWN_OUT)/ir_block --report $(OWN_OUT)/ir_block/report.txt

# LEAKAGE

# Leakage of the standard cells of both final netlists and of the whole
# block, at the slow corner (the kit's only hot one) and at the typical one,
# against release 1.3's netlists, which the release check holds to their
# hashes. The whole block's standard cells must leak at least 40% less at
# SS. The netlists can be given on make's command line.
LEAKAGE_NETLIST_dxb_slice ?= $(OWN_NETLIST_dxb_slice)
LEAKAGE_NETLIST_dxb ?= $(OWN_NETLIST_dxb)
LEAKAGE_START_dxb_slice := build/dxb_slice/$(LOCKED_dxb_slice)/dxb_slice.v
LEAKAGE_START_dxb := build/dxb/$(LOCKED_dxb)/dxb.v
LEAKAGE_CORNERS := SS TT
LEAKAGE_OUT ?= $(OWN_OUT)/leakage
LEAKAGE_BEFORE ?= $(LEAKAGE_OUT)/release_1.3/leakage.tsv
LEAKAGE_MIN_SAVING_PCT := 40

$(LEAKAGE_OUT)/release_1.3/leakage.tsv: $(LEAKAGE_START_dxb_slice) $(LEAKAGE_START_dxb) scripts/own/leakage.py scripts/own/netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/own/leakage.py --slice-netlist $(LEAKAGE_START_dxb_slice) --top-netlist $(LEAKAGE_START_dxb) \
	  --corners $(LEAKAGE_CORNERS) --report $(@D)/report.txt --tsv $@.new > $(@D)/leakage.log 2>&1 \
	  || { tail -5 $(@D)/leakage.log; exit 1; }
	@mv $@.new $@

# The outputs of an earlier run are removed first, so that a failed run
# leaves no figures behind for other scripts to read.
own-leakage leakage: $(LEAKAGE_BEFORE)
	@mkdir -p $(LEAKAGE_OUT)
	@rm -f $(LEAKAGE_OUT)/report.txt $(LEAKAGE_OUT)/leakage.tsv
	@$(PYTHON) scripts/own/leakage.py --slice-netlist $(LEAKAGE_NETLIST_dxb_slice) --top-netlist $(LEAKAGE_NETLIST_dxb) \
	  --corners $(LEAKAGE_CORNERS) --before $(LEAKAGE_BEFORE) --min-saving $(LEAKAGE_MIN_SAVING_PCT) \
	  --report $(LEAKAGE_OUT)/report.txt --tsv $(LEAKAGE_OUT)/leakage.tsv

# RELEASE TARGETS
# Sign-off's worst setup and hold on each level, and the whole block's flat
# timing, against the release's own targets, which lie above sign-off's
# limits, and the power under the virus run against release 1.4's plus
# 0.1% (run r29: 18.138, 97.867 and 108.12 mW). The whole block's power
# comes from own-ir-block, which runs before it.
OWN_TARGET_SETUP_PS := 20
OWN_TARGET_HOLD_PS := 9
OWN_FLAT_SETUP_MIN_PS ?= 15
OWN_FLAT_HOLD_MIN_PS ?= 9
OWN_TARGET_POWER_MW := dxb_slice=18.156 dxb=97.965
OWN_TARGET_BLOCK_POWER_MW := 108.23

own-targets:
	@$(PYTHON) scripts/own/release_targets.py --signoff $(OWN_SIGNOFF_dxb_slice) $(OWN_SIGNOFF_dxb) \
	  --setup-min-ps $(OWN_TARGET_SETUP_PS) --hold-min-ps $(OWN_TARGET_HOLD_PS) --power-max $(OWN_TARGET_POWER_MW) \
	  --block-power $(OWN_OUT)/ir_block/power.log --block-power-max $(OWN_TARGET_BLOCK_POWER_MW)

# BAD INPUTS

# Each check is run once on a small hand-written input that it must reject.
OWN_TEST_OUT := $(OWN_OUT)/tests

own-test-scan:
	$(call own_expect_failure,$(own_make) own-scan-dxb_slice OWN_OUT=$(OWN_TEST_OUT) \
	  OWN_NETLIST_dxb_slice=tests/cases/own/scan_enable_tied_slice.v,$(OWN_TEST_OUT)/scan.log,SCAN FAIL)

# A scan flop on no chain beside a spare flop, a spare flop on the functional
# clock, and a spare flop in a chain.
own-test-scan-spares:
	$(call own_expect_failure,$(own_make) own-scan-dxb_slice OWN_OUT=$(OWN_TEST_OUT) \
	  OWN_NETLIST_dxb_slice=tests/cases/own/scan_unchained_slice.v,$(OWN_TEST_OUT)/scan_unchained.log,such as hold_reg)
	$(call own_expect_failure,$(own_make) own-scan-dxb_slice OWN_OUT=$(OWN_TEST_OUT) \
	  OWN_NETLIST_dxb_slice=tests/cases/own/scan_spare_clocked_slice.v,$(OWN_TEST_OUT)/scan_spare_clocked.log,has its clock on clk)
	$(call own_expect_failure,$(own_make) own-scan-dxb_slice OWN_OUT=$(OWN_TEST_OUT) \
	  OWN_NETLIST_dxb_slice=tests/cases/own/scan_spare_chained_slice.v,$(OWN_TEST_OUT)/scan_spare_chained.log,spare flop spare_00_flop0 is on a chain)

# The final slice with one spare flop's scan enable left open.
own-test-layout-spares: build/dxb_slice/$(LAST_dxb_slice)/dxb_slice.odb
	@mkdir -p $(OWN_TEST_OUT)
	@DATABASE=$< OUTPUT=$(OWN_TEST_OUT)/untied_spare.odb $(PNR) tests/cases/own/untie_spare.tcl \
	  > $(OWN_TEST_OUT)/untied_spare.log 2>&1 || { tail -5 $(OWN_TEST_OUT)/untied_spare.log; exit 1; }
	$(call own_expect_failure,$(own_make) check-layout-dxb_slice DATABASE=$(OWN_TEST_OUT)/untied_spare.odb,$(OWN_TEST_OUT)/layout_spares.log,spare flop spare_00_flop0 has SE untied)

# Small hand-written layouts and netlists of four cells and two spare
# clusters, run at the slice's distance limit. Each run looks for one fault,
# so an input with several faults is run once for each.
OWN_SPARE_CASES := tests/cases/own/spares
own_spare_case = $(PYTHON) scripts/own/spares.py --level dxb_slice --distance-limit $(OWN_SPARE_DISTANCE_dxb_slice) \
  --def $(OWN_SPARE_CASES)/$(1) --netlist $(OWN_SPARE_CASES)/$(2) $(3)
own_spare_failure = $(call own_expect_failure,$(call own_spare_case,$(1),$(2),$(3)),$(OWN_TEST_OUT)/spares/$(4).log,$(5))

own-test-spares:
	$(call own_spare_failure,far.def,base.v,,far,from its nearest cluster)
	$(call own_spare_failure,base.def,connections.v,,untied,spare_00_nand0/B is on n1)
	$(call own_spare_failure,base.def,connections.v,,clock,clock pin spare_00_flop0/CLK is on clk)
	$(call own_spare_failure,base.def,connections.v,,constant,spare_01_xor0/A is on the constant 0)
	$(call own_spare_failure,base.def,connections.v,,undriven,spare_00_high is driven by nothing)
	$(call own_spare_failure,base.def,connections.v,,loaded,spare_01_inv0/Y is loaded)
	$(call own_spare_failure,base.def,connections.v,,stranger,spare_01_high feeds u_nand/B)
	$(call own_spare_failure,mix.def,mix.v,,kind,cluster 01 lacks xor)
	$(call own_spare_failure,mix.def,mix.v,,slvt,INVxp33_ASAP7_75t_SL (SLVT))
	$(call own_spare_failure,mix.def,mix.v,,master,spare_01_nand0 is NAND2xp5_ASAP7_75t_R)
	$(call own_spare_failure,mix.def,mix.v,,name,spare_01_and0 is not named)
	$(call own_spare_failure,mix.def,base.v,,layout,spare_01_xor0 is in the netlist but not in the DEF)
	$(call own_spare_failure,base.def,base.v,--share-limits 0.8 1.2,share,outside the limits)
	$(call own_spare_failure,base.def,base.v,--keep-out,keep_out,the keep-out is missing)
	$(call own_spare_failure,nodecap.def,base.v,,decap,holds no decap)
	$(call own_spare_failure,keepout.def,base.v,,blocked_decap,1 decap cell in a placement blockage)
	$(call own_spare_failure,keepout.def,base.v,,blocked_filler,4 filler cells in a placement blockage)
	$(call own_spare_failure,keepout.def,base.v,,blocked_spare,1 spare cell in a placement blockage)
	$(call own_spare_failure,base.def,missing.v,,missing,cannot check: netlist)

# The small layout after a metal patch that uses spare_00_flop0,
# spare_00_nand0 and spare_01_inv0: once with the unused spare_01_nor0.B
# left open, and once with a list that puts u_out.A on another net than the
# netlist does.
own-test-metal-spares:
	$(call own_spare_failure,base.def,patched_open.v,--patch-list $(OWN_SPARE_CASES)/patched.txt,unused_open,spare_01_nor0/B is open)
	$(call own_spare_failure,base.def,patched.v,--patch-list $(OWN_SPARE_CASES)/patched_unheld.txt,unheld,u_out/A is on eco_and)

# A patch list that uses the spare flop which this slice clocks but leaves
# off the chains.
own-test-metal-scan:
	$(call own_expect_failure,$(own_make) own-scan-dxb_slice OWN_OUT=$(OWN_TEST_OUT) \
	  OWN_NETLIST_dxb_slice=tests/cases/own/scan_spare_clocked_slice.v \
	  OWN_PATCH_LIST_dxb_slice=tests/cases/own/scan_used_spare.txt,$(OWN_TEST_OUT)/metal_scan.log,used spare flop spare_00_flop0 is on no chain)

# A patch list that clocks the top's spare flop, which the netlist leaves on
# its tie net.
own-test-metal-skew:
	$(call own_expect_failure,$(own_make) own-skew OWN_OUT=$(OWN_TEST_OUT)/metal_skew OWN_CORNERS=SS \
	  OWN_NETLIST_dxb_slice=tests/cases/own/flat/slice.v OWN_NETLIST_dxb=tests/cases/own/flat/top_spare.v \
	  OWN_SPEF_dxb_slice=tests/cases/own/flat/slice.spef OWN_SPEF_dxb=tests/cases/own/flat/top_spare.spef \
	  OWN_SDC_func=tests/cases/own/flat/tight.sdc \
	  OWN_PATCH_LIST_dxb=tests/cases/own/flat/lock_flop.txt,$(OWN_TEST_OUT)/metal_skew.log,no clock arrival at spare_00_flop0/CLK)

# Release 1.3's top GDS with one standard cell moved by a site, which the
# layer comparison must take for a base-layer change.
own-test-gds-layers: build/dxb/$(SPARE_dxb)/dxb.gds build/dxb/$(LOCKED_dxb)/dxb.gds
	@mkdir -p $(OWN_TEST_OUT)
	@$(PYTHON) tests/cases/eco/move_cell.py build/dxb/$(LOCKED_dxb)/dxb.gds $(OWN_TEST_OUT)/moved_cell.gds \
	  > $(OWN_TEST_OUT)/moved_cell.log 2>&1 || { tail -5 $(OWN_TEST_OUT)/moved_cell.log; exit 1; }
	$(call own_expect_failure,$(PYTHON) scripts/eco/gds_layers.py --before build/dxb/$(SPARE_dxb)/dxb.gds \
	  --after $(OWN_TEST_OUT)/moved_cell.gds --names $(PLATFORM)/KLayout/asap7.lyp \
	  --output $(OWN_TEST_OUT)/gds_layers.txt,$(OWN_TEST_OUT)/gds_layers.log,placed cells differ)

# The flow's constraint check on a design with exactly one unclocked
# register, on one whose only unclocked register is a spare flop, which it
# must pass, and on a check text with a line that it does not know.
own-test-check-setup:
	$(call own_expect_failure,NETLIST=tests/cases/flow/one_unclocked.v $(PNR) tests/cases/flow/check_setup.tcl,$(OWN_TEST_OUT)/check_setup_unclocked.log,1 unclocked register/latch pin$$)
	@NETLIST=tests/cases/flow/one_spare.v $(PNR) tests/cases/flow/check_setup.tcl > $(OWN_TEST_OUT)/check_setup_spare.log 2>&1 \
	  || { echo "$@: the check failed on a single spare flop"; tail -5 $(OWN_TEST_OUT)/check_setup_spare.log; exit 1; }
	@grep -q '^constraints: every endpoint is constrained' $(OWN_TEST_OUT)/check_setup_spare.log \
	  || { echo "$@: the check did not pass a single spare flop"; exit 1; }
	$(call own_expect_failure,TEXT=tests/cases/flow/unparsed.txt $(PNR) tests/cases/flow/check_setup.tcl,$(OWN_TEST_OUT)/check_setup_unparsed.log,unparsed line)

# The lock stage given a patch list that moves one pin twice, which the
# list's reader must refuse before any wire is touched.
own-test-metal-list: build/dxb/$(SPARE_dxb)/dxb.odb $(SPARE_VIEWS_dxb)
	$(call own_expect_failure,LEVEL=dxb STAGE=lock FROM_STAGE=$(SPARE_dxb) SLICE_VIEWS=$(SPARE_SLICE_VIEWS) \
	  SDC_FILE=$(call flow_sdc,dxb) PYTHON=$(PYTHON) THREADS=$(PNR_THREADS) \
	  METAL_PATCH_LIST=tests/cases/eco/lock_patch_twice.txt $(PNR) flow/common/metal.tcl,$(OWN_TEST_OUT)/metal_list.log,was moved already)

# A slice with a cell of the SRAM flavour, a Liberty file with two
# statements run together on one line and the same file cut inside a cell,
# and the top given as the slice. The small good case must then give the
# figures that were worked out by hand from the kit's Liberty files. Release
# 1.3's netlists, compared with themselves, must miss the saving.
OWN_LEAKAGE_CASES := tests/cases/own/leakage
own_leakage = $(PYTHON) scripts/own/leakage.py --report $(OWN_TEST_OUT)/leakage/$(1).txt \
  --tsv $(OWN_TEST_OUT)/leakage/$(1).tsv $(2)
own_leakage_case = --slice-netlist $(OWN_LEAKAGE_CASES)/slice.v --top-netlist $(OWN_LEAKAGE_CASES)/top.v

own-test-leakage: $(LEAKAGE_OUT)/release_1.3/leakage.tsv
	$(call own_expect_failure,$(call own_leakage,no_view,--slice-netlist $(OWN_LEAKAGE_CASES)/no_view_slice.v \
	  --top-netlist $(OWN_LEAKAGE_CASES)/top.v),$(OWN_TEST_OUT)/leakage/no_view.log,no Liberty view among the files read for AND2x2_ASAP7_75t_SRAM)
	$(call own_expect_failure,$(call own_leakage,garbled,$(own_leakage_case) --corners SS \
	  --library SS=$(OWN_LEAKAGE_CASES)/garbled.lib),$(OWN_TEST_OUT)/leakage/garbled.log,garbled.lib:32: cannot read)
	$(call own_expect_failure,$(call own_leakage,truncated,$(own_leakage_case) --corners SS \
	  --library SS=$(OWN_LEAKAGE_CASES)/truncated.lib),$(OWN_TEST_OUT)/leakage/truncated.log,so the file is cut short)
	$(call own_expect_failure,$(call own_leakage,module,--slice-netlist $(OWN_LEAKAGE_CASES)/top.v \
	  --top-netlist $(OWN_LEAKAGE_CASES)/top.v),$(OWN_TEST_OUT)/leakage/module.log,holds no module dxb_slice)
	$(call own_expect_failure,$(own_make) own-leakage LEAKAGE_OUT=$(OWN_TEST_OUT)/leakage/unswapped \
	  LEAKAGE_BEFORE=$(LEAKAGE_OUT)/release_1.3/leakage.tsv LEAKAGE_NETLIST_dxb_slice=$(LEAKAGE_START_dxb_slice) \
	  LEAKAGE_NETLIST_dxb=$(LEAKAGE_START_dxb),$(OWN_TEST_OUT)/leakage/unswapped.log,short of 40%)
	@$(call own_leakage,good,$(own_leakage_case)) > $(OWN_TEST_OUT)/leakage/good.log 2>&1 \
	  || { tail -5 $(OWN_TEST_OUT)/leakage/good.log; exit 1; }
	@diff $(OWN_LEAKAGE_CASES)/expected.tsv $(OWN_TEST_OUT)/leakage/good.tsv \
	  || { echo "$@: the small case's figures differ from those worked out by hand"; exit 1; }
	@echo "$@: the small case gives the figures worked out by hand"

# A slice whose sign-off setup slack is 15.2 ps, under the release's 20 ps.
own-test-targets:
	$(call own_expect_failure,$(PYTHON) scripts/own/release_targets.py --signoff tests/cases/own/targets/low \
	  --setup-min-ps $(OWN_TARGET_SETUP_PS) --hold-min-ps $(OWN_TARGET_HOLD_PS),$(OWN_TEST_OUT)/targets.log,setup +15.2 ps is under +20 ps)

# Copies of release 1.3's GDS. The slice's with some inverters swapped
# between thresholds must pass with the implants alone listed. A moved cell,
# a NAND2x1 turned into a NOR2x1, a second top cell and a missing file must
# fail, and so must the top with a cell moved inside the slice's cell.
GDS_MASKS_TESTS = $(GDS_MASKS_OUT)/tests
GDS_MASKS_THRESHOLD_SWAPS := --swap INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R 20 --swap INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L 5

# $(call gds_masks_case,LEVEL,CASE,EDITS) writes CASE.gds from the level's
# release 1.3 GDS.
gds_masks_case = $(PYTHON) tests/cases/eco/gds_swap.py $(GDS_MASKS_BEFORE_$(1)) $(GDS_MASKS_TESTS)/$(2).gds \
  --library $(CELL_GDS) $(3) > $(GDS_MASKS_TESTS)/$(2)_edit.log 2>&1 || { tail -5 $(GDS_MASKS_TESTS)/$(2)_edit.log; exit 1; }
gds_masks_failure = $(call own_expect_failure,$(call gds_masks,$(GDS_MASKS_BEFORE_$(1)),$(GDS_MASKS_TESTS)/$(2).gds, \
  $(GDS_MASKS_TESTS)/$(2).txt),$(GDS_MASKS_TESTS)/$(2).log,$(3))

own-test-gds-masks: $(GDS_MASKS_BEFORE_dxb_slice) $(GDS_MASKS_BEFORE_dxb)
	@mkdir -p $(GDS_MASKS_TESTS)
	@$(call gds_masks_case,dxb_slice,dxb_slice_threshold,$(GDS_MASKS_THRESHOLD_SWAPS))
	@$(call gds_masks,$(GDS_MASKS_BEFORE_dxb_slice),$(GDS_MASKS_TESTS)/dxb_slice_threshold.gds, \
	  $(GDS_MASKS_TESTS)/dxb_slice_threshold.txt) > $(GDS_MASKS_TESTS)/dxb_slice_threshold.log 2>&1 \
	  || { echo "$@: the threshold swaps failed"; tail -5 $(GDS_MASKS_TESTS)/dxb_slice_threshold.log; exit 1; }
	@grep -q '^gds masks: PASS, .* only SLVT drawing, LVT drawing differ$$' $(GDS_MASKS_TESTS)/dxb_slice_threshold.txt \
	  || { echo "$@: the threshold swaps list other masks"; exit 1; }
	@echo "$@: passed as it must: $$(tail -1 $(GDS_MASKS_TESTS)/dxb_slice_threshold.txt)"
	@$(call gds_masks_case,dxb_slice,dxb_slice_moved,--move NAND2x1_ASAP7_75t_R)
	$(call gds_masks_failure,dxb_slice,dxb_slice_moved,moved from)
	@$(call gds_masks_case,dxb_slice,dxb_slice_function,--swap NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R 1)
	$(call gds_masks_failure,dxb_slice,dxb_slice_function,a cell of another function)
	@$(call gds_masks_case,dxb_slice,dxb_slice_tops,--second-top stray)
	$(call gds_masks_failure,dxb_slice,dxb_slice_tops,has 2 top cells)
	$(call gds_masks_failure,dxb_slice,dxb_slice_missing,cannot read)
	@$(call gds_masks_case,dxb,dxb_moved,--cell dxb_slice --move NAND2x1_ASAP7_75t_R)
	$(call gds_masks_failure,dxb,dxb_moved,dxb_slice: .* moved from)

own-test-reset:
	$(call own_expect_failure,$(own_make) own-reset-rtl OWN_OUT=$(OWN_TEST_OUT) OWN_RESET_RTL_LISTS= \
	  OWN_RESET_RTL_FILES=tests/cases/own/reset_unknown_top.sv,$(OWN_TEST_OUT)/reset.log,RESET FAIL)

own-test-flat-timing:
	$(call own_expect_failure,$(own_make) own-flat-timing OWN_OUT=$(OWN_TEST_OUT) OWN_MODES=func \
	  OWN_NETLIST_dxb_slice=tests/cases/own/flat/slice.v OWN_NETLIST_dxb=tests/cases/own/flat/top.v \
	  OWN_SPEF_dxb_slice=tests/cases/own/flat/slice.spef OWN_SPEF_dxb=tests/cases/own/flat/top.spef \
	  OWN_SDC_func=tests/cases/own/flat/tight.sdc,$(OWN_TEST_OUT)/flat_timing.log,FAIL: negative slack)

# The final layouts in func at SS against a setup target of 30 ps, above the
# flat slack that they give.
own-test-flat-targets:
	$(call own_expect_failure,$(own_make) own-flat-timing OWN_OUT=$(OWN_TEST_OUT)/flat_targets OWN_MODES=func \
	  OWN_CORNERS=SS OWN_FLAT_SETUP_MIN_PS=30,$(OWN_TEST_OUT)/flat_targets.log,is under the target of 30 ps)

# The last slice clock pin here arrives 145 ps after the top's memory.
own-test-skew:
	$(call own_expect_failure,$(PYTHON) scripts/own/clock_skew.py --top dxb --copies 4 \
	  --limit-ps $(OWN_SKEW_LIMIT_PS) SS=tests/cases/own/skew_wide_arrivals.tsv,$(OWN_TEST_OUT)/skew.log,over the limit)

# The slice's clock gate here drops 3.5 mV on VDD, 0.5% of the 0.7 V supply.
own-test-ir:
	$(call own_expect_failure,$(own_make) own-ir \
	  OWN_NETLIST_dxb_slice=tests/cases/own/ir/slice.v OWN_IR_BLOCK_VOLTAGES=tests/cases/own/ir/block \
	  OWN_SIGNOFF_dxb_slice=tests/cases/own/ir/slice OWN_NETLIST_dxb=tests/cases/own/ir/top.v \
	  OWN_DEF_dxb=tests/cases/own/ir/top.def OWN_SIGNOFF_dxb=tests/cases/own/ir/top,$(OWN_TEST_OUT)/ir.log,figures are over their limits)

# Here the whole-block analysis puts 11 mV at slice 0's clock gate, of which
# the slice's own analysis accounts for 2 mV, so the top's share is 1.29%.
own-test-ir-share:
	$(call own_expect_failure,$(own_make) own-ir \
	  OWN_NETLIST_dxb_slice=tests/cases/own/ir/slice.v OWN_IR_BLOCK_VOLTAGES=tests/cases/own/ir/block_over \
	  OWN_SIGNOFF_dxb_slice=tests/cases/own/ir/slice_ok OWN_NETLIST_dxb=tests/cases/own/ir/top.v \
	  OWN_DEF_dxb=tests/cases/own/ir/top.def OWN_SIGNOFF_dxb=tests/cases/own/ir/top,$(OWN_TEST_OUT)/ir_share.log,figures are over their limits)

# The vias that join the top's straps to slice 0's grid are left out here, so
# that slice 0 is fed from nowhere.
own-test-ir-block:
	$(call own_expect_failure,$(own_make) own-ir-block OWN_OUT=$(OWN_TEST_OUT) \
	  OWN_IR_BLOCK_CUT=tests/cases/own/ir_slice0_unfed.txt,$(OWN_TEST_OUT)/ir_block.log,block IR VDD: FAIL)

# Here a clock gate in slice copy 2 drops 2.4% at 1.25 times the virus
# power, against 2%.
own-test-ir-block-limits:
	$(call own_expect_failure,$(PYTHON) scripts/own/ir_block.py \
	  --voltages VDD=tests/cases/own/ir_block/VDD.csv VSS=tests/cases/own/ir_block/VSS.csv \
	  --power tests/cases/own/ir_block/power.tsv --flat-def tests/cases/own/ir_block/flat.def \
	  --bumps tests/cases/own/ir_block/bumps.toml --slice-netlist tests/cases/own/ir/slice.v \
	  --top-netlist tests/cases/own/ir/top.v --supply $(OWN_IR_BLOCK_SUPPLY_V) --scale $(OWN_IR_BLOCK_SCALE) \
	  --rail-limit $(OWN_IR_BLOCK_RAIL_PCT) --clock-limit $(OWN_IR_BLOCK_CLOCK_PCT) \
	  --maps $(OWN_TEST_OUT)/ir_block_limits --report $(OWN_TEST_OUT)/ir_block_limits.txt,$(OWN_TEST_OUT)/ir_block_limits.log,figures are over their limits)

# The slice here drives its flop, clock gate and memory from one BUFx4 over
# 30 fF of wire, which slows their clock edges to over 170 ps at SS.
own-test-clock-slew:
	$(call own_expect_failure,$(own_make) own-clock-slew OWN_OUT=$(OWN_TEST_OUT) OWN_CLOCK_LEVELS=dxb_slice \
	  OWN_MODES=func OWN_CLOCK_CORNERS=SS OWN_NETLIST_dxb_slice=tests/cases/own/clock_slew/slice.v \
	  OWN_SPEF_dxb_slice=tests/cases/own/clock_slew/slice.spef \
	  OWN_CLOCK_SDC_dxb_slice_func=tests/cases/own/clock_slew/func.sdc,$(OWN_TEST_OUT)/clock_slew.log,pins over the limit)

# RELEASED STARTS AND PATCH
# Each release list with one hash changed (releases 1.0, 1.1, 1.5, 2.0 and 3.0), and a
# patch that names a register the netlists lack.
own-test-release-start:
	$(call own_expect_failure,$(own_make) release-check RELEASE_1_0_SUMS=tests/cases/eco/release_1_0_changed.sha256,$(OWN_TEST_OUT)/release_1_0_start.log,FAILED)
	$(call own_expect_failure,$(own_make) release-check RELEASE_1_1_SUMS=tests/cases/eco/release_1_1_changed.sha256,$(OWN_TEST_OUT)/release_1_1_start.log,FAILED)
	$(call own_expect_failure,$(own_make) release-check RELEASE_1_5_SUMS=tests/cases/eco/release_1_5_changed.sha256,$(OWN_TEST_OUT)/release_1_5.log,FAILED)
	$(call own_expect_failure,$(own_make) release-check RELEASE_2_0_SUMS=tests/cases/eco/release_2_0_changed.sha256,$(OWN_TEST_OUT)/release_2_0.log,FAILED)
	$(call own_expect_failure,$(own_make) release-check RELEASE_3_0_SUMS=tests/cases/eco/release_3_0_changed.sha256,$(OWN_TEST_OUT)/release_3_0.log,FAILED)

own-test-patch-cones: build/dxb/patch/dxb.odb
	$(call own_expect_failure,$(PYTHON) scripts/eco/patch_cones.py --top dxb --netlist $(PATCH_NETLIST_dxb) \
	  --released build/dxb/patch/released.v --register 'u_decoder.no_such_register*' \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_dxb)) --output $(OWN_TEST_OUT)/edits.tcl,$(OWN_TEST_OUT)/patch_cones.log,names no released register)

# CLOCK MOVES
# A report, not a check: how far the supply feeds moved the clock arrival
# at each register and memory clock pin of the flat design against release
# 1.4, both levels' netlists and parasitics taken from that release. The
# feeds add coupling to the clock wires near them.
CLOCK_MOVES_START_dxb_slice := build/dxb_slice/$(THRESHOLD_dxb_slice)
CLOCK_MOVES_START_dxb := build/dxb/$(THRESHOLD_dxb)
CLOCK_MOVES_UNITS :=

clock-moves: $(foreach level,$(LEVELS),$(CLOCK_MOVES_START_$(level))/$(level).v $(CLOCK_MOVES_START_$(level))/$(level).spef)
	@$(own_make) own-skew OWN_OUT=$(OWN_OUT)/moves/start \
	  $(foreach level,$(LEVELS),OWN_NETLIST_$(level)=$(CLOCK_MOVES_START_$(level))/$(level).v \
	  OWN_SPEF_$(level)=$(CLOCK_MOVES_START_$(level))/$(level).spef) > /dev/null
	@$(own_make) own-skew OWN_OUT=$(OWN_OUT)/moves/final > /dev/null
	@$(PYTHON) scripts/eco/clock_moves.py $(addprefix --unit ,$(CLOCK_MOVES_UNITS)) $(foreach corner,$(OWN_CORNERS), \
	  $(corner)=$(OWN_OUT)/moves/start/flat/arrivals_$(corner).tsv,$(OWN_OUT)/moves/final/flat/arrivals_$(corner).tsv)
