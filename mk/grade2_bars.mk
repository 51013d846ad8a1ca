# CLOCK SLEW BAR
# Grade 2's release holds every clock-network pin to 55 ps in every mode and
# at every corner, apart from the constraints' 60 ps limit that own-clock-slew
# checks. The tables are named after the module that each level lays out.
G2_CLOCK_SLEW_BAR_PS := 55
G2_CLOCK_SLEW_LEVELS := dxb_slice dxb
G2_CLOCK_SLEW_CORNERS := SS TT FF

# $(call clock_slew_bar,TABLES,MODES,CORNERS)
clock_slew_bar = $(PYTHON) scripts/own/clock_slew_bar.py $(1) --bar-ps $(G2_CLOCK_SLEW_BAR_PS) \
  --levels $(G2_CLOCK_SLEW_LEVELS) --modes $(2) --corners $(3)

g2-clock-slew-bar:
	@$(call clock_slew_bar,$(G2_OWN_OUT)/clock_slew,$(MODES),$(G2_CLOCK_SLEW_CORNERS))

# The over folder holds the buffer that grade 2's top read at 58.48 ps at SS
# in run r33. The other cases are a table cut inside a row, a folder without
# TT, a slew column in ns, a slew of NaN and a table of no pins, and the good
# folder must pass.
CLOCK_SLEW_BAR_CASES := tests/cases/own/clock_slew_bar
CLOCK_SLEW_BAR_GOOD_SLICE := $(CLOCK_SLEW_BAR_CASES)/good/dxb_slice_func_SS.tsv
clock_slew_bar_failure = $(call own_expect_failure,$(call clock_slew_bar,$(1),func,$(2)),$(OWN_TEST_OUT)/clock_slew_bar/$(3).log,$(4))

own-test-clock-slew-bar:
	$(call clock_slew_bar_failure,$(CLOCK_SLEW_BAR_CASES)/over,SS,over,FAIL: .* worst 58.48 ps at u_delay_u_mem7_u_ram_clock3698/A (BUFx12f_ASAP7_75t_R) in dxb func SS)
	$(call clock_slew_bar_failure,$(CLOCK_SLEW_BAR_CASES)/truncated,SS,truncated,dxb_func_SS.tsv does not end with a newline)
	$(call clock_slew_bar_failure,$(CLOCK_SLEW_BAR_CASES)/good,SS TT,corner,no table holds dxb_slice func TT)
	$(call clock_slew_bar_failure,$(CLOCK_SLEW_BAR_GOOD_SLICE) $(CLOCK_SLEW_BAR_CASES)/bad_header.tsv,SS,header,the first line is not the header)
	$(call clock_slew_bar_failure,$(CLOCK_SLEW_BAR_GOOD_SLICE) $(CLOCK_SLEW_BAR_CASES)/bad_number.tsv,SS,number,bad_number.tsv:6: slew_ps .NaN. is not a number)
	$(call clock_slew_bar_failure,$(CLOCK_SLEW_BAR_GOOD_SLICE) $(CLOCK_SLEW_BAR_CASES)/header_only.tsv,SS,empty,header_only.tsv holds no clock pin)
	@$(call clock_slew_bar,$(CLOCK_SLEW_BAR_CASES)/good,func,SS) > $(OWN_TEST_OUT)/clock_slew_bar/good.log 2>&1 \
	  || { echo "$@: the good tables failed"; tail -5 $(OWN_TEST_OUT)/clock_slew_bar/good.log; exit 1; }
	@echo "$@: the good tables pass: $$(tail -1 $(OWN_TEST_OUT)/clock_slew_bar/good.log)"

# RELEASE TARGETS
# Grade 1's bars on sign-off's worst setup and hold, with power caps of grade
# 2's own: the virus power of its final layouts at 1.2 GHz plus 0.1% (run
# r35, equal to the release run r36: 20.697, 111.597 and 123.60 mW, 14% over
# release 1.5's).
G2_TARGET_SETUP_PS := 20
G2_TARGET_HOLD_PS := 9
G2_TARGET_POWER_MW := dxb_slice_g2=20.718 dxb_g2=111.709
G2_TARGET_BLOCK_POWER_MW := 123.72

# $(call g2_targets,SETUP_PS,POWER_MW,BLOCK_POWER_MW)
g2_targets = $(PYTHON) scripts/own/release_targets.py --signoff $(addprefix build/signoff/,$(G2_LEVELS)) \
  --setup-min-ps $(1) --hold-min-ps $(G2_TARGET_HOLD_PS) --power-max $(2) \
  --block-power $(G2_OWN_OUT)/ir_block/power.log --block-power-max $(3)

g2-targets:
	@$(call g2_targets,$(G2_TARGET_SETUP_PS),$(G2_TARGET_POWER_MW),$(G2_TARGET_BLOCK_POWER_MW))

# Grade 2's own sign-off results and whole-block power against a setup bar of
# 100 ps, a slice cap of 20 mW and a whole-block cap of 120 mW.
own-test-g2-targets:
	$(call own_expect_failure,$(call g2_targets,100,$(G2_TARGET_POWER_MW),$(G2_TARGET_BLOCK_POWER_MW)),$\
	  $(OWN_TEST_OUT)/g2_targets_setup.log,dxb_slice_g2 setup .* is under +100 ps)
	$(call own_expect_failure,$(call g2_targets,$(G2_TARGET_SETUP_PS),dxb_slice_g2=20 dxb_g2=112.352,$\
	  $(G2_TARGET_BLOCK_POWER_MW)),$(OWN_TEST_OUT)/g2_targets_power.log,dxb_slice_g2 power .* is over 20 mW)
	$(call own_expect_failure,$(call g2_targets,$(G2_TARGET_SETUP_PS),$(G2_TARGET_POWER_MW),120),$\
	  $(OWN_TEST_OUT)/g2_targets_block.log,whole block.s power .* is over 120 mW)

.PHONY: g2-clock-slew-bar g2-targets own-test-clock-slew-bar own-test-g2-targets

# FLAT REFERENCE
# A reference file that names a register the top lacks must stop flat timing.
own-test-flat-reference:
	$(call own_expect_failure,$(own_make) own-flat-timing $(G2_OWN_SETTINGS) OWN_OUT=$(OWN_TEST_OUT)/flat_reference \
	  OWN_MODES=func OWN_CORNERS=SS OWN_PORT_REFERENCE=tests/cases/own/flat/reference_missing.tcl,$\
	  $(OWN_TEST_OUT)/flat_reference.log,names no register clock pin of dxb)
.PHONY: own-test-flat-reference
