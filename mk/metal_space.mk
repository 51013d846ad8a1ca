# METAL SPACE
# Every metal gap of each level's sign-off GDS, over the whole die, short
# edges and notches included, against the smallest spacing of its layer
# (scripts/own/metal_space.py). Sign-off's deck leaves out gaps at edges of
# 36 nm or shorter on M1 to M3 and reads only some windows of a large die,
# so this check stands in for those gaps. The slices draw up to M6.
METAL_SPACE_OUT := build/own/metal_space
METAL_SPACE_LEVELS = $(LEVELS) $(G2_LEVELS) $(LR_LEVELS) $(C_LEVELS)
METAL_SPACE_SLICE_LAYERS := M1,M2,M3,M4,M5,M6
METAL_SPACE_TOP_LAYERS := M1,M2,M3,M4,M5,M6,M7,M8,M9
metal_space_layers = $(if $(findstring slice,$(1)),$(METAL_SPACE_SLICE_LAYERS),$(METAL_SPACE_TOP_LAYERS))
metal_space_gds = build/$(1)/$(LAST_$(1))/$(1).gds
# $(call metal_space,GDS,LAYERS,REPORT)
metal_space = $(PYTHON) scripts/own/metal_space.py --gds $(1) --layers $(2) --report $(3)

$(METAL_SPACE_OUT)/%.txt: $$(call metal_space_gds,$$*) scripts/own/metal_space.py
	@mkdir -p $(@D)
	@$(call metal_space,$<,$(call metal_space_layers,$*),$@.new) > $(@D)/$*.log 2>&1 \
	  || { tail -25 $(@D)/$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "$*: $$(tail -1 $@)"

metal-space: $$(foreach level,$$(METAL_SPACE_LEVELS),$(METAL_SPACE_OUT)/$$(level).txt)

# Bad inputs: a case drawn by tests/cases/metal_space/make_case.py, with an
# M3 notch between two via pads joined by a jog and two M3 line ends that
# face each other, which the deck's M3.S.1 passes, and release 1.6's top,
# whose jogged feeds hold twelve such gaps (measured in run r47).
METAL_SPACE_TESTS := build/own/metal_space_tests
own-test-metal-space:
	@mkdir -p $(METAL_SPACE_TESTS)
	@$(PYTHON) tests/cases/metal_space/make_case.py --gds $(METAL_SPACE_TESTS)/case.gds
	$(call own_expect_failure,$(call metal_space,$(METAL_SPACE_TESTS)/case.gds,M3,$(METAL_SPACE_TESTS)/case.txt),$\
	  $(METAL_SPACE_TESTS)/case.log,M3: 3 gaps under 18 nm)

own-test-metal-space-release: build/dxb/$(STEPPED_dxb)/dxb.gds
	$(call own_expect_failure,$(call metal_space,$<,M3,$(METAL_SPACE_TESTS)/release_1.6.txt),$\
	  $(METAL_SPACE_TESTS)/release_1.6.log,M3: 12 gaps under 18 nm)

# CI rebuilds grade 1's layouts from the checkout, which hold the feeds, and
# measures both final GDS and release 1.6's top
ci: own-test-metal-space $(METAL_SPACE_OUT)/dxb_slice.txt $(METAL_SPACE_OUT)/dxb.txt own-test-metal-space-release
.PHONY: metal-space own-test-metal-space own-test-metal-space-release

# FEED FILL MASKS
# The GDS layers that the feed fill changed against release 1.6's top: M3
# (30/0) alone, with every instance in place. Its bad input takes release
# 1.5's top as the start, against which the threshold layers differ too.
FILL_MASKS_OUT := build/own/fill_masks
FILL_MASKS_ALLOWED := 30/0
# $(call fill_masks,BEFORE,REPORT)
fill_masks = $(call gds_masks,$(1),build/dxb/$(LAST_dxb)/dxb.gds,$(2)) --allowed $(FILL_MASKS_ALLOWED)

$(FILL_MASKS_OUT)/gds_masks.txt: build/dxb/$(STEPPED_dxb)/dxb.gds build/dxb/$(LAST_dxb)/dxb.gds scripts/eco/gds_masks.py \
  scripts/eco/gds_reading.py
	@mkdir -p $(@D)
	@$(call fill_masks,$<,$@.new) > $(@D)/gds_masks.log 2>&1 || { tail -20 $(@D)/gds_masks.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

fill-masks: $(FILL_MASKS_OUT)/gds_masks.txt

own-test-fill-masks: build/dxb/$(FED_dxb)/dxb.gds build/dxb/$(LAST_dxb)/dxb.gds
	$(call own_expect_failure,$(call fill_masks,$<,$(FILL_MASKS_OUT)/release_1.5.txt),$\
	  $(FILL_MASKS_OUT)/release_1.5.log,SLVT drawing.* differs)

.PHONY: fill-masks own-test-fill-masks
OWN_TESTS += own-test-metal-space own-test-metal-space-release own-test-fill-masks
SIGNOFF_STEPS += metal-space fill-masks

# PICTURES
# Feed 8 of VDD (x = 174.10 um, y = 116.93 um), its M3 notch in release
# 1.6's top and its patch in the feed fill: the VDD rail in red, the feed's
# via stack and M3 and M4 shapes in dark grey, signal wires in light grey.
FILL_CLOSE_BOX := 173.85 116.70 174.35 117.15
# $(call fill_picture,DEF,NAME)
define fill_picture
	@mkdir -p $(@D) build/own/pictures
	@$(PYTHON) flow/common/feed_boxes.py --def $(1) --lef $(FEED_CLOSE_LEFS) --area $(FILL_CLOSE_BOX) \
	  --output build/own/pictures/$(2).txt
	@klayout -zz -r flow/common/boxes_picture.py -rd boxes=build/own/pictures/$(2).txt -rd palette=supplies \
	  -rd picture=$@ -rd width=600 > build/own/pictures/$(2).log 2>&1 || { tail -25 build/own/pictures/$(2).log; exit 1; }
endef
runs/pictures/dxb_fill_1.6.png: build/dxb/$(STEPPED_dxb)/dxb.def flow/common/feed_boxes.py flow/common/boxes_picture.py
	$(call fill_picture,$<,fill_1.6)
runs/pictures/dxb_fill.png: build/dxb/$(LAST_dxb)/dxb.def flow/common/feed_boxes.py flow/common/boxes_picture.py
	$(call fill_picture,$<,fill)

picture-fill: runs/pictures/dxb_fill_1.6.png runs/pictures/dxb_fill.png
.PHONY: picture-fill
