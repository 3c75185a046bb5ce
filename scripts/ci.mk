# Landing checks: the functional sign-off groups of both levels, the shard
# through global placement with its equivalence check, the early sign-off of
# each level, and the floorplan targets.

SIGNOFF_JOBS ?= 8
CI_OUT := $(BUILD)/ci

KIT_CELL_LEFS := $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: signoff-function-top signoff-function-shard signoff-function-eco1 signoff-function-eco2 signoff-function-eco3 early-top check-floorplan-shard check-floorplan-top \
        check-floorplan-selftest ci

# bench, mutants and coverage, with the lock of the locked limits
signoff-function-top:
	signoff run signoff/nrt_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/signoff_top

signoff-function-shard:
	signoff run signoff/nrt_shard.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_shard

# the same for release 1.1, on the patched copy of the RTL and testbench
signoff-function-eco1: $(ECO1)/src.done
	signoff run signoff/nrt_top_eco1.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/signoff_eco1

# and for release 1.2, on its patches applied after release 1.1's
signoff-function-eco2: $(ECO2)/src.done
	signoff run signoff/nrt_top_eco2.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/signoff_eco2

# and for the bridge mend of release 1.5, on its patches applied after release 1.2's
signoff-function-eco3: $(ECO3)/src.done
	signoff run signoff/nrt_top_eco3.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/signoff_eco3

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
FLOORPLAN_SHARD_ARGS ?=
check-floorplan-shard: $(SHARD)/place.figures
	$(FLOORPLAN_CHECK) --level nrt_shard --def $(SHARD)/place.def --settings flow/nrt_shard/config.mk \
	  --lef $(KIT_CELL_LEFS) $(SHARD_MACRO_LEFS) $(FLOORPLAN_SHARD_ARGS)

