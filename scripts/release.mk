# Whole sign-off of both levels from the committed sources, and the hand-off views.

.PHONY: signoff signoff-shard signoff-top handoff

# The shard is signed off first: the top's levels check needs its passing run on the same GDS.
signoff:
	$(MAKE) signoff-shard
	$(MAKE) signoff-top
	$(MAKE) own-checks

signoff-shard: gds-shard abstract-shard
	signoff run signoff/nrt_shard.toml -j $(SIGNOFF_JOBS) --out build/signoff/nrt_shard

signoff-top: gds-top
	signoff run signoff/nrt_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/nrt_top

# Hand-off views of the whole block, one router session a corner
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
$(HANDOFF)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(HANDOFF)/nrt_top_%.lib: $(TOP)/gds.done $(HANDOFF)/view.sdc flow/handoff/views.tcl $(SHARD_ABSTRACT_LIBS)
	NRT_DB=$(TOP_RESULTS)/6_final.odb NRT_SDC=$(HANDOFF)/view.sdc NRT_KIT=$(KIT_DIR) NRT_CORNER=$* \
	NRT_MACRO_LEFS='$(TOP_MACRO_LEFS)' NRT_SHARD_VIEWS=$(abspath $(SHARD_VIEWS)) NRT_OUT=$(HANDOFF) \
	$(PNR_RUN) -log $(HANDOFF)/$*.log flow/handoff/views.tcl
$(HANDOFF)/nrt_top.lef $(HANDOFF)/nrt_top_only.v: $(HANDOFF)/nrt_top_slow.lib

# The flat netlist is the top's netlist followed by the routed shard's module.
$(HANDOFF)/nrt_top.v: $(HANDOFF)/nrt_top_only.v $(SHARD)/gds.done
	cat $(HANDOFF)/nrt_top_only.v $(SHARD_FINAL).v > $@

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nrt_top_$(corner).lib) $(HANDOFF)/nrt_top.lef $(HANDOFF)/nrt_top.v
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/nrt_top.gds
	cp $(HANDOFF)/nrt_top_slow.spef $(HANDOFF)/nrt_top.spef
	cp $(SHARD_ABSTRACT)/nrt_shard_slow.spef $(HANDOFF)/nrt_shard.spef
	cp $(SHARD_ABSTRACT_LEF) $(SHARD_ABSTRACT_LIBS) $(HANDOFF)/
	cp constraints/nrt_top.func.sdc constraints/nrt_top.shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
