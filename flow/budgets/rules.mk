# The shard's port budgets of the 1.15 GHz grade, measured in flat timing, and release 1.2's layouts timed
# against the grade's limits. Included by the Makefile.

.PHONY: budgets-1150 retime-1.2-1150

# $(call BUDGET_SPLIT,TOP_RUN,SHARD_RUN,SDC,OUT): for each shard pin of each instance, the split of its worst
# setup path at the slow corner between the shard and the top, one session an instance
BUDGET_SPLIT = mkdir -p $(4) && for instance in u_shard0 u_shard1 u_shard2 u_shard3; do \
                 SPLIT_INSTANCE=$$instance SPLIT_LEFS='$(CELL_LEFS) $(RAM_LEFS)' SPLIT_LIBS='$(call cell_libs,SS) $(RAM_LIBS)' \
                 SPLIT_TOP_NETLIST=$(1)/layout/final.v SPLIT_SHARD_NETLIST=$(2)/layout/final.v \
                 SPLIT_TOP_SPEF=$(1)/parasitics/SS.spef SPLIT_SHARD_SPEF=$(2)/parasitics/SS.spef SPLIT_SDC=$(3) \
                 SPLIT_OUT=$(4)/$$instance.tsv $(PNR_RUN) -log $(4)/$$instance.log flow/budgets/split.tcl || exit 1; \
                 grep -q '^SPLIT written' $(4)/$$instance.log || exit 1; done && \
               python3 flow/budgets/summary.py --constraints constraints/nrt_shard_1150.func.sdc $(4)/u_shard*.tsv \
                 > $(4)/summary.txt && cat $(4)/summary.txt

# On release 1.2's layouts, from which the grade's budgets were derived
budgets-1150:
	$(call BUDGET_SPLIT,$(SIGNOFF_RUNS)/nrt_top_eco2,$(SIGNOFF_RUNS)/nrt_shard,constraints/nrt_top_1150.func.sdc,\
	  $(BUILD)/budgets_1150/release_1.2)

# On the grade's own layouts and sign-off runs
budgets-1150-grade:
	$(call BUDGET_SPLIT,$(SIGNOFF_RUNS)/nrt_top_1150,$(SIGNOFF_RUNS)/nrt_shard_1150,constraints/nrt_top_1150.func.sdc,\
	  $(BUILD)/budgets_1150/grade)

# Release 1.2's shard and top timed, and their drop analysed, against the grade's limits, budgets and memory
# power, and flat timing of release 1.2 at 870 ps. The flat timing is a measurement here: it misses at 870 ps,
# and only a missing class table fails the target.
RETIME_OUT := $(SIGNOFF_RUNS)/retime_1.2
retime-1.2-1150:
	signoff run signoff/nrt_shard_1150.toml --only timing,ir -D build=build -j $(SIGNOFF_JOBS) --out $(RETIME_OUT)_shard
	signoff run signoff/nrt_top_1150.toml --only timing,ir -D top_layout=build/top/orfs/results/asap7/nrt_top/eco2 \
	  -D shard_views=build/shard/abstract -D shard_lef=build/top/shard_lef/nrt_shard.lef \
	  -D shard_gds=build/shard/orfs/results/asap7/nrt_shard/eco/6_final.gds -j $(SIGNOFF_JOBS) --out $(RETIME_OUT)_top
	rm -f $(BUILD)/g1150_retime/flat_timing/classes.rst
	$(MAKE) check-flat-timing FLAT_SDC_PREFIX=constraints/nrt_top_1150 FLAT_OUT=$(BUILD)/g1150_retime/flat_timing \
	  || test -s $(BUILD)/g1150_retime/flat_timing/classes.rst