TOP_PLACED_DEF ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.def) $(BUILD)/top/nrt_top_place.def)
check-floorplan-top:
	$(FLOORPLAN_CHECK) --level nrt_top --def $(TOP_PLACED_DEF) --settings flow/nrt_top/config.mk \
	  --lef $(KIT_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(SHARD_ABSTRACT_LEF)

# The check must fail on a shard whose memory is turned, whose pin is on the wrong side and whose chain is cut.
check-floorplan-selftest: $(SHARD)/place.figures
	@mkdir -p $(CI_OUT)
	python3 scripts/bad_floorplan.py $(SHARD)/place.def $(CI_OUT)/bad_shard.def
	if $(FLOORPLAN_CHECK) --level nrt_shard --def $(CI_OUT)/bad_shard.def --settings flow/nrt_shard/config.mk \
	  --lef $(KIT_CELL_LEFS) $(SHARD_MACRO_LEFS) $(FLOORPLAN_SHARD_ARGS) > $(CI_OUT)/bad_shard.txt; then \
	  cat $(CI_OUT)/bad_shard.txt; echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep -q "FAIL  memory pairs" $(CI_OUT)/bad_shard.txt
	grep -q "FAIL  pin sides" $(CI_OUT)/bad_shard.txt
	grep -q "FAIL  scan chains" $(CI_OUT)/bad_shard.txt
	@echo "the floorplan check fails on a turned memory, a pin on the wrong side and a cut chain, as it must"

# The 1,024-entry build of the current release (release 1.5's patched sources), in simulation only.
# The 4K derivative's sign-off bench runs beyond_table in place of release 1.2's random run at seed 1,
# because sign-off takes at most twelve runs, so that run is made here at 1,024 entries. The landing runs
# only the derivative's lock and design, so beyond_table and seed 3 stay here too.
SMALL_TABLE_OUT := $(CI_OUT)/bench_1024
SMALL_TABLE_RUNS := beyond_table random_seed1 random_seed3
small_table_args_beyond_table := +test=beyond_table
small_table_args_random_seed1 := +test=random +seed=1
small_table_args_random_seed3 := +test=random +seed=3

# $(call SMALL_TABLE_RUN,RTL,RUN,LOG): one run, which passes on a clean exit with BENCH PASS and no BENCH FAIL
SMALL_TABLE_RUN = timeout 600 $(SIM_RUN) $(SIM_DEFINE) NRT_ENTRIES_PER_SHARD=1024 $(1) tb/models/fakeram_256x128.sv \
                  tb/models/fakeram_256x64.sv checks/icg_model.sv checks/ao22_model.sv $(ECO3_SRC)/model/nrt_model_pkg.sv \
                  $(ECO3_SRC)/tb/nrt_tb.sv $(SIM_TOP) nrt_tb $(small_table_args_$(2)) +period_ns=0.943 > $(3) 2>&1 && \
                  grep -q '^BENCH PASS$$' $(3) && ! grep -q '^BENCH FAIL' $(3)

.PHONY: bench-1024 bench-1024-selftest
bench-1024: $(ECO3)/src.done
	@mkdir -p $(SMALL_TABLE_OUT)
	@failed=; $(foreach run,$(SMALL_TABLE_RUNS),\
	  if $(call SMALL_TABLE_RUN,$(ECO3_RTL),$(run),$(SMALL_TABLE_OUT)/$(run).log); then echo "PASS  $(run)"; \
	  else tail -20 $(SMALL_TABLE_OUT)/$(run).log; echo "FAIL  $(run)"; failed=1; fi;) [ -z "$$failed" ]

# The runs must fail on the RTL without its range check, once with the answers of lookups beyond the table
# passed on and once with commands beyond it issued. The derivative's top configuration plants the same two
# faults from tests/faults/4k_beyond_*.patch.
SMALL_TABLE_FAULTS := $(SMALL_TABLE_OUT)/faults
bench-1024-selftest: $(ECO3)/src.done
	@rm -rf $(SMALL_TABLE_FAULTS) && mkdir -p $(SMALL_TABLE_FAULTS)/lookups $(SMALL_TABLE_FAULTS)/commands
	cp $(ECO3_RTL) $(SMALL_TABLE_FAULTS)/lookups/
	cp $(ECO3_RTL) $(SMALL_TABLE_FAULTS)/commands/
	sed -i 's/beyond_stage\[7\] ? .0 : //' $(SMALL_TABLE_FAULTS)/lookups/nrt_top.sv
	! cmp -s $(ECO3_SRC)/rtl/nrt_top.sv $(SMALL_TABLE_FAULTS)/lookups/nrt_top.sv
	sed -i 's/ & ~nb_index_beyond;/;/' $(SMALL_TABLE_FAULTS)/commands/nrt_registers.sv
	! cmp -s $(ECO3_SRC)/rtl/nrt_registers.sv $(SMALL_TABLE_FAULTS)/commands/nrt_registers.sv
	if $(call SMALL_TABLE_RUN,$(patsubst $(ECO3_SRC)/rtl/%,$(SMALL_TABLE_FAULTS)/lookups/%,$(ECO3_RTL)),beyond_table,\
	  $(SMALL_TABLE_FAULTS)/lookups.log); then echo "the run passed answers beyond the table"; exit 1; fi
	grep -m1 -E 'index 0000[0-9a-f]{4} .*miss 0, expected 0{32} miss 1' $(SMALL_TABLE_FAULTS)/lookups.log
	if $(call SMALL_TABLE_RUN,$(patsubst $(ECO3_SRC)/rtl/%,$(SMALL_TABLE_FAULTS)/commands/%,$(ECO3_RTL)),beyond_table,\
	  $(SMALL_TABLE_FAULTS)/commands.log); then echo "the run passed commands beyond the table"; exit 1; fi
	grep -m1 -E 'read of 0012 returned' $(SMALL_TABLE_FAULTS)/commands.log
	@echo "the 1,024-entry runs fail without the range check, as they must"

# The bridge mend's directed run alone (test=reset_release), on release 1.5's sources at both clock
# periods, and on the same sources with release 1.2's register block, where a write taken just before
# rst_core_n rises clears core_reset_seen and the run must fail
RESET_RELEASE_OUT := $(CI_OUT)/reset_release
# $(call RESET_RELEASE_RUN,RTL,PERIOD,LOG): one run, which passes on a clean exit with BENCH PASS and no BENCH FAIL
RESET_RELEASE_RUN = timeout 600 $(SIM_RUN) $(1) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                    checks/icg_model.sv checks/ao22_model.sv $(ECO3_SRC)/model/nrt_model_pkg.sv $(ECO3_SRC)/tb/nrt_tb.sv \
                    $(SIM_TOP) nrt_tb +test=reset_release +period_ns=$(2) > $(3) 2>&1 && \
                    grep -q '^BENCH PASS$$' $(3) && ! grep -q '^BENCH FAIL' $(3)

.PHONY: bench-reset-release bench-reset-release-selftest
bench-reset-release: SIM_THREADS := 2
bench-reset-release: $(ECO3)/src.done
	@mkdir -p $(RESET_RELEASE_OUT)
	@failed=; for period in 0.943 0.87; do \
	  if $(call RESET_RELEASE_RUN,$(ECO3_RTL),$$period,$(RESET_RELEASE_OUT)/mended_$$period.log); then \
	    echo "PASS  test=reset_release at $$period ns: $$(grep '^reset release:' $(RESET_RELEASE_OUT)/mended_$$period.log)"; \
	  else tail -20 $(RESET_RELEASE_OUT)/mended_$$period.log; echo "FAIL  test=reset_release at $$period ns"; failed=1; fi; \
	done; [ -z "$$failed" ]

bench-reset-release-selftest: SIM_THREADS := 2
bench-reset-release-selftest: $(ECO3)/src.done $(ECO2)/src.done
	@rm -rf $(RESET_RELEASE_OUT)/unmended && mkdir -p $(RESET_RELEASE_OUT)/unmended
	cp $(ECO3_RTL) $(RESET_RELEASE_OUT)/unmended/
	cp $(ECO2_SRC)/rtl/nrt_registers.sv $(RESET_RELEASE_OUT)/unmended/
	! cmp -s $(ECO3_SRC)/rtl/nrt_registers.sv $(RESET_RELEASE_OUT)/unmended/nrt_registers.sv
	if $(call RESET_RELEASE_RUN,$(patsubst $(ECO3_SRC)/rtl/%,$(RESET_RELEASE_OUT)/unmended/%,$(ECO3_RTL)),0.943,\
	  $(RESET_RELEASE_OUT)/unmended.log); then echo "the run passed release 1.2's register block"; exit 1; fi
	grep -m1 'expected 00000006 (write taken before the rise)' $(RESET_RELEASE_OUT)/unmended.log
	@echo "test=reset_release fails on release 1.2's register block, as it must"

# The same run with the synchronizers of checks/sync_late_model.sv and checks/reset_sync_late_model.sv in
# place of the RTL's: the request synchronizer's first flop resolving a cycle late, alone and with the
# request level 0.8 ns behind the pin's, and the core reset synchronizer's first flop resolving late, alone
# and with the request's. A late window of 900 ps makes nearly every change resolve late. The three-cycle
# hold of the mend must pass every case at both periods. A hold of one cycle fails the late request, one of
# two cycles the late and lagging request, and one of four cycles the check that a write taken four
# periods after the rise clears the flag, with the late reset.
LATE_SYNC_MODELS := checks/sync_late_model.sv checks/reset_sync_late_model.sv
LATE_CASES := request reset both lagging
late_args_request := +request_late_ps=900
late_args_reset := +reset_late_ps=900
late_args_both := +request_late_ps=900 +reset_late_ps=900
late_args_lagging := +request_late_ps=900 +request_lag_ps=800
# $(call LATE_RUN,RTL_FOLDER,PERIOD,CASE,LOG): the run on the RTL of a folder, with the late synchronizers
# (CASE is a make word, not a shell variable)
LATE_RUN = timeout 600 $(SIM_RUN) $(filter-out %/nrt_sync.sv %/nrt_reset_sync.sv,$(patsubst $(ECO3_SRC)/rtl/%,$(1)/%,$(ECO3_RTL))) \
           $(LATE_SYNC_MODELS) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv checks/icg_model.sv checks/ao22_model.sv \
           $(ECO3_SRC)/model/nrt_model_pkg.sv $(ECO3_SRC)/tb/nrt_tb.sv $(SIM_TOP) nrt_tb +test=reset_release +period_ns=$(2) \
           $(late_args_$(3)) > $(4) 2>&1 && grep -q '^BENCH PASS$$' $(4) && ! grep -q '^BENCH FAIL' $(4)

.PHONY: bench-reset-release-late bench-reset-release-late-selftest
bench-reset-release-late: SIM_THREADS := 2
bench-reset-release-late: $(ECO3)/src.done
	@mkdir -p $(RESET_RELEASE_OUT)/late
	@failed=; for period in 0.943 0.87; do $(foreach case,$(LATE_CASES),\
	  log=$(RESET_RELEASE_OUT)/late/$(case)_$$period.log; \
	  if $(call LATE_RUN,$(ECO3_SRC)/rtl,$$period,$(case),$$log); then \
	    echo "PASS  late $(case) at $$period ns: $$(grep '^reset release:' $$log | sed 's/.*after the window/after the window/')"; \
	  else tail -20 $$log; echo "FAIL  late $(case) at $$period ns"; failed=1; fi;) \
	done; [ -z "$$failed" ]

# $(call LATE_HOLD,FOLDER,SED): the mended RTL in FOLDER with the register block changed by SED
LATE_HOLD = rm -rf $(1) && mkdir -p $(1) && cp $(ECO3_RTL) $(1)/ && sed -i $(2) $(1)/nrt_registers.sv && \
            ! cmp -s $(ECO3_SRC)/rtl/nrt_registers.sv $(1)/nrt_registers.sv
bench-reset-release-late-selftest: SIM_THREADS := 2
bench-reset-release-late-selftest: $(ECO3)/src.done
	@mkdir -p $(RESET_RELEASE_OUT)/hold
	$(call LATE_HOLD,$(RESET_RELEASE_OUT)/hold/one,-e 's/(!rst_n || reset_tail\[2\])/(!rst_n || reset_tail[0])/')
	$(call LATE_HOLD,$(RESET_RELEASE_OUT)/hold/two,-e 's/(!rst_n || reset_tail\[2\])/(!rst_n || reset_tail[1])/')
	$(call LATE_HOLD,$(RESET_RELEASE_OUT)/hold/four,-e 's/logic \[2:0\]  reset_tail;/logic [3:0]  reset_tail;/' \
	  -e "s/reset_tail <= 3'b111;/reset_tail <= 4'b1111;/" -e 's/{reset_tail\[1:0\]/{reset_tail[2:0]/' \
	  -e 's/(!rst_n || reset_tail\[2\])/(!rst_n || reset_tail[3])/')
	@failed=; $(foreach hold,one:request two:lagging four:reset,\
	  log=$(RESET_RELEASE_OUT)/hold/$(word 1,$(subst :, ,$(hold))).log; \
	  if $(call LATE_RUN,$(RESET_RELEASE_OUT)/hold/$(word 1,$(subst :, ,$(hold))),0.943,$(word 2,$(subst :, ,$(hold))),$$log); then \
	    echo "FAIL  a hold of $(subst :, cycles passed the late ,$(hold)) case"; failed=1; \
	  else echo "fails as it must with a hold of $(subst :, cycles and the late ,$(hold)) case: $$(grep -m1 '^ERROR' $$log)"; fi;) \
	[ -z "$$failed" ]

# The 4K derivative's testbench correction (tb/nrt_tb_4k.patch) changes nothing at 2,048 entries. Release
# 1.2's sources at 2,048 entries run release 1.2's twelve runs with release 1.2's testbench and with the
# corrected one (test=beyond_table stops at once at 2,048 entries, with either). With +verbose the bench
# prints every management access (cycle, address, data and read data, so every command's index), and the
# output of each pair must be equal line for line, from the bench's first line, "test ...", to the end (the
# simulator's messages before it name the source files). The part that +scan_clear adds to test=core_reset
# must pass at 2,048 entries too. Each run takes two threads; make -j runs them side by side.
TB_4K_OUT := $(CI_OUT)/bench_4k_correction
TB_4K_RUNS := workload latency commands hotspot errors core_reset mgmt_reset cross_reset random_seed1 \
              wait_saturation if_capture if_overrun
tb_4k_args_random_seed1 := +test=random +seed=1
tb_4k_args_core_reset_scan_clear := +test=core_reset +scan_clear
tb_4k_args = $(or $(tb_4k_args_$(1)),+test=$(1))
# $(call TB_4K_SIM,TESTBENCH,RUN,LOG): one run of release 1.2's RTL and model with that testbench
TB_4K_SIM = timeout 900 $(SIM_RUN) $(ECO2_RTL) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
            checks/icg_model.sv checks/ao22_model.sv $(ECO2_SRC)/model/nrt_model_pkg.sv $(1) $(SIM_TOP) nrt_tb \
            $(call tb_4k_args,$(2)) +verbose +period_ns=0.943 > $(3) 2>&1
TB_4K_LOGS := $(foreach run,$(TB_4K_RUNS),$(TB_4K_OUT)/release_1.2/$(run).log $(TB_4K_OUT)/corrected/$(run).log) \
              $(TB_4K_OUT)/corrected/core_reset_scan_clear.log

$(TB_4K_OUT)/corrected/nrt_tb.sv: $(ECO2)/src.done tb/nrt_tb_4k.patch
	@mkdir -p $(@D)
	patch --no-backup-if-mismatch -o $@ $(ECO2_SRC)/tb/nrt_tb.sv < tb/nrt_tb_4k.patch
$(TB_4K_OUT)/release_1.2/%.log: $(ECO2)/src.done
	@mkdir -p $(@D)
	$(call TB_4K_SIM,$(ECO2_SRC)/tb/nrt_tb.sv,$*,$@) || true
$(TB_4K_OUT)/corrected/%.log: $(TB_4K_OUT)/corrected/nrt_tb.sv
	$(call TB_4K_SIM,$<,$*,$@) || true

.PHONY: bench-4k-correction
bench-4k-correction: SIM_THREADS := 2
bench-4k-correction: $(TB_4K_LOGS)
	@failed=; for run in $(TB_4K_RUNS); do \
	  for copy in release_1.2 corrected; do \
	    sed -n '/^test /,$$p' $(TB_4K_OUT)/$$copy/$$run.log > $(TB_4K_OUT)/$$copy/$$run.out; \
	    if ! grep -q '^test ' $(TB_4K_OUT)/$$copy/$$run.out; then echo "FAIL  $$run: no bench output ($$copy)"; failed=1; fi; \
	  done; \
	  if ! cmp -s $(TB_4K_OUT)/release_1.2/$$run.out $(TB_4K_OUT)/corrected/$$run.out; then \
	    diff $(TB_4K_OUT)/release_1.2/$$run.out $(TB_4K_OUT)/corrected/$$run.out | head -10; echo "FAIL  $$run: the logs differ"; failed=1; \
	  elif [ "$$(tail -1 $(TB_4K_OUT)/corrected/$$run.out)" != "BENCH PASS" ]; then \
	    tail -5 $(TB_4K_OUT)/corrected/$$run.out; echo "FAIL  $$run: equal, but the run does not pass"; failed=1; \
	  else echo "equal $$run: $$(wc -l < $(TB_4K_OUT)/corrected/$$run.out) lines, both BENCH PASS"; fi; \
	done; \
	if grep -q '^BENCH PASS$$' $(TB_4K_OUT)/corrected/core_reset_scan_clear.log && \
	   ! grep -q '^BENCH FAIL' $(TB_4K_OUT)/corrected/core_reset_scan_clear.log; then \
	  echo "PASS  test=core_reset +scan_clear at 2,048 entries"; \
	else tail -20 $(TB_4K_OUT)/corrected/core_reset_scan_clear.log; echo "FAIL  test=core_reset +scan_clear at 2,048 entries"; failed=1; fi; \
	[ -z "$$failed" ]

# The comparison must fail on a correction that moves an index at 2,048 entries: here the target of
# test=hotspot's last part in memory 5 in place of 6.
.PHONY: bench-4k-correction-selftest
bench-4k-correction-selftest: SIM_THREADS := 2
bench-4k-correction-selftest: $(TB_4K_OUT)/corrected/nrt_tb.sv $(TB_4K_OUT)/release_1.2/hotspot.log
	@mkdir -p $(TB_4K_OUT)/moved
	sed 's/target = (140 << MEMORY_SELECT_BITS) | (6 % MEMORIES_PER_SHARD);/target = (140 << MEMORY_SELECT_BITS) | (5 % MEMORIES_PER_SHARD);/' \
	  $< > $(TB_4K_OUT)/moved/nrt_tb.sv
	! cmp -s $< $(TB_4K_OUT)/moved/nrt_tb.sv
	$(call TB_4K_SIM,$(TB_4K_OUT)/moved/nrt_tb.sv,hotspot,$(TB_4K_OUT)/moved/hotspot.log) || true
	sed -n '/^test /,$$p' $(TB_4K_OUT)/release_1.2/hotspot.log > $(TB_4K_OUT)/moved/release_1.2.out
	sed -n '/^test /,$$p' $(TB_4K_OUT)/moved/hotspot.log > $(TB_4K_OUT)/moved/hotspot.out
	grep -q '^test ' $(TB_4K_OUT)/moved/hotspot.out
	if cmp -s $(TB_4K_OUT)/moved/release_1.2.out $(TB_4K_OUT)/moved/hotspot.out; then \
	  echo "the comparison passed a correction that moves an index at 2,048 entries"; exit 1; fi
	diff $(TB_4K_OUT)/moved/release_1.2.out $(TB_4K_OUT)/moved/hotspot.out | head -4
	@echo "the comparison fails on a correction that moves an index at 2,048 entries, as it must"

# The 1.15 GHz grade: the lock and the design of both levels, and its shard through global placement with
# the early sign-off and the equivalence check. Its function runs are release 1.2's bench at 870 ps, which
# CI runs above at 943 ps; at 870 ps they run in the grade's whole sign-off (make signoff-1150), since a
# second set would take CI past 20 minutes.
.PHONY: signoff-design-1150 ci-shard-1150
signoff-design-1150:
	$(MAKE) NRT_GRADE=1150 eco2-src eco3-src
	signoff run signoff/nrt_shard_1150.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_shard_1150
	signoff run signoff/nrt_top_1150.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_top_1150
ci-shard-1150:
	$(MAKE) NRT_GRADE=1150 ci-shard early-shard

# The 4K derivative: the lock and the design of both levels, and its shard through global placement with the
# early sign-off and the equivalence check at 1,024 entries.
.PHONY: signoff-design-4k ci-shard-4k
signoff-design-4k:
	$(MAKE) NRT_GRADE=4k eco2-src eco3-src
	signoff run signoff/nrt_shard_4k.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_shard_4k
	signoff run signoff/nrt_top_4k.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/signoff_top_4k
ci-shard-4k:
	$(MAKE) NRT_GRADE=4k ci-shard early-shard

# The function groups of releases 1.1 and 1.2 run in their whole sign-offs (make signoff), and CI runs those
# of release 1.5, whose bench holds release 1.2's runs and the mend's.
CI_TARGETS += signoff-function-top signoff-function-shard signoff-function-eco3 early-top \
              check-floorplan-shard \
              check-floorplan-selftest \
              bench-1024 bench-1024-selftest bench-4k-correction bench-4k-correction-selftest \
              bench-reset-release bench-reset-release-selftest bench-reset-release-late bench-reset-release-late-selftest \
              signoff-design-1150 ci-shard-1150 \
              signoff-design-4k ci-shard-4k

# The targets run in three lanes side by side, after the patched sources that several of them read are made
# once. Release 1.5's function group, the longest, has a lane of its own; the other function runs share one;
# the layouts (the shard through placement, the top's early run, and the two grades' shards) take the third,
# in turn, since each needs the one before it. Sign-off's job counts keep the three lanes near the machine's
# 15 cores, and the layout lane keeps the flow's thread count, so that its placements are those of a run
# alone.
CI_FIRST := eco1-src eco2-src eco3-src
CI_LANES := "SIGNOFF_JOBS=7 signoff-function-eco3" \
            "SIGNOFF_JOBS=4 signoff-function-top signoff-function-shard bench-1024 bench-1024-selftest \
              bench-4k-correction bench-4k-correction-selftest bench-reset-release bench-reset-release-selftest \
              bench-reset-release-late bench-reset-release-late-selftest" \
            "SIGNOFF_JOBS=4 ci-shard early-shard early-top check-floorplan-shard check-floorplan-selftest \
              signoff-design-1150 ci-shard-1150 signoff-design-4k ci-shard-4k"
CI_LANE_TARGETS := $(foreach word,$(subst ",,$(CI_LANES)),$(if $(findstring =,$(word)),,$(word)))
ifneq ($(sort $(CI_LANE_TARGETS)),$(sort $(CI_TARGETS)))
$(error the landing lanes name $(sort $(CI_LANE_TARGETS)), but CI_TARGETS is $(sort $(CI_TARGETS)))
endif

ci:
	CI_LOGS=$(CI_OUT)/logs scripts/ci.sh --first "$(CI_FIRST)" $(CI_LANES)
