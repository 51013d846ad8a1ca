# TOP BENCH IN THE SIMULATOR
# make -f tools/bench.mk bench-sim runs the top bench once for each plusargs
# entry of designs/dxb.json, from the file list of scripts/run_bench.sh.
ifndef SIM
include tools/tools.mk
endif

BENCH_OUT := build/verif/sim
BENCH_PERIOD_NS := 0.941176

.PHONY: bench-sim
bench-sim: $(SIM_CELL_MODELS)
	@mkdir -p $(BENCH_OUT)
	@scripts/run_bench.sh --files > $(BENCH_OUT)/bench.f
	@scripts/run_bench.sh --runs > $(BENCH_OUT)/runs.txt
	@status=0; \
	while read -r entry; do \
	  name=$$(echo "$$entry" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  seed=$$(echo "$$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $(SIM) -f $(BENCH_OUT)/bench.f --top dxb_tb --seed $${seed:-1} $$entry +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_OUT)/$$name.log 2>&1 || status=1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_OUT)/$$name.log | tail -1); \
	  echo "$$name: $${verdict:-no verdict, see $(BENCH_OUT)/$$name.log}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_OUT)/runs.txt; \
	exit $$status
