# TOOLS
TOOL_THREADS := 4
GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

.PHONY: synth-dxb_slice synth-dxb synth-dxb-start synth-dxb-1.1 synth-dxb_slice_g2 synth-dxb_g2 synth-dxb_lr \
  synth-dxb_slice_c synth-dxb_c equiv-dxb_slice equiv-dxb FORCE
FORCE:

# LIBRARIES
# Synthesis maps at the slow corner and may mix all three thresholds.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS_dxb_slice = $(ASAP7_NLDM)/fakeram_32x46.lib $(ASAP7_NLDM)/fakeregfile_32x46.lib
MACRO_LIBS_dxb = $(ASAP7_NLDM)/fakeram_256x64.lib
MACRO_LIBS_dxb_slice_g2 = $(MACRO_LIBS_dxb_slice)
MACRO_LIBS_dxb_g2 = $(MACRO_LIBS_dxb)
MACRO_LIBS_dxb_lr = $(ASAP7_NLDM)/fakeram7_2048x39.lib
MACRO_LIBS_dxb_slice_c = $(MACRO_LIBS_dxb_slice)
MACRO_LIBS_dxb_c = $(MACRO_LIBS_dxb)

# The top takes the slice as a hardened block, timed by the slow view of the
# released slice, which both of the top's netlists were made with.
# DXB_SLICE_LIB= makes it a box with ports alone, for a first synthesis
# before the slice is placed.
DXB_SLICE_LIB ?= build/dxb_slice/released/dxb_slice_SS.lib
BLOCK_LIBS_dxb = $(DXB_SLICE_LIB)
BLOCK_LIBS_dxb_g2 = $(G2_SLICE_VIEWS)/dxb_slice_g2_SS.lib
# The long-reach top takes the slow view of the slice as released in release
# 1.5, with a script of its own, since the released levels' script is on
# every release's synthesis stamp.
BLOCK_LIBS_dxb_lr = build/dxb_slice/abstract/dxb_slice_SS.lib
# DXB-C's top takes the slow view of its own routed slice
BLOCK_LIBS_dxb_c = build/dxb_slice_c/abstract/dxb_slice_c_SS.lib
SYNTH_SCRIPT_dxb_lr := tools/synth_lr.tcl
synth_script = $(or $(SYNTH_SCRIPT_$(call synth_level,$(1))),tools/synth.tcl)

# Synthesis writes build/LEVEL/synth from the sources of rtl/LEVEL.f. The
# top's layout starts from build/dxb/start, the netlist of its release 1.0
# sources, on which release 1.1 is made as a patch from build/dxb/synth_1.1,
# the netlist of its release 1.1 sources.
# A speed grade's level synthesizes the module that it names, from the same
# sources, with its own constraints.
synth_level = $(firstword $(subst /, ,$(1)))
synth_top = $(or $(DESIGN_$(call synth_level,$(1))),$(call synth_level,$(1)))
synth_folder = $(or $(if $(filter %/start,$(1)),release/1.0),$(if $(filter %/synth_1.1,$(1)),release/1.1),rtl)
synth_list = $(call synth_folder,$(1))/$(call synth_top,$(1)).f
list_files = $(shell sed -e 's|//.*||' -e 's|#.*||' $(1))

