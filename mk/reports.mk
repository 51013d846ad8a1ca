.PHONY: closure-excerpts worst-paths reports-test reports-test-closure reports-test-layout reports-test-paths \
  reports-test-worst

# INPUTS

# A finished build with both sign-off runs in it. REPORTS_RUN names the run
# that made the build, for the first line of every file written.
REPORTS_LEVELS := dxb_slice dxb
REPORTS_BUILD ?= build
REPORTS_RUN ?=
REPORTS_OUT ?= runs/reports
REPORTS_WORK ?= build/reports
REPORTS_NOTES ?= runs/reports/path_notes.txt
reports_run = $(if $(REPORTS_RUN),--run $(REPORTS_RUN))

# Each level's stages run up to the one whose layout it hands off. Stages
# that route in detail must count the router's violations, and the route
# stage must hold the global route's congestion report.
REPORTS_STAGES ?= $(STAGES)
LEVEL_STAGES_dxb_slice = $(filter-out patch% lock%,$(REPORTS_STAGES))
REPORTS_UNTIMED ?= floorplan swap stitch
REPORTS_ROUTED ?= $(filter route eco %_route %_eco spare_final lock_final,$(REPORTS_STAGES))
reports_last = $(or $(LAST_$(1)),final)

# CLOSURE EXCERPTS

# Each stage's own timing lines, the global-route congestion, the router's
# violations and sign-off's figures of the same layout.
closure-excerpts:
	@failed=0; \
	$(foreach level,$(REPORTS_LEVELS), \
	  $(PYTHON) scripts/reports/closure.py --level $(level) --build $(REPORTS_BUILD) \
	    --stages "$(or $(LEVEL_STAGES_$(level)),$(REPORTS_STAGES))" --last $(call reports_last,$(level)) --untimed "$(REPORTS_UNTIMED)" \
	    --routed "$(REPORTS_ROUTED)" --congestion route \
	    --target "make closure-excerpts" $(reports_run) --out $(REPORTS_OUT)/$(level)_closure.txt || failed=1;) \
	exit $$failed

# WORST PATHS

# The flow's timer reads the handed-off layout of build/ as the flow's stages
# do, with the func constraints at SS and FF, and writes its reports under
# REPORTS_WORK. Its reports are in the SDC's unit, ps.
worst-paths:
	@mkdir -p $(REPORTS_WORK)
	@failed=0; \
	$(foreach level,$(REPORTS_LEVELS), \
	  rm -rf $(REPORTS_WORK)/$(level); \
	  LEVEL=$(level) STAGE=paths FROM_STAGE=$(call reports_last,$(level)) SDC_FILE=$(call mode_sdc,$(level),func) \
	  REPORT_DIR=$(REPORTS_WORK)/$(level) THREADS=$(PNR_THREADS) \
	  $(PNR) scripts/reports/worst_paths.tcl > $(REPORTS_WORK)/$(level).log 2>&1 \
	    || { tail -5 $(REPORTS_WORK)/$(level).log; failed=1; }; \
	  $(PYTHON) scripts/reports/paths.py --level $(level) --build build --last $(call reports_last,$(level)) \
	    --flow $(REPORTS_WORK)/$(level) \
	    $(if $(REPORTS_NOTES),--notes $(REPORTS_NOTES)) --target "make worst-paths" $(reports_run) \
	    --out $(REPORTS_OUT)/$(level)_paths.txt || failed=1;) \
	exit $$failed

# BAD INPUTS

# A small build of the slice, whose stage logs and reports are written by
# hand. Each generator must pass on it as it stands and fail once one of
# its inputs is cut or changed.
REPORTS_TEST_CASE := tests/cases/reports
REPORTS_TEST_OUT := build/reports/tests

reports-test: reports-test-closure reports-test-layout reports-test-paths reports-test-worst
	@echo "reports test: each generator failed on its bad inputs"

