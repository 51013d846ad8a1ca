.PHONY: own-test-gds-feeds

# Copies of release 1.4's GDS with supply feeds added. A new via cell, an
# existing via and an M4 box inside the feed boxes must pass, in the slice's
# stream and in both cells of the top's. Shapes or vias outside the boxes,
# removed shapes and labels, a moved, re-mastered or deleted cell, a
# standard cell placed as a feed, a changed library cell, bad box files and
# bad streams must fail. The streams are read as they are and are no
# prerequisites, so that the test never streams a layout again.
GDS_FEEDS_TESTS = $(OWN_OUT)/gds_feeds_tests
GDS_FEEDS_CASES := tests/cases/eco/gds_feeds
GDS_FEEDS_BEFORE_dxb_slice ?= build/dxb_slice/$(THRESHOLD_dxb_slice)/dxb_slice.gds
GDS_FEEDS_BEFORE_dxb ?= build/dxb/$(THRESHOLD_dxb)/dxb.gds
GDS_FEEDS_CELLS_dxb_slice := --cell dxb_slice=$(GDS_FEEDS_CASES)/slice_boxes.tsv
GDS_FEEDS_CELLS_dxb := --cell dxb=$(GDS_FEEDS_CASES)/top_boxes.tsv $(GDS_FEEDS_CELLS_dxb_slice)
GDS_FEEDS_SLICE_EDITS := --via dxb_slice VIA_feed34 30.25 20 --via dxb_slice VIA_VIA34 90.25 30 \
  --box dxb_slice 40/0 30.2 44 30.3 46
GDS_FEEDS_TOP_EDITS := --via dxb VIA_feed34 140.25 30 --via dxb VIA_VIA34 146.25 40 --box dxb 40/0 140.2 50 140.3 52

# $(call gds_feeds,LEVEL,AFTER,REPORT,CELLS) compares the level's release 1.4
# GDS with AFTER.
gds_feeds = $(PYTHON) scripts/eco/gds_feeds.py --before $(GDS_FEEDS_BEFORE_$(1)) --after $(2) \
  --names $(PLATFORM)/KLayout/asap7.lyp $(or $(4),$(GDS_FEEDS_CELLS_$(1))) --output $(3)

# $(call gds_feeds_case,LEVEL,CASE,EDITS) writes CASE.gds from the level's
# release 1.4 GDS.
gds_feeds_case = $(PYTHON) tests/cases/eco/gds_feed_case.py $(GDS_FEEDS_BEFORE_$(1)) $(GDS_FEEDS_TESTS)/$(2).gds \
  $(3) > $(GDS_FEEDS_TESTS)/$(2)_edit.log 2>&1 || { tail -5 $(GDS_FEEDS_TESTS)/$(2)_edit.log; exit 1; }

# $(call gds_feeds_pass,LEVEL,CASE) runs a good case, which must pass with
# M3, V3 and M4 alone changed.
define gds_feeds_pass
	@$(call gds_feeds,$(1),$(GDS_FEEDS_TESTS)/$(2).gds,$(GDS_FEEDS_TESTS)/$(2).txt) > $(GDS_FEEDS_TESTS)/$(2).log 2>&1 \
	  || { echo "$@: the good case $(2) failed"; tail -5 $(GDS_FEEDS_TESTS)/$(2).log; exit 1; }
	@grep -qx 'masks: M3 drawing, V3 drawing, M4 drawing' $(GDS_FEEDS_TESTS)/$(2).txt \
	  || { echo "$@: the good case $(2) lists other masks"; grep '^masks' $(GDS_FEEDS_TESTS)/$(2).txt; exit 1; }
	@echo "$@: passed as it must: $$(tail -1 $(GDS_FEEDS_TESTS)/$(2).txt), $$(grep -m1 '^time' $(GDS_FEEDS_TESTS)/$(2).log)"
endef

# $(call gds_feeds_failure,LEVEL,CASE,MESSAGE[,CELLS[,GDS]]) runs a bad
# case, on CASE.gds unless another case's GDS is named.
gds_feeds_failure = $(call own_expect_failure,$(call gds_feeds,$(1),$(GDS_FEEDS_TESTS)/$(or $(5),$(2)).gds, \
  $(GDS_FEEDS_TESTS)/$(2).txt,$(4)),$(GDS_FEEDS_TESTS)/$(2).log,$(3))

own-test-gds-feeds:
	@mkdir -p $(GDS_FEEDS_TESTS)

