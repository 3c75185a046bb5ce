# Hand-off views and own checks of a speed grade or derivative (make NRT_GRADE=1150 ..., make NRT_GRADE=4k ...),
# read by scripts/release.mk

# Final layouts, the shard's views and sign-off runs of the grade, whose top is the bridge mend's ECO on its
# own routed top. A trial on copies of the layouts sets HANDOFF_LAYOUTS empty and points these and
# HANDOFF_EXTRACTED at the copies.
GRADE_TOP_FINAL = $(ECO3_RESULTS)/6_final
GRADE_SHARD_FINAL = $(SHARD_FINAL)
GRADE_SHARD_PLACED = $(SHARD_RESULTS)/3_place.odb
GRADE_SHARD_VIEWS = $(SHARD_ABSTRACT)
SHARD_SIGNOFF_RUN = $(NRT_ROOT)/build/signoff/nrt_shard_$(NRT_GRADE)
TOP_SIGNOFF_RUN = $(NRT_ROOT)/build/signoff/nrt_top_$(NRT_GRADE)

# Constraints by level and mode. Shift runs at 10 ns in both grades, so the shard keeps the 1.06 GHz
# block's shift constraints. A derivative at 943 ps keeps the 1.06 GHz block's top constraints too.
GRADE_TOP_SDC_PREFIX ?= constraints/nrt_top_$(NRT_GRADE)
GRADE_SDC.nrt_top.func = $(TOP_SDC)
GRADE_SDC.nrt_top.shift = $(GRADE_TOP_SDC_PREFIX).shift.sdc
GRADE_SDC.nrt_shard.func = $(SHARD_SDC)
GRADE_SDC.nrt_shard.shift = constraints/nrt_shard.shift.sdc
handoff_constraints = $(GRADE_SDC.$(1).$(2))

# hand-off
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUTS = $(ECO3)/gds.done $(SHARD)/gds.done
HANDOFF_TOP_DB = $(GRADE_TOP_FINAL)
HANDOFF_SHARD_DB = $(GRADE_SHARD_FINAL)
HANDOFF_SHARD_VIEWS = $(GRADE_SHARD_VIEWS)
HANDOFF_TOP_CONFIG = signoff/nrt_top_$(NRT_GRADE).toml
HANDOFF_SHARD_CONFIG = signoff/nrt_shard_$(NRT_GRADE).toml
HANDOFF_LIMITS = signoff/nrt_top_$(NRT_GRADE).limits.toml
HANDOFF_COMMITTED = handoff/$(NRT_GRADE)

# own checks
TOP_FINAL_DEF = $(GRADE_TOP_FINAL).def
SHARD_FINAL_DEF = $(GRADE_SHARD_FINAL).def
SCAN_TOP_NETLIST = $(GRADE_TOP_FINAL).v
SCAN_SHARD_NETLIST = $(GRADE_SHARD_FINAL).v
TOP_PLACED_DEF = $(GRADE_TOP_FINAL).def
SHARD_MODE_SDCS = $(GRADE_SDC.nrt_shard.func) $(GRADE_SDC.nrt_shard.shift)
TOP_MODE_SDCS = $(GRADE_SDC.nrt_top.func) $(GRADE_SDC.nrt_top.shift)
FLAT_SDC_PREFIX = $(GRADE_TOP_SDC_PREFIX)
RELEASE_VIEWS_REFERENCE = $(NRT_ROOT)/build/handoff_1.0
RESET_LAG_ODB = $(GRADE_TOP_FINAL).odb
RESET_LAG_SDC = $(GRADE_SDC.nrt_top.func)

# The hand-off and the checks run their sessions on a pinned count of threads. Each count is private
# to its target, so the prerequisites keep their own: xcheck would otherwise copy the top's sources
# again under another stamp while the grade's sign-off reads them.
GRADE_THREADS := 4
$(HANDOFF)/%: private THREADS = $(GRADE_THREADS)
handoff-arcs handoff-sdc-check: private THREADS = $(GRADE_THREADS)
check-clock-slew check-flat-timing xcheck xcheck-netlist scan-shift scan-shift-shard scan-shift-top \
  check-floorplan-shard-placed: private THREADS = $(CHECK_THREADS)

.PHONY: handoff-$(NRT_GRADE) handoff-views-$(NRT_GRADE) own-checks-$(NRT_GRADE) check-grade-views \
        check-floorplan-shard-placed
handoff-$(NRT_GRADE): handoff
handoff-views-$(NRT_GRADE): handoff-views

