# RESET BENCH OF DXB-LR
# The reset bench (tb/dxb_reset_tb.sv; Top-level testbench, Reset bench) on
# dxb_lr's RTL in the simulator, in four states. Sign-off runs it in
# Verilator as dxb_lr's extra bench, for coverage and mutants. The sources
# are read under LR_RESET_BENCH_ROOT, which the bad input sets to a patched
# copy.
LR_RESET_BENCH_OUT ?= build/verif/lr_reset_bench
LR_RESET_BENCH_ROOT ?= .
LR_RESET_BENCH_SEED := 1
LR_RESET_BENCH_PERIOD_NS := 0.941176
LR_RESET_BENCH_PATCH := tests/cases/faults/lr_tlast_reset_lost.patch
lr_design_files = $(call list_files,rtl/dxb_lr.f)
lr_reset_bench_files = $(OWN_CELL_MODELS) \
  $(addprefix $(LR_RESET_BENCH_ROOT)/,$(LR_MACRO_MODELS) $(lr_design_files) tb/dxb_reset_tb.sv)

lr-reset-bench: $(SIM_CELL_MODELS)
	@mkdir -p $(LR_RESET_BENCH_OUT)
	@printf '%s\n' $(lr_reset_bench_files) > $(LR_RESET_BENCH_OUT)/files.f
	$(call simulate,$(LR_RESET_BENCH_OUT)/files.f,dxb_reset_tb,$(LR_RESET_BENCH_SEED),$\
	  -DDXB_LR +seed=$(LR_RESET_BENCH_SEED) +period_ns=$(LR_RESET_BENCH_PERIOD_NS),$(LR_RESET_BENCH_OUT)/run.log)
	@echo "$@: $$(grep -m1 '^resets' $(LR_RESET_BENCH_OUT)/run.log); BENCH PASS"

# Bad input: the output register's reset of m_axis_cmp_tlast taken out, in a
# copy of the sources. Four states show it from power-up as x; the message
# is the one of the reset that reaches the register right after beat 7,
# which two states show too.
own-test-lr-reset-bench: $(SIM_CELL_MODELS)
	@rm -rf $(LR_RESET_BENCH_OUT)/bad
	@mkdir -p $(LR_RESET_BENCH_OUT)/bad/src
	@cp --parents -t $(LR_RESET_BENCH_OUT)/bad/src $(LR_MACRO_MODELS) $(lr_design_files) tb/dxb_reset_tb.sv
	@patch -s -p1 -d $(LR_RESET_BENCH_OUT)/bad/src < $(LR_RESET_BENCH_PATCH)
	$(call own_expect_failure,$(own_make) lr-reset-bench LR_RESET_BENCH_ROOT=$(LR_RESET_BENCH_OUT)/bad/src $\
	  LR_RESET_BENCH_OUT=$(LR_RESET_BENCH_OUT)/bad,$(LR_RESET_BENCH_OUT)/bad.log,at edge 4 with rst_n low: tvalid 0 tlast 1)

.PHONY: lr-reset-bench own-test-lr-reset-bench
ci: lr-reset-bench own-test-lr-reset-bench
