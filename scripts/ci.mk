# Landing checks: the functional sign-off groups of both levels, the shard
# through global placement with its equivalence check, the early sign-off of
# each level, and the floorplan targets.

SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD)/ci

KIT_CELL_LEFS := $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: signoff-function-top signoff-function-shard early-top check-floorplan-shard check-floorplan-top \
        check-floorplan-selftest ci

# bench, mutants and coverage, with the lock of the locked limits
signoff-function-top:
	signoff run signoff/nrt_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/signoff_top

signoff-function-shard:
	signoff run signoff/nrt_shard.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_shard

# Constraints of the top on its synthesized netlist, since the landing does not place the top.
# The landing has no shard abstract, so this synthesis takes the shard as a black box without timing.
CI_TOP_SYNTH := $(CI_OUT)/top_synth
$(CI_TOP_SYNTH)/nrt_top.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	$(call synthesize,nrt_top,$(TOP_RTL),$(TOP_SDC),$(CI_TOP_SYNTH),nrt_shard,$(KIT_LIB_DIR)/fakeram_256x64.lib,\
	  $(KIT_TECH_LEF) $(KIT_DIR)/lef/fakeram_256x64.lef)
# Views of the globally placed shard, one session a corner, so the early run times the paths into the shards
CI_SHARD_VIEWS := $(CI_OUT)/shard_views
$(CI_SHARD_VIEWS)/view.sdc: $(SHARD_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(CI_SHARD_VIEWS)/nrt_shard_%.lib: $(SHARD)/gplace.done $(CI_SHARD_VIEWS)/view.sdc flow/nrt_shard/abstract.tcl
	NRT_PLACED=1 NRT_DB=$(SHARD_RESULTS)/3_3_place_gp.odb NRT_SDC=$(CI_SHARD_VIEWS)/view.sdc NRT_KIT=$(KIT_DIR) NRT_CORNER=$* \
	NRT_MACRO_LIBS='$(SHARD_MACRO_LIBS)' NRT_MACRO_LEFS='$(SHARD_MACRO_LEFS)' NRT_OUT=$(CI_SHARD_VIEWS) \
	$(PNR_RUN) -log $(CI_SHARD_VIEWS)/$*.log flow/nrt_shard/abstract.tcl
$(CI_SHARD_VIEWS)/nrt_shard.lef: $(CI_SHARD_VIEWS)/nrt_shard_slow.lib
early-top: $(CI_TOP_SYNTH)/nrt_top.v $(foreach corner,slow typical fast,$(CI_SHARD_VIEWS)/nrt_shard_$(corner).lib)
	signoff run signoff/nrt_top.toml --early $(CI_TOP_SYNTH)/nrt_top.v --out $(CI_OUT)/early_top \
	  -D shard_views=$(CI_SHARD_VIEWS) -D shard_lef=$(CI_SHARD_VIEWS)/nrt_shard.lef

# Floorplan targets of the placed shard and of the placed top. The shard is taken after detailed
# placement, since global placement still lets cells overlap the memories.
FLOORPLAN_CHECK = python3 checks/floorplan.py
check-floorplan-shard: $(SHARD)/place.figures
	$(FLOORPLAN_CHECK) --level nrt_shard --def $(SHARD)/place.def --settings flow/nrt_shard/config.mk \
	  --lef $(KIT_CELL_LEFS) $(SHARD_MACRO_LEFS)

TOP_PLACED_DEF ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.def) $(BUILD)/top/nrt_top_place.def)
check-floorplan-top:
	$(FLOORPLAN_CHECK) --level nrt_top --def $(TOP_PLACED_DEF) --settings flow/nrt_top/config.mk \
	  --lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(SHARD_ABSTRACT_LEF)

# The check must fail on a shard whose memory is turned, whose pin is on the wrong side and whose chain is cut.
check-floorplan-selftest: $(SHARD)/place.figures
	@mkdir -p $(CI_OUT)
	python3 scripts/bad_floorplan.py $(SHARD)/place.def $(CI_OUT)/bad_shard.def
	if $(FLOORPLAN_CHECK) --level nrt_shard --def $(CI_OUT)/bad_shard.def --settings flow/nrt_shard/config.mk \
	  --lef $(KIT_CELL_LEFS) $(SHARD_MACRO_LEFS) > $(CI_OUT)/bad_shard.txt; then \
	  cat $(CI_OUT)/bad_shard.txt; echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep -q "FAIL  memory pairs" $(CI_OUT)/bad_shard.txt
	grep -q "FAIL  pin sides" $(CI_OUT)/bad_shard.txt
	grep -q "FAIL  scan chains" $(CI_OUT)/bad_shard.txt
	@echo "the floorplan check fails on a turned memory, a pin on the wrong side and a cut chain, as it must"

CI_TARGETS += signoff-function-top signoff-function-shard early-top check-floorplan-shard check-floorplan-selftest

ci:
	scripts/ci.sh $(CI_TARGETS)