# Every own check of the 1.06 GHz block, the masks against the grade's own routed top, with the floorplan
# checks and the balance of the scan chains. A grade that drops into the 1.06 GHz block's place also holds
# its LEF and pin orders to release 1.0's (GRADE_VIEWS_CHECK).
GRADE_VIEWS_CHECK ?= check-grade-views
own-checks-$(NRT_GRADE): check-slvt check-ir check-clock-slew check-flat-timing xcheck xcheck-netlist scan-shift \
  check-scan-balance handoff-arcs check-pin-order $(GRADE_VIEWS_CHECK) handoff-sdc-check check-floorplan-top \
  check-floorplan-shard-placed check-mask-layers check-reset-lag

# The grade drops into the 1.06 GHz block's place, so its LEF and pin orders must equal release 1.0's
check-grade-views: $(HANDOFF)/nrt_top.lef $(HANDOFF)/nrt_top_pin_order.csv
	@test -f $(RELEASE_VIEWS_REFERENCE)/nrt_top.lef -a -f $(RELEASE_VIEWS_REFERENCE)/nrt_top_pin_order.csv || \
	  { echo "FAIL  release 1.0's views are not in $(RELEASE_VIEWS_REFERENCE) (make handoff-1.0)"; exit 1; }
	@$(call RELEASE_VIEWS_CHECK,$(HANDOFF))

# A derivative in an outline of its own keeps release 1.0's pipe pins, each on release 1.0's edge and layer in
# release 1.0's order, at positions of its own. $(call PIN_ORDER_RELEASE_CHECK,CSV) holds the pin, edge, order
# and layer columns of CSV to those of release 1.0's committed pin orders.
PIN_ORDER_REFERENCE := handoff/nrt_top_pin_order.csv
pin_order_columns = grep -v '^\#' $(1) | cut -d, -f1,2,3,6
PIN_ORDER_RELEASE_CHECK = if diff <($(call pin_order_columns,$(PIN_ORDER_REFERENCE))) <($(call pin_order_columns,$(1))) \
                            > $(1).diff; then echo "pass  $(notdir $(1)): $$(grep -c -v '^\#' $(1)) lines, pins, edges, order and layers as in release 1.0"; \
                          else head -5 $(1).diff; echo "FAIL  $(notdir $(1)): pins, edges, order or layers differ from release 1.0's"; exit 1; fi
.PHONY: check-pin-order-release check-pin-order-release-selftest
check-pin-order-release: $(HANDOFF)/nrt_top_pin_order.csv
	@$(call PIN_ORDER_RELEASE_CHECK,$(HANDOFF)/nrt_top_pin_order.csv)

# The same check on a copy with two pins of pipe 1 swapped
check-pin-order-release-selftest: $(HANDOFF)/nrt_top_pin_order.csv
	@rm -rf $(HANDOFF_SELFTEST)/pin_order_release && mkdir -p $(HANDOFF_SELFTEST)/pin_order_release
	sed -e 's/^pipe1_req_index\[4\],/SWAP,/' -e 's/^pipe1_req_index\[5\],/pipe1_req_index[4],/' \
	  -e 's/^SWAP,/pipe1_req_index[5],/' $< > $(HANDOFF_SELFTEST)/pin_order_release/nrt_top_pin_order.csv
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/pin_order_release,pin_order_release,\
	  $(call PIN_ORDER_RELEASE_CHECK,$(HANDOFF_SELFTEST)/pin_order_release/nrt_top_pin_order.csv),^FAIL +nrt_top_pin_order.csv: pins)

# The shard's floorplan check, as check-floorplan-shard, on a DEF of the placed database written here.
# The grade's layout rules keep no placed DEF of the shard.
check-floorplan-shard-placed:
	@mkdir -p $(CHECKS_OUT)
	NRT_ODB=$(GRADE_SHARD_PLACED) NRT_DEF=$(CHECKS_OUT)/shard_place.def $(PNR_RUN) -log $(CHECKS_OUT)/shard_place.log \
	  flow/nrt_top/write_def.tcl
	$(FLOORPLAN_CHECK) --level nrt_shard --def $(CHECKS_OUT)/shard_place.def --settings flow/nrt_shard/config.mk \
	  --lef $(KIT_CELL_LEFS) $(SHARD_MACRO_LEFS) $(FLOORPLAN_SHARD_ARGS)

# Whole sign-off of the grade: the shard first, since the top's levels check needs its passing run on the
# same GDS, then the top, then the own checks. The views that each configuration's rebuilt check holds
# and the patched sources that the bench reads are prerequisites too, given in scripts/release.mk, whose
# lists of views are read after this file.
.PHONY: signoff-grade signoff-shard-grade signoff-top-grade
signoff-grade:
	$(MAKE) signoff-shard-grade
	$(MAKE) signoff-top-grade
	$(MAKE) own-checks-$(NRT_GRADE)

signoff-shard-grade: gds-shard abstract-shard
	signoff run $(SHARD_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_shard_$(NRT_GRADE)

signoff-top-grade: gds-eco3
	signoff run signoff/nrt_top_$(NRT_GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_top_$(NRT_GRADE)