# SYNTHESIS
# The stamp holds the hashes of everything that synthesis reads and is
# rewritten only when one of them changes, so dates alone rerun nothing.
.PRECIOUS: build/%/inputs.sha256
build/dxb_slice/synth/inputs.sha256 build/dxb/synth/inputs.sha256 build/dxb/start/inputs.sha256 \
  build/dxb/synth_1.1/inputs.sha256 build/dxb_slice_g2/synth/inputs.sha256 build/dxb_g2/synth/inputs.sha256 \
  build/dxb_lr/synth/inputs.sha256 build/dxb_slice_c/synth/inputs.sha256 \
  build/dxb_c/synth/inputs.sha256: build/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version && sha256sum $(call synth_list,$*) $(call list_files,$(call synth_list,$*)) \
	  constraints/$(call synth_level,$*)/func.sdc $(call synth_script,$*) $(SS_LIBS) $(MACRO_LIBS_$(call synth_level,$*)) \
	  $(BLOCK_LIBS_$(call synth_level,$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/dxb/synth/inputs.sha256 build/dxb/start/inputs.sha256 build/dxb/synth_1.1/inputs.sha256: $(DXB_SLICE_LIB)
build/dxb_g2/synth/inputs.sha256: $(BLOCK_LIBS_dxb_g2)
build/dxb_lr/synth/inputs.sha256: $(BLOCK_LIBS_dxb_lr)
build/dxb_c/synth/inputs.sha256: $(BLOCK_LIBS_dxb_c)

build/%/synth.v: build/%/inputs.sha256
	@rm -rf $@ $(@D)/stages
	@echo "synthesis of $(call synth_list,$*) for $(call synth_level,$*)$(if $(BLOCK_LIBS_$(call synth_level,$*)), with the slice as $(BLOCK_LIBS_$(call synth_level,$*)),$(if $(filter dxb,$(call synth_top,$*)), with the slice as a box of ports))"
	@GATESYN_CACHE=$(abspath build)/tools/liberty; mkdir -p $$GATESYN_CACHE; export GATESYN_CACHE; \
	$(GATESYN) $(call synth_script,$*) $(call synth_top,$*) $(@D) $(TOOL_THREADS) $(call synth_list,$*) \
	  constraints/$(call synth_level,$*)/func.sdc $(SS_LIBS) $(MACRO_LIBS_$(call synth_level,$*)) \
	  $(BLOCK_LIBS_$(call synth_level,$*)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	@tail -4 $(@D)/cells.txt

synth-dxb_slice: build/dxb_slice/synth/synth.v
synth-dxb: build/dxb/synth/synth.v
synth-dxb-start: build/dxb/start/synth.v
synth-dxb-1.1: build/dxb/synth_1.1/synth.v
synth-dxb_slice_g2: build/dxb_slice_g2/synth/synth.v
synth-dxb_g2: build/dxb_g2/synth/synth.v
synth-dxb_lr: build/dxb_lr/synth/synth.v
synth-dxb_slice_c: build/dxb_slice_c/synth/synth.v
synth-dxb_c: build/dxb_c/synth/synth.v

# EQUIVALENCE
# The RTL is proved against the placed netlist by default, with scan held off
# and the scan outputs, which the RTL ties low, taken off both sides.
# EQUIV_NETLIST_<level>=build/<level>/synth/synth.v proves synthesis alone.
# A speed grade's level is proved against the RTL of the module that it
# lays out, and takes that module's clocks, rules and boxes.
EQUIV_NETLIST_dxb_slice ?= build/dxb_slice/place/placed.v
EQUIV_NETLIST_dxb ?= build/dxb/place/placed.v
EQUIV_NETLIST_dxb_slice_g2 ?= build/dxb_slice_g2/place/placed.v
EQUIV_CLOCKS_dxb_slice := 'clk'
EQUIV_CLOCKS_dxb := 'clk_core', 'scan_clk'
EQUIV_RULES_dxb := control_rule: off
EQUIV_BLACKBOX_dxb := --blackbox dxb_slice
EQUIV_CLOCKS_dxb_lr := $(EQUIV_CLOCKS_dxb)
EQUIV_RULES_dxb_lr := $(EQUIV_RULES_dxb)
EQUIV_BLACKBOX_dxb_lr := $(EQUIV_BLACKBOX_dxb)
EQUIV_NETLIST_dxb_lr ?= build/dxb_lr/place/placed.v
EQUIV_WALL_S := 3600

# $(call equiv_recipe,LEVEL,MODULE,NETLIST) proves NETLIST equal to the RTL
# of MODULE, in build/LEVEL/equiv and with the synthesis stages of LEVEL.
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
define equiv_recipe
	@root=$$(realpath build) || exit 1; dir=$$root/$(1)/equiv; rm -rf $$dir; mkdir -p $$dir/in; \
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS_$(1))) $(EQUIV_BLACKBOX_$(2)) \
	  --threads $(TOOL_THREADS) --remove-port scan_out --findings $$dir/ref.found \
	  -f rtl/$(2).f -o $$dir/in/ref.v > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	$(PYTHON) tools/drop_outputs.py --top $(2) --port scan_out $(3) $$dir/in/net.v || exit 1; \
	cp -r build/$(1)/synth/stages $$dir/in/stages; \
	sed -e "s|@TOP@|$(2)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(2))|" -e "s|@RULES@|$(EQUIV_RULES_$(2))|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SS_LIBS) $(MACRO_LIBS_$(1))))|" \
	  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/equiv.yaml.in > $$dir/job.yaml; \
	echo "equivalence of $(1): $(3) against rtl/$(2).f"; \
	cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log || tail -20 run.log; \
	exit $$status
endef
comma := ,
space := $(subst ,, )

equiv-dxb_slice: $(EQUIV_NETLIST_dxb_slice) build/dxb_slice/synth/synth.v
	$(call equiv_recipe,dxb_slice,dxb_slice,$<)

equiv-dxb: $(EQUIV_NETLIST_dxb) build/dxb/synth/synth.v
	$(call equiv_recipe,dxb,dxb,$<)

equiv-dxb_lr: $(EQUIV_NETLIST_dxb_lr) build/dxb_lr/synth/synth.v
	$(call equiv_recipe,dxb_lr,dxb_lr,$<)

equiv-dxb_slice_g2: $(EQUIV_NETLIST_dxb_slice_g2) build/dxb_slice_g2/synth/synth.v
	$(call equiv_recipe,dxb_slice_g2,$(call design_of,dxb_slice_g2),$<)

# The placed grade 2 slice with one NAND2 turned into a NOR2 must fail.
EQUIV_TEST_OUT = $(OWN_TEST_OUT)/equiv_g2

own-test-equiv-g2: build/dxb_slice_g2/place/placed.v
	@mkdir -p $(EQUIV_TEST_OUT)
	@sed -e 's/^\( *\)NAND2x1_ASAP7_75t_R _23800_ /\1NOR2x1_ASAP7_75t_R _23800_ /' $< > $(EQUIV_TEST_OUT)/placed.v
	@if cmp -s $< $(EQUIV_TEST_OUT)/placed.v; then echo "$@: cell _23800_ is not a NAND2x1 here"; exit 1; fi
	$(call own_expect_failure,$(own_make) equiv-dxb_slice_g2 EQUIV_NETLIST_dxb_slice_g2=$(EQUIV_TEST_OUT)/placed.v,$\
	  $(EQUIV_TEST_OUT).log,Verdict: NOT-EQUIVALENT)
.PHONY: equiv-dxb_slice_g2 equiv-dxb_lr own-test-equiv-g2

# SIMULATOR
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS,LOG) runs a bench in four states
# and fails on $error, a failed assertion or a missing BENCH PASS.
SIM = $(POPPY) sim --threads $(TOOL_THREADS)

define simulate
	@mkdir -p $(dir $(5))
	@$(SIM) -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	@grep -q '^BENCH PASS' $(5) || { tail -20 $(5); exit 1; }
endef

# Cell models without delays for gate-level runs, for all three thresholds.
# Clock gates get none, since Liberty gives no function for them.
SIM_CELL_MODELS := build/tools/cells.v

$(SIM_CELL_MODELS): tools/tools.mk
	@mkdir -p $(@D)
	@$(GATESYN) models $(addprefix --lib ,$(SS_LIBS)) -o $@ > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