reports-test-closure:
	@rm -rf $(REPORTS_TEST_OUT)/closure && mkdir -p $(REPORTS_TEST_OUT)/closure
	@$(PYTHON) scripts/reports/closure.py --level dxb_slice --build $(REPORTS_TEST_CASE)/build \
	  --target "make reports-test" --out $(REPORTS_TEST_OUT)/closure/whole.txt
	@cp -r $(REPORTS_TEST_CASE)/build $(REPORTS_TEST_OUT)/closure/build
	@cp $(REPORTS_TEST_CASE)/route_without_congestion.log $(REPORTS_TEST_OUT)/closure/build/dxb_slice/route/run.log
	$(call own_expect_failure,$(PYTHON) scripts/reports/closure.py --level dxb_slice \
	  --build $(REPORTS_TEST_OUT)/closure/build --target "make reports-test" \
	  --out $(REPORTS_TEST_OUT)/closure/cut.txt,$(REPORTS_TEST_OUT)/closure.log,no global-route congestion report)

# The layout is changed after sign-off judged it.
reports-test-layout:
	@rm -rf $(REPORTS_TEST_OUT)/layout && mkdir -p $(REPORTS_TEST_OUT)/layout
	@cp -r $(REPORTS_TEST_CASE)/build $(REPORTS_TEST_OUT)/layout/build
	@sed -i 's/( 12960 2160 )/( 13176 2160 )/' $(REPORTS_TEST_OUT)/layout/build/dxb_slice/final/dxb_slice.def
	$(call own_expect_failure,$(PYTHON) scripts/reports/closure.py --level dxb_slice \
	  --build $(REPORTS_TEST_OUT)/layout/build --target "make reports-test" \
	  --out $(REPORTS_TEST_OUT)/layout/moved.txt,$(REPORTS_TEST_OUT)/layout.log,judged another layout)

reports-test-paths:
	@rm -rf $(REPORTS_TEST_OUT)/paths && mkdir -p $(REPORTS_TEST_OUT)/paths
	@$(PYTHON) scripts/reports/paths.py --level dxb_slice --build $(REPORTS_TEST_CASE)/build \
	  --flow $(REPORTS_TEST_CASE)/flow/dxb_slice --notes $(REPORTS_TEST_CASE)/notes.txt \
	  --target "make reports-test" --out $(REPORTS_TEST_OUT)/paths/whole.txt
	@cp -r $(REPORTS_TEST_CASE)/build $(REPORTS_TEST_OUT)/paths/build
	@rm $(REPORTS_TEST_OUT)/paths/build/signoff/dxb_slice/timing/func/SS/setup.rpt
	$(call own_expect_failure,$(PYTHON) scripts/reports/paths.py --level dxb_slice \
	  --build $(REPORTS_TEST_OUT)/paths/build --flow $(REPORTS_TEST_CASE)/flow/dxb_slice \
	  --notes $(REPORTS_TEST_CASE)/notes.txt --target "make reports-test" --out $(REPORTS_TEST_OUT)/paths/cut.txt,$(REPORTS_TEST_OUT)/paths.log,cannot read .*setup.rpt)

# Sign-off's worst setup slack is lower here than any path in its report.
reports-test-worst:
	@rm -rf $(REPORTS_TEST_OUT)/worst && mkdir -p $(REPORTS_TEST_OUT)/worst
	@cp -r $(REPORTS_TEST_CASE)/build $(REPORTS_TEST_OUT)/worst/build
	@sed -i 's/^worst\tmax\t0.040200/worst\tmax\t0.030000/' $(REPORTS_TEST_OUT)/worst/build/signoff/dxb_slice/timing/func/SS/sta.tsv
	$(call own_expect_failure,$(PYTHON) scripts/reports/paths.py --level dxb_slice \
	  --build $(REPORTS_TEST_OUT)/worst/build --flow $(REPORTS_TEST_CASE)/flow/dxb_slice \
	  --notes $(REPORTS_TEST_CASE)/notes.txt --target "make reports-test" \
	  --out $(REPORTS_TEST_OUT)/worst/short.txt,$(REPORTS_TEST_OUT)/worst.log,but the worst setup slack is)
