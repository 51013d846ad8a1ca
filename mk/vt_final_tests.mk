.PHONY: own-test-vt-final

# THRESHOLD FINAL STAGE

# The slice's final threshold stage on copies of its start, each with one
# edit sourced before the stage's checks: a cell on the worst setup path
# swapped to a slower flavour, a NAND2x1 turned into a NOR2x1, and a cell
# moved by one site. The stage names its folders from the working directory,
# so each case runs in a folder of its own that holds the copies and links
# to the flow and the constraints. The copies are not make prerequisites,
# since the test may never build or stamp a layout stage.
VT_FINAL_TESTS := $(OWN_TEST_OUT)/vt_final
VT_FINAL_CASES := tests/cases/eco/vt_final
VT_FINAL_START_SPEF := $(call previous_spef,dxb_slice,vt_final)
VT_FINAL_INPUTS := $(addprefix build/dxb_slice/vt_swap/,dxb_slice.odb masters.tsv start.tsv baseline.tsv) \
  $(VT_JUDGMENT_dxb_slice) $(VT_FINAL_START_SPEF)

# $(call vt_final_copy,CASE) lays out the case's folder afresh.
vt_final_copy = rm -rf $(VT_FINAL_TESTS)/$(1) && mkdir -p $(VT_FINAL_TESTS)/$(1) \
  && cp --parents $(VT_FINAL_INPUTS) $(VT_FINAL_TESTS)/$(1) \
  && ln -s $(CURDIR)/flow $(CURDIR)/constraints $(VT_FINAL_TESTS)/$(1)

# $(call vt_final_stage,CASE) runs the stage as the flow does, with the
# case's edit.
vt_final_stage = (cd $(VT_FINAL_TESTS)/$(1) && LEVEL=dxb_slice STAGE=vt_final FROM_STAGE=vt_swap \
  FLAT_JUDGMENT="$(VT_JUDGMENT_dxb_slice)" START_SPEF=$(VT_FINAL_START_SPEF) THREADS=$(PNR_THREADS) \
  VT_FINAL_EDIT=$(CURDIR)/$(VT_FINAL_CASES)/$(1).tcl $(PNR) flow/common/vt_final.tcl)

# $(call vt_final_failure,CASE,MESSAGE) passes only when the stage fails on
# the case's edit with the message.
define vt_final_failure
	@$(call vt_final_copy,$(1)) || { echo "$@: cannot run, since the slice's start is incomplete"; exit 1; }
	$(call own_expect_failure,$(call vt_final_stage,$(1)),$(VT_FINAL_TESTS)/$(1).log,$(2))
endef

own-test-vt-final:
	$(call vt_final_failure,under_margin,the swaps break the rule)
	@grep -q '^vt check: _28842_ misses its setup margin' $(VT_FINAL_TESTS)/under_margin.log \
	  || { echo "$@: the swapped full adder _28842_ is not named"; exit 1; }
	$(call vt_final_failure,other_function,cell _28746_ changed from NAND2x1_ASAP7_75t_SL to NOR2x1_ASAP7_75t_R)
	$(call vt_final_failure,moved,cell _22511_ has moved)
	@rm -rf $(addprefix $(VT_FINAL_TESTS)/,under_margin other_function moved)
