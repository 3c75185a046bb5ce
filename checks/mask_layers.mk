# Masks changed by a metal-only release, against the release it changes

MASK_OUT := $(BUILD)/mask
MASK_BEFORE ?= $(ECO3_BASE_RESULTS)/6_final.gds
MASK_AFTER ?= $(ECO3_RESULTS)/6_final.gds
MASK_REPORT ?= $(MASK_OUT)/mask_layers.rst
MASK_JOBS ?= 4
MASK_CHECK = python3 checks/mask_layers.py --layer-properties $(KIT_DIR)/KLayout/asap7.lyp \
             --technology $(KIT_DIR)/KLayout/asap7.lyt --jobs $(MASK_JOBS)

.PHONY: check-mask-layers check-mask-layers-selftest
check-mask-layers:
	$(MASK_CHECK) --before $(MASK_BEFORE) --after $(MASK_AFTER) --out $(MASK_REPORT)

# Faults made from release 1.1's routed top. A moved M3 wire must pass with M3 alone listed, and
# the rest must fail on their fault. The failures use EXPECT_FAIL of checks/rules.mk.
MASK_SELFTEST := $(MASK_OUT)/selftest
MASK_FAULT_SOURCE ?= $(ECO1_RESULTS)/6_final.gds
check-mask-layers-selftest: SELFTEST = $(MASK_SELFTEST)
check-mask-layers-selftest:
	$(if $(value EXPECT_FAIL),,$(error $@ needs EXPECT_FAIL from checks/rules.mk))
	@rm -rf $(MASK_SELFTEST) && mkdir -p $(MASK_SELFTEST)
	python3 checks/mask_faults.py --gds $(MASK_FAULT_SOURCE) --out-dir $(MASK_SELFTEST)

	$(MASK_CHECK) --before $(MASK_FAULT_SOURCE) --after $(MASK_SELFTEST)/m3_wire.gds > $(MASK_SELFTEST)/m3_wire.txt 2>&1 || \
	  { cat $(MASK_SELFTEST)/m3_wire.txt; echo "m3_wire: the check failed a moved M3 wire"; exit 1; }
	grep -q -x 'Changed layers: M3 drawing 30/0 ([12] shapes)' $(MASK_SELFTEST)/m3_wire.txt || \
	  { cat $(MASK_SELFTEST)/m3_wire.txt; echo "m3_wire: M3 is not the only layer listed"; exit 1; }
	@echo "m3_wire: passes as it must: $$(grep '^Changed layers' $(MASK_SELFTEST)/m3_wire.txt)"

	$(call EXPECT_FAIL,cell_moved,$(MASK_CHECK) --before $(MASK_FAULT_SOURCE) --after $(MASK_SELFTEST)/cell_moved.gds,\
	  ^MASK LAYERS FAIL: base layers changed: .*Gate drawing 7/0)
	$(call EXPECT_FAIL,m9_shape,$(MASK_CHECK) --before $(MASK_FAULT_SOURCE) --after $(MASK_SELFTEST)/m9_shape.gds,\
	  ^MASK LAYERS FAIL: power layers changed: M9 drawing 90/0$$)
	$(call EXPECT_FAIL,unknown_layer,$(MASK_CHECK) --before $(MASK_FAULT_SOURCE) --after $(MASK_SELFTEST)/unknown_layer.gds,\
	  ^MASK LAYERS FAIL: unknown layers: 199/0$$)
	$(call EXPECT_FAIL,missing_gds,$(MASK_CHECK) --before $(MASK_FAULT_SOURCE) --after $(MASK_SELFTEST)/missing.gds,\
	  ^MASK LAYERS FAIL: after GDS .* does not exist)
	@echo "$@: the mask layer check passed its good copy and failed every fault"

# the mask check is seen to fail on its bad inputs with the other own checks
check-selftest: check-mask-layers-selftest
