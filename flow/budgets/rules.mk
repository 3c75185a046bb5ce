# The shard's port budgets of the 1.15 GHz grade, measured in flat timing, and release 1.2's layouts timed
# against the grade's limits. Included by the Makefile.

.PHONY: budgets-1150 retime-1.2-1150

# $(call BUDGET_SPLIT,TOP_RUN,SHARD_RUN,SDC,OUT[,SHARD_SDC]): for each shard pin of each instance, the split of its
# worst setup path at the slow corner between the shard and the top, one session an instance, beside the
# budgets of SHARD_SDC (the grade's by default)
BUDGET_SPLIT = mkdir -p $(strip $(4)) && for instance in u_shard0 u_shard1 u_shard2 u_shard3; do \
                 SPLIT_INSTANCE=$$instance SPLIT_LEFS='$(CELL_LEFS) $(RAM_LEFS)' SPLIT_LIBS='$(call cell_libs,SS) $(RAM_LIBS)' \
                 SPLIT_TOP_NETLIST=$(1)/layout/final.v SPLIT_SHARD_NETLIST=$(2)/layout/final.v \
                 SPLIT_TOP_SPEF=$(1)/parasitics/SS.spef SPLIT_SHARD_SPEF=$(2)/parasitics/SS.spef SPLIT_SDC=$(3) \
                 SPLIT_OUT=$(strip $(4))/$$instance.tsv $(PNR_RUN) -log $(strip $(4))/$$instance.log flow/budgets/split.tcl || exit 1; \
                 grep -q '^SPLIT written' $(strip $(4))/$$instance.log || exit 1; done && \
               python3 flow/budgets/summary.py --constraints $(or $(strip $(5)),constraints/nrt_shard_1150.func.sdc) $(strip $(4))/u_shard*.tsv \
                 > $(strip $(4))/summary.txt && cat $(strip $(4))/summary.txt

# On release 1.2's layouts, from which the grade's budgets were derived
budgets-1150:
	$(call BUDGET_SPLIT,$(SIGNOFF_RUNS)/nrt_top_eco2,$(SIGNOFF_RUNS)/nrt_shard,constraints/nrt_top_1150.func.sdc,\
	  $(BUILD)/budgets_1150/release_1.2)

# On the 4K derivative's layouts and sign-off runs, against its shard's budgets
.PHONY: budgets-4k
budgets-4k:
	$(call BUDGET_SPLIT,$(SIGNOFF_RUNS)/nrt_top_4k,$(SIGNOFF_RUNS)/nrt_shard_4k,constraints/nrt_top.func.sdc,\
	  $(BUILD)/budgets_4k,constraints/nrt_shard_4k.func.sdc)

# On the grade's own layouts and sign-off runs
budgets-1150-grade:
	$(call BUDGET_SPLIT,$(SIGNOFF_RUNS)/nrt_top_1150,$(SIGNOFF_RUNS)/nrt_shard_1150,constraints/nrt_top_1150.func.sdc,\
	  $(BUILD)/budgets_1150/grade)

# Release 1.2's shard and top timed, and their drop analysed, against the grade's limits, budgets and memory
# power, and flat timing of release 1.2 at 870 ps. These are measurements: the top's run and the flat timing
# miss at 870 ps, so a verdict of FAIL is taken, but an error or a missing report or class table is not.
# The top's drop counts each shard with the power that the shard's run measured on release 1.2's shard,
# stated in a configuration written here, since sign-off takes a block's power from the block's run only
# where that run read the same GDS as the top's shard views, and the grade's configuration names the
# grade's shard run.
RETIME_OUT := $(SIGNOFF_RUNS)/retime_1.2
retime-1.2-1150:
	signoff run signoff/nrt_shard_1150.toml --only timing,power,ir -D build=build -j $(SIGNOFF_JOBS) \
	  --out $(RETIME_OUT)_shard; test $$? -le 1
	test -s $(RETIME_OUT)_shard/report.json
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(RETIME_OUT)_shard/report.json > $(RETIME_OUT)_shard.mw
	{ echo '# written by make retime-1.2-1150: the grade'"'"'s top configuration, with the power that the shard'"'"'s run'; \
	  echo '# measured on release 1.2'"'"'s shard at 870 ps in place of the grade'"'"'s shard run'; \
	  echo 'include = "signoff/nrt_top_1150.toml"'; echo '[power]'; \
	  echo "macro_mw.nrt_shard = $$(cat $(RETIME_OUT)_shard.mw)"; } > $(RETIME_OUT)_top.toml
	signoff run $(patsubst $(NRT_ROOT)/%,%,$(RETIME_OUT))_top.toml --only timing,ir \
	  -D top_layout=build/top/orfs/results/asap7/nrt_top/eco2 \
	  -D shard_views=build/shard/abstract -D shard_lef=build/top/shard_lef/nrt_shard.lef \
	  -D shard_gds=build/shard/orfs/results/asap7/nrt_shard/eco/6_final.gds -j $(SIGNOFF_JOBS) \
	  --out $(RETIME_OUT)_top; test $$? -le 1
	test -s $(RETIME_OUT)_top/report.json
	rm -f $(BUILD)/g1150_retime/flat_timing/classes.rst
	$(MAKE) check-flat-timing FLAT_SDC_PREFIX=constraints/nrt_top_1150 FLAT_OUT=$(BUILD)/g1150_retime/flat_timing \
	  || test -s $(BUILD)/g1150_retime/flat_timing/classes.rst