# GOOD CASES
	@$(call gds_feeds_case,dxb_slice,slice_good,$(GDS_FEEDS_SLICE_EDITS))
	$(call gds_feeds_pass,dxb_slice,slice_good)
	@$(call gds_feeds_case,dxb,top_good,$(GDS_FEEDS_TOP_EDITS) $(GDS_FEEDS_SLICE_EDITS))
	$(call gds_feeds_pass,dxb,top_good)

# SLICE EDITS
	@$(call gds_feeds_case,dxb_slice,slice_outside,--box dxb_slice 40/0 50.2 24 50.3 26)
	$(call gds_feeds_failure,dxb_slice,slice_outside,dxb_slice: 40/0 M4 drawing: .* added outside the feed boxes)
	@$(call gds_feeds_case,dxb_slice,slice_removed,--remove dxb_slice 30/0)
	$(call gds_feeds_failure,dxb_slice,slice_removed,dxb_slice: 30/0 M3 drawing: .* removed)
	@$(call gds_feeds_case,dxb_slice,slice_label,--remove dxb_slice 50/2)
	$(call gds_feeds_failure,dxb_slice,slice_label,dxb_slice: 50/2 M5 label: label .* was removed)
	@$(call gds_feeds_case,dxb_slice,slice_moved,--move dxb_slice NAND2x1_ASAP7_75t_R)
	$(call gds_feeds_failure,dxb_slice,slice_moved,dxb_slice: NAND2x1_ASAP7_75t_R moved from)
	@$(call gds_feeds_case,dxb_slice,slice_swapped,--swap dxb_slice NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R)
	$(call gds_feeds_failure,dxb_slice,slice_swapped,dxb_slice: NAND2x1_ASAP7_75t_R at .* is now NOR2x1_ASAP7_75t_R)
	@$(call gds_feeds_case,dxb_slice,slice_dropped,--drop dxb_slice VIA_VIA34)
	$(call gds_feeds_failure,dxb_slice,slice_dropped,dxb_slice: VIA_VIA34 at .* was removed)
	@$(call gds_feeds_case,dxb_slice,slice_via_outside,--via dxb_slice VIA_feed34 20.25 20)
	$(call gds_feeds_failure,dxb_slice,slice_via_outside,dxb_slice: new VIA_feed34 .* is outside every feed box)
	@$(call gds_feeds_case,dxb_slice,slice_cell_feed,--via dxb_slice INVx1_ASAP7_75t_R 30.25 40)
	$(call gds_feeds_failure,dxb_slice,slice_cell_feed,dxb_slice: new INVx1_ASAP7_75t_R .* is not a via cell)
	@$(call gds_feeds_case,dxb_slice,slice_library,--box INVx1_ASAP7_75t_R 19/0 0 0 0.1 0.1)
	$(call gds_feeds_failure,dxb_slice,slice_library,INVx1_ASAP7_75t_R: 19/0 M1 drawing: .* differs)
	@$(call gds_feeds_case,dxb_slice,slice_via_elsewhere,--via INVx1_ASAP7_75t_R VIA_feed34 0 0)
	$(call gds_feeds_failure,dxb_slice,slice_via_elsewhere,VIA_feed34.* is not a new via in a feed box)
	@$(call gds_feeds_case,dxb_slice,slice_tops,--second-top stray)
	$(call gds_feeds_failure,dxb_slice,slice_tops,has 2 top cells)

# BAD INPUTS
	$(call gds_feeds_failure,dxb_slice,slice_missing,cannot read)
	$(call gds_feeds_failure,dxb_slice,slice_no_header,the header must begin, \
	  --cell dxb_slice=$(GDS_FEEDS_CASES)/no_header.tsv,slice_good)
	$(call gds_feeds_failure,dxb_slice,slice_garbled,garbled.tsv:3: cannot parse, \
	  --cell dxb_slice=$(GDS_FEEDS_CASES)/garbled.tsv,slice_good)
	$(call gds_feeds_failure,dxb_slice,slice_no_cell,dxb_slice.gds has no cell dxb,$(GDS_FEEDS_CELLS_dxb),slice_good)

# TOP EDITS
	@$(call gds_feeds_case,dxb,top_outside,--box dxb 40/0 100 100 100.1 100.2)
	$(call gds_feeds_failure,dxb,top_outside,dxb: 40/0 M4 drawing: .* added outside the feed boxes)
	@$(call gds_feeds_case,dxb,top_moved,--move dxb_slice NAND2x1_ASAP7_75t_R)
	$(call gds_feeds_failure,dxb,top_moved,dxb_slice: NAND2x1_ASAP7_75t_R moved from)