# The grade's layouts timed, and their drop analysed, against the 1.06 GHz block's limits, constraints and
# memory power at 943 ps, so that the grade is shown to serve in the 1.06 GHz block's place at its clock as
# well. Sign-off's timing, power and ir groups run on configurations written here from the 1.06 GHz block's
# (release 1.2's top, the shard), with every path changed to the grade's build; the top counts each shard
# with the power that the shard's run measured, stated in a configuration of its own as for
# retime-1.2-1150. Flat timing of the grade's two levels and the summed drop follow. These are
# measurements: a verdict of FAIL is taken, but an error or a missing report is not, and the own checks'
# verdicts stand as they are.
RETIME_943 := $(SIGNOFF_RUNS)/retime_1150_943
RETIME_943_PATHS := -e 's|build/shard/|build/g1150/shard/|g' -e 's|build/top/shard_lef/|build/g1150/top/shard_lef/|g' \
                    -e 's|build/eco2/synth/|build/g1150/top/synth/|g' \
                    -e 's|build/top/orfs/results/asap7/nrt_top/eco2|build/g1150/top/orfs/results/asap7/nrt_top/base|g'
.PHONY: retime-1150-943
retime-1150-943:
	mkdir -p $(SIGNOFF_RUNS)
	{ echo '# written by make retime-1150-943 from signoff/nrt_shard.toml: the grade'"'"'s shard'; \
	  sed $(RETIME_943_PATHS) signoff/nrt_shard.toml; } > $(RETIME_943)_shard.toml
	{ echo '# written by make retime-1150-943 from signoff/nrt_top_eco2.toml: the grade'"'"'s top'; \
	  sed $(RETIME_943_PATHS) signoff/nrt_top_eco2.toml; } > $(RETIME_943)_top_paths.toml
	! grep -n '"build/\(shard\|top\|eco2\)/' $(RETIME_943)_shard.toml $(RETIME_943)_top_paths.toml | grep -v '^[^:]*:[0-9]*:start ='
	signoff run $(patsubst $(NRT_ROOT)/%,%,$(RETIME_943))_shard.toml --only timing,power,ir -j $(SIGNOFF_JOBS) \
	  --out $(RETIME_943)_shard; test $$? -le 1
	test -s $(RETIME_943)_shard/report.json
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(RETIME_943)_shard/report.json > $(RETIME_943)_shard.mw
	{ echo '# written by make retime-1150-943: the top with the power that the shard'"'"'s run measured'; \
	  echo 'include = "$(patsubst $(NRT_ROOT)/%,%,$(RETIME_943))_top_paths.toml"'; echo '[power]'; \
	  echo "macro_mw.nrt_shard = $$(cat $(RETIME_943)_shard.mw)"; } > $(RETIME_943)_top.toml
	signoff run $(patsubst $(NRT_ROOT)/%,%,$(RETIME_943))_top.toml --only timing,power,ir -j $(SIGNOFF_JOBS) \
	  --out $(RETIME_943)_top; test $$? -le 1
	test -s $(RETIME_943)_top/report.json
	$(MAKE) check-flat-timing check-ir TOP_SIGNOFF_RUN=$(RETIME_943)_top SHARD_SIGNOFF_RUN=$(RETIME_943)_shard \
	  FLAT_SDC_PREFIX=constraints/nrt_top FLAT_OUT=$(BUILD)/g1150_943/flat_timing
