# Whole sign-off of the shard, release 1.0's top and the ECOs of releases 1.1, 1.2 and 1.5 from the committed
# sources, then of the 1.15 GHz grade and the 4K derivative with the mend of release 1.5, and the hand-off
# views of the current release.

.PHONY: signoff signoff-shard signoff-top signoff-eco1 signoff-eco2 signoff-eco3 handoff handoff-1.0 handoff-1.1 \
        handoff-1.2 check-release-views

# The 1.15 GHz grade's and the 4K derivative's hand-off and own checks: the same rules with the settings
# of scripts/grade.mk
ifeq ($(NRT_GRADE),)
.PHONY: handoff-1150 handoff-views-1150 own-checks-1150 signoff-1150 handoff-4k handoff-views-4k own-checks-4k signoff-4k
handoff-1150 handoff-views-1150 own-checks-1150:
	$(MAKE) NRT_GRADE=1150 $@
handoff-4k handoff-views-4k own-checks-4k:
	$(MAKE) NRT_GRADE=4k $@

# The derivative's part of make signoff
signoff-4k:
	$(MAKE) NRT_GRADE=4k signoff-grade

# The grade's part of make signoff. Its views are held to release 1.0's LEF and pin orders.
signoff-1150:
	$(MAKE) $(HANDOFF_1.0_VARS) $(HANDOFF_1.0)/nrt_top.lef $(HANDOFF_1.0)/nrt_top_pin_order.csv
	$(MAKE) NRT_GRADE=1150 signoff-grade
else
include scripts/grade.mk
endif

# Hand-off to chip integration, from the signed-off layouts into build/handoff/. The current release is
# 1.5, whose top is the layout of its metal-only ECO. The views (LEF, Liberty, pin orders) come from the flow's own
# databases and parasitics, so that each whole sign-off run can hold the committed copies equal to them.
# The GDS, the flat netlist and the parasitics are copied only once each level's sign-off run has been
# made on the layout files used here. make handoff-1.0, make handoff-1.1 and make handoff-1.2 build the
# earlier releases' views into build/handoff_1.0, build/handoff_1.1 and build/handoff_1.2.
# Trials on existing databases set HANDOFF_LAYOUTS empty and point HANDOFF_TOP_DB, HANDOFF_SHARD_DB,
# HANDOFF_SHARD_VIEWS, the parasitics and the two runs at them, so that nothing rebuilds.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUTS ?= $(ECO3)/gds.done $(SHARD)/gds.done
HANDOFF_TOP_DB ?= $(ECO3_RESULTS)/6_final
HANDOFF_TOP_CONFIG ?= signoff/nrt_top_eco3.toml
HANDOFF_SHARD_DB ?= $(SHARD_FINAL)
HANDOFF_SHARD_VIEWS ?= $(SHARD_ABSTRACT)
HANDOFF_EXTRACTED ?= $(HANDOFF)/extracted
HANDOFF_TOP_RUN ?= $(TOP_SIGNOFF_RUN)
HANDOFF_SHARD_RUN ?= $(SHARD_SIGNOFF_RUN)
HANDOFF_CORNERS := slow typical fast
HANDOFF_RC := slow:SS typical:TT fast:FF
handoff_rc = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_RC)))

HANDOFF_FILES := nrt_top.gds nrt_top.v nrt_top.lef $(foreach corner,$(HANDOFF_CORNERS),nrt_top_$(corner).lib \
                 nrt_top_$(corner).spef nrt_shard_$(corner).spef nrt_shard_$(corner).lib) nrt_shard.lef \
                 nrt_top_pin_order.csv nrt_top.func.sdc nrt_top.shift.sdc nrt_shard.func.sdc nrt_shard.shift.sdc
# the views that are committed in handoff/, each with its generator in its first line
HANDOFF_SHARD_VIEWS_BUILT := nrt_shard.lef $(foreach corner,$(HANDOFF_CORNERS),nrt_shard_$(corner).lib)
HANDOFF_TOP_VIEWS_BUILT := nrt_top.lef $(foreach corner,$(HANDOFF_CORNERS),nrt_top_$(corner).lib) nrt_top_pin_order.csv
HANDOFF_VIEWS := $(HANDOFF_TOP_VIEWS_BUILT) $(HANDOFF_SHARD_VIEWS_BUILT)

# A grade's sign-off runs (scripts/grade.mk) read the patched sources in the bench and hold these views.
# The top's run also reads the golden netlist that its configuration names as synth: the 1.15 GHz grade's
# is its synthesis of release 1.2's RTL with the ECO's patch (ECO3_GOLDEN), the 4K derivative's is its
# synthesis of the mended RTL (ECO3_NETLIST).
ifneq ($(NRT_GRADE),)
GRADE_TOP_GOLDEN := $(abspath $(firstword $(shell sed -n 's/^synth = "\(.*\)"$$/\1/p' signoff/nrt_top_$(NRT_GRADE).toml)))
ifeq ($(filter $(ECO3_GOLDEN) $(ECO3_NETLIST),$(GRADE_TOP_GOLDEN)),)
$(error signoff/nrt_top_$(NRT_GRADE).toml names as synth '$(GRADE_TOP_GOLDEN)', which no rule here makes)
endif
signoff-shard-grade: $(ECO2)/src.done $(addprefix $(HANDOFF)/,$(HANDOFF_SHARD_VIEWS_BUILT))
signoff-top-grade: $(ECO3)/src.done $(GRADE_TOP_GOLDEN) $(addprefix $(HANDOFF)/,$(HANDOFF_TOP_VIEWS_BUILT))
endif

# Release 1.0's views, from its routed top and its own sign-off run
HANDOFF_1.0 := $(BUILD)/handoff_1.0
HANDOFF_1.0_VARS = HANDOFF=$(HANDOFF_1.0) HANDOFF_LAYOUTS='$(TOP)/gds.done $(SHARD)/gds.done' \
                   HANDOFF_TOP_DB=$(TOP_RESULTS)/6_final HANDOFF_TOP_CONFIG=signoff/nrt_top.toml \
                   HANDOFF_TOP_RUN=$(SIGNOFF_RUNS)/nrt_top
handoff-1.0:
	$(MAKE) handoff $(HANDOFF_1.0_VARS)

# Release 1.1's views, from its ECO's layout and its own sign-off run
HANDOFF_1.1 := $(BUILD)/handoff_1.1
HANDOFF_1.1_VARS = HANDOFF=$(HANDOFF_1.1) HANDOFF_LAYOUTS='$(ECO1)/gds.done $(SHARD)/gds.done' \
                   HANDOFF_TOP_DB=$(ECO1_RESULTS)/6_final HANDOFF_TOP_CONFIG=signoff/nrt_top_eco1.toml \
                   HANDOFF_TOP_RUN=$(SIGNOFF_RUNS)/nrt_top_eco1
handoff-1.1:
	$(MAKE) handoff $(HANDOFF_1.1_VARS)

# Release 1.2's views, from its ECO's layout and its own sign-off run
HANDOFF_1.2 := $(BUILD)/handoff_1.2
HANDOFF_1.2_VARS = HANDOFF=$(HANDOFF_1.2) HANDOFF_LAYOUTS='$(ECO2)/gds.done $(SHARD)/gds.done' \
                   HANDOFF_TOP_DB=$(ECO2_RESULTS)/6_final HANDOFF_TOP_CONFIG=signoff/nrt_top_eco2.toml \
                   HANDOFF_TOP_RUN=$(SIGNOFF_RUNS)/nrt_top_eco2
handoff-1.2:
	$(MAKE) handoff $(HANDOFF_1.2_VARS)

# The shard is signed off first: the levels check of each top needs its passing run on the same GDS.
# Release 1.0's top and release 1.1's ECO keep their own runs, which hold the LEF and pin orders that the
# later releases keep. The 4K derivative builds in build/g4k from the committed sources and views alone, so
# its part runs beside the others, into a log of its own that is printed when both have ended. Each part's
# make runs its steps in turn (-j1), at the flow's pinned thread count.
SIGNOFF_4K_LOG := build/signoff/signoff-4k.log
signoff:
	@mkdir -p build/signoff
	@echo "make signoff-4k runs beside the rest, into $(SIGNOFF_4K_LOG)"
	@$(MAKE) -j1 signoff-4k > $(SIGNOFF_4K_LOG) 2>&1 & derivative=$$!; \
	$(MAKE) -j1 signoff-1.06-1150; rest=$$?; \
	wait $$derivative; derivative_status=$$?; \
	echo "=== make signoff-4k ($(SIGNOFF_4K_LOG))"; cat $(SIGNOFF_4K_LOG); \
	echo "make signoff: the 1.06 GHz block and the 1.15 GHz grade ended with $$rest, the 4K derivative with $$derivative_status"; \
	[ $$rest -eq 0 ] && [ $$derivative_status -eq 0 ]

.PHONY: signoff-1.06-1150
signoff-1.06-1150:
	$(MAKE) signoff-shard
	$(MAKE) signoff-top
	$(MAKE) signoff-eco1
	$(MAKE) signoff-eco2
	$(MAKE) signoff-eco3
	$(MAKE) own-checks
	$(MAKE) signoff-1150

signoff-shard: gds-shard abstract-shard $(addprefix $(HANDOFF)/,$(HANDOFF_SHARD_VIEWS_BUILT))
	signoff run signoff/nrt_shard.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_shard

signoff-top: gds-top
	$(MAKE) $(HANDOFF_1.0_VARS) $(HANDOFF_1.0)/nrt_top.lef $(HANDOFF_1.0)/nrt_top_pin_order.csv
	signoff run signoff/nrt_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_top

signoff-eco1: gds-eco1
	$(MAKE) $(HANDOFF_1.1_VARS) $(HANDOFF_1.1)/nrt_top.lef $(HANDOFF_1.1)/nrt_top_pin_order.csv
	signoff run signoff/nrt_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_top_eco1

signoff-eco2: gds-eco2
	$(MAKE) $(HANDOFF_1.2_VARS) $(addprefix $(HANDOFF_1.2)/,$(HANDOFF_TOP_VIEWS_BUILT))
	signoff run signoff/nrt_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_top_eco2

signoff-eco3: gds-eco3 $(ECO3)/src.done $(addprefix $(HANDOFF)/,$(HANDOFF_TOP_VIEWS_BUILT))
	signoff run signoff/nrt_top_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_top_eco3

# No pin moves in releases 1.1 and 1.2, so the LEF and pin orders must equal release 1.0's, byte for byte.
# $(call RELEASE_VIEWS_CHECK,FOLDER): the views of FOLDER against release 1.0's
RELEASE_VIEWS_REFERENCE ?= $(HANDOFF_1.0)
RELEASE_VIEWS_CHECK = for view in nrt_top.lef nrt_top_pin_order.csv; do \
                        if cmp -s $(1)/$$view $(RELEASE_VIEWS_REFERENCE)/$$view; then echo "pass  $$view equals release 1.0's"; \
                        else echo "FAIL  $$view differs from release 1.0's"; failed=1; fi; done; [ -z "$$failed" ]
check-release-views: $(HANDOFF)/nrt_top.lef $(HANDOFF)/nrt_top_pin_order.csv
	$(MAKE) $(HANDOFF_1.0_VARS) $(HANDOFF_1.0)/nrt_top.lef $(HANDOFF_1.0)/nrt_top_pin_order.csv
	@$(call RELEASE_VIEWS_CHECK,$(HANDOFF))

# The check on views with two pipe pins swapped in the pin orders
.PHONY: check-release-views-selftest
check-release-views-selftest: check-release-views
	@rm -rf $(HANDOFF_SELFTEST)/release_views && mkdir -p $(HANDOFF_SELFTEST)/release_views
	cp $(HANDOFF)/nrt_top.lef $(HANDOFF_SELFTEST)/release_views/
	sed -e 's/^pipe1_req_index\[4\],/SWAP,/' -e 's/^pipe1_req_index\[5\],/pipe1_req_index[4],/' \
	  -e 's/^SWAP,/pipe1_req_index[5],/' $(HANDOFF)/nrt_top_pin_order.csv > $(HANDOFF_SELFTEST)/release_views/nrt_top_pin_order.csv
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/release_views,release_views,\
	  $(call RELEASE_VIEWS_CHECK,$(HANDOFF_SELFTEST)/release_views),^FAIL +nrt_top_pin_order.csv differs)

.PHONY: handoff handoff-views check-pin-order check-pin-order-selftest handoff-arcs handoff-selftest
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	ls -l $(HANDOFF)

# The layouts and their runs, rewritten only when either changes
$(HANDOFF)/signed.txt: FORCE $(HANDOFF_LAYOUTS)
	@mkdir -p $(@D)
	python3 flow/handoff/signed_off.py --report $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_TOP_DB).def \
	  $(HANDOFF_TOP_DB).gds > $@.new
	python3 flow/handoff/signed_off.py --report $(HANDOFF_SHARD_RUN)/report.json $(HANDOFF_SHARD_DB).def \
	  $(HANDOFF_SHARD_DB).gds >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The top's GDS already holds the shard's layout, merged by the flow: the check holds it to the shard's own.
$(HANDOFF)/nrt_top.gds: $(HANDOFF)/signed.txt flow/handoff/gds_check.py
	python3 flow/handoff/gds_check.py --gds $(HANDOFF_TOP_DB).gds --shard-gds $(HANDOFF_SHARD_DB).gds
	cp $(HANDOFF_TOP_DB).gds $@

# The flat netlist: the top's module and then the shard's, once
$(HANDOFF)/nrt_top.v: $(HANDOFF)/signed.txt
	{ echo '// nrt_top flat netlist: the routed top and the routed nrt_shard, written by make handoff'; \
	  sed '1{/generated-by:/d}' $(HANDOFF_TOP_DB).v; sed '1{/generated-by:/d}' $(HANDOFF_SHARD_DB).v; } > $@.new
	test "$$(grep -c '^module ' $@.new)" = 2 && grep -q '^module nrt_top ' $@.new && grep -q '^module nrt_shard ' $@.new
	mv $@.new $@

# Each level's sign-off parasitics, by corner
$(HANDOFF)/nrt_top_%.spef: $(HANDOFF)/signed.txt
	cp $(HANDOFF_TOP_RUN)/parasitics/$(call handoff_rc,$*).spef $@
$(HANDOFF)/nrt_shard_%.spef: $(HANDOFF)/signed.txt
	cp $(HANDOFF_SHARD_RUN)/parasitics/$(call handoff_rc,$*).spef $@

# Each mode's constraints with the budgets' reference register written out, so that the chip's timing
# tools need neither sign-off's procedures nor a Tcl variable. The clock arrival at every register is taken
# at each sign-off corner in the setting in which sign-off times the level: the top's netlist with the
# shard's timing view, or the shard alone, and the level's sign-off extraction. The router's timer lies
# up to 0.1 ps from sign-off's there, enough to pick another register, so these sessions run in OpenSTA,
# the timer that sign-off runs.
OPENSTA ?= sta
OPENSTA_RUN = $(OPENSTA) -no_init -no_splash -exit
HANDOFF_LEVELS := nrt_top nrt_shard
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_WORK = $(HANDOFF)/sdc
# An SDC names one reference register for every corner, so each clock's budgets are moved by the mid-point
# of its lags behind sign-off's registers, written to this step (ps).
HANDOFF_SDC_STEP := 0.01
handoff_corner = $(patsubst %:$(1),%,$(filter %:$(1),$(HANDOFF_RC)))
HANDOFF_NETLIST_nrt_top = $(HANDOFF_TOP_DB).v
HANDOFF_NETLIST_nrt_shard = $(HANDOFF_SHARD_DB).v
HANDOFF_PARASITICS_nrt_top = $(HANDOFF_TOP_RUN)/parasitics
HANDOFF_PARASITICS_nrt_shard = $(HANDOFF_SHARD_RUN)/parasitics
HANDOFF_LAYOUT_nrt_top = $(HANDOFF_TOP_DB)
HANDOFF_LAYOUT_nrt_shard = $(HANDOFF_SHARD_DB)
HANDOFF_SHARD_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nrt_shard_$(corner).lib)
handoff_blocks_nrt_top = $(RAM_LIBS) $(HANDOFF)/nrt_shard_$(call handoff_corner,$(1)).lib
handoff_blocks_nrt_shard = $(RAM_LIBS)
handoff_project_path = $(patsubst $(NRT_ROOT)/%,%,$(abspath $(1)))

# The kit's flop libraries with the clock gates' open-gate arc made unconditional, as sign-off reads them.
# Without it OpenSTA loses the clock behind every gate in the shift mode (flow/handoff/sdc_liberty.py).
HANDOFF_SDC_LIBERTY = $(HANDOFF_SDC_WORK)/liberty
handoff_cell_libs = $(patsubst $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_%,$(HANDOFF_SDC_LIBERTY)/asap7sc7p5t_SEQ_%,$(call cell_libs,$(1)))
$(HANDOFF_SDC_LIBERTY)/%.lib: $(KIT_LIB_DIR)/%.lib flow/handoff/sdc_liberty.py
	@mkdir -p $(@D)
	python3 flow/handoff/sdc_liberty.py $< $@
.SECONDARY: $(filter $(HANDOFF_SDC_LIBERTY)/%,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_cell_libs,$(corner))))

# $(call handoff_constraints,LEVEL,MODE): the project's SDC of a level and mode
handoff_constraints ?= constraints/$(1).$(2).sdc

# $(call handoff_sdc_rules,LEVEL,MODE)
define handoff_sdc_rules
$(HANDOFF_SDC_WORK)/$(1).$(2).%.tsv: $(call handoff_constraints,$(1),$(2)) flow/handoff/sdc_arrival.tcl $(HANDOFF)/signed.txt \
  $(if $(filter nrt_top,$(1)),$(HANDOFF_SHARD_LIBS)) $(call handoff_cell_libs,%)
	@mkdir -p $$(@D)
	NRT_CELL_LIBS='$$(call handoff_cell_libs,$$*)' NRT_BLOCK_LIBS='$$(call handoff_blocks_$(1),$$*)' \
	NRT_NETLIST=$$(HANDOFF_NETLIST_$(1)) NRT_DESIGN=$(1) NRT_SPEF=$$(HANDOFF_PARASITICS_$(1))/$$*.spef \
	NRT_SDC=$(call handoff_constraints,$(1),$(2)) NRT_OUT=$$@ $$(OPENSTA_RUN) flow/handoff/sdc_arrival.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { tail -20 $$(@:.tsv=.log); exit 1; }
$(HANDOFF)/$(1).$(2).sdc: $(call handoff_constraints,$(1),$(2)) flow/handoff/sdc.tcl \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_WORK)/$(1).$(2).$(corner).tsv)
	tclsh flow/handoff/sdc.tcl --constraints $$< \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),--arrival $(corner)=$(HANDOFF_SDC_WORK)/$(1).$(2).$(corner).tsv) \
	  --layout $$(call handoff_project_path,$$(HANDOFF_LAYOUT_$(1))) \
	  --parasitics $$(call handoff_project_path,$$(HANDOFF_PARASITICS_$(1))) --step $$(HANDOFF_SDC_STEP) --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# The hand-off SDCs read in a plain OpenSTA session with the hand-off netlist and parasitics, the cell and
# memory Liberty of one corner and, for the top, the shard's view. It fails on a warning while the SDC is
# read, and where a port group's worst setup or hold slack at SS or FF lies further from sign-off's than
# its bound: the worst clock's reference, moved, against sign-off's register at that corner (from the
# arrival tables), and half the step of the moved budgets and of either side's slack figures.
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc))
HANDOFF_SDC_ARRIVALS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_WORK)/$(level).$(mode).$(corner).tsv)))
HANDOFF_SDC_CHECK_INPUTS := $(HANDOFF_SDCS) $(HANDOFF_SDC_ARRIVALS) $(HANDOFF)/nrt_top.v $(HANDOFF)/nrt_shard_slow.lib \
  $(HANDOFF)/nrt_shard_fast.lib $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_slow.spef $(HANDOFF)/$(level)_fast.spef) \
  $(call handoff_cell_libs,SS) $(call handoff_cell_libs,FF)
HANDOFF_SDC_CHECK = python3 flow/handoff/sdc_check.py --handoff $(HANDOFF) --top-run $(HANDOFF_TOP_RUN) \
  --shard-run $(HANDOFF_SHARD_RUN) --slow-libs '$(call handoff_cell_libs,SS) $(RAM_LIBS)' \
  --fast-libs '$(call handoff_cell_libs,FF) $(RAM_LIBS)' --arrival $(HANDOFF_SDC_WORK) --step $(HANDOFF_SDC_STEP) \
  --run '$(OPENSTA_RUN)' --jobs $(THREADS)
.PHONY: handoff-sdc-check handoff-sdc-selftest
handoff-sdc-check: $(HANDOFF_SDC_CHECK_INPUTS) flow/handoff/sdc_check.py flow/handoff/sdc_check.tcl
	$(HANDOFF_SDC_CHECK) --out $(HANDOFF)/sdc_check

# The check on the top's functional SDC with the clk_core budgets moved to the latest register, with the
# procedures of sign-off sourced, and with a port pattern that matches nothing
handoff-sdc-selftest: $(HANDOFF_SDC_CHECK_INPUTS) $(HANDOFF_SDC_WORK)/nrt_top.func.SS.tsv flow/handoff/sdc_faults.py
	@rm -rf $(HANDOFF_SELFTEST)/sdc && mkdir -p $(HANDOFF_SELFTEST)/sdc
	python3 flow/handoff/sdc_faults.py --sdc $(HANDOFF)/nrt_top.func.sdc --arrival $(HANDOFF_SDC_WORK)/nrt_top.func.SS.tsv \
	  --out $(HANDOFF_SELFTEST)/sdc
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/sdc,other_register,$(HANDOFF_SDC_CHECK) --out $(HANDOFF_SELFTEST)/sdc/other_register \
	  --case nrt_top.func=$(HANDOFF_SELFTEST)/sdc/other_register.sdc,^FAIL +nrt_top func pipe inputs setup SS: .* apart)
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/sdc,sourced,$(HANDOFF_SDC_CHECK) --out $(HANDOFF_SELFTEST)/sdc/sourced \
	  --case nrt_top.func=$(HANDOFF_SELFTEST)/sdc/sourced.sdc,^FAIL .*: source is not an SDC command)
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/sdc,unmatched,$(HANDOFF_SDC_CHECK) --out $(HANDOFF_SELFTEST)/sdc/unmatched \
	  --case nrt_top.func=$(HANDOFF_SELFTEST)/sdc/unmatched.sdc,^FAIL .*: Warning .* not found)
	@echo "handoff-sdc-selftest: the hand-off SDC check failed on each bad input"

# The block's Liberty, one session a corner, timed flat from the constraints without the driving cell
$(HANDOFF)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
# Each level's netlist and parasitics as sign-off extracts them, from a run of that one check, so that
# the model's arcs are those of the sign-off's flat timing. The kit has one set of extraction rules.
HANDOFF_SHARD_CONFIG ?= signoff/nrt_shard.toml
$(HANDOFF_EXTRACTED)/nrt_shard/parasitics/SS.spef: $(HANDOFF_LAYOUTS)
	signoff run $(HANDOFF_SHARD_CONFIG) --only parasitics -j $(SIGNOFF_JOBS) --out $(HANDOFF_EXTRACTED)/nrt_shard
$(HANDOFF_EXTRACTED)/nrt_top/parasitics/SS.spef: $(HANDOFF_LAYOUTS) $(HANDOFF_SHARD_VIEWS)/nrt_shard.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SHARD_VIEWS)/nrt_shard_$(corner).lib)
	signoff run $(HANDOFF_TOP_CONFIG) --only parasitics -j $(SIGNOFF_JOBS) --out $(HANDOFF_EXTRACTED)/nrt_top

$(HANDOFF)/nrt_top_%.lib: $(HANDOFF_EXTRACTED)/nrt_top/parasitics/SS.spef $(HANDOFF_EXTRACTED)/nrt_shard/parasitics/SS.spef \
  $(HANDOFF)/view.sdc flow/handoff/views.tcl flow/handoff/flat.tcl
	NRT_LEFS='$(CELL_LEFS) $(RAM_LEFS)' NRT_LIBS='$(call cell_libs,$(call handoff_rc,$*)) $(RAM_LIBS)' \
	NRT_NETLISTS='$(HANDOFF_EXTRACTED)/nrt_top/layout/final.v $(HANDOFF_EXTRACTED)/nrt_shard/layout/final.v' \
	NRT_TOP_SPEF=$(HANDOFF_EXTRACTED)/nrt_top/parasitics/$(call handoff_rc,$*).spef \
	NRT_SHARD_SPEF=$(HANDOFF_EXTRACTED)/nrt_shard/parasitics/$(call handoff_rc,$*).spef \
	NRT_SDC=$(HANDOFF)/view.sdc NRT_CORNER=$* NRT_LIB=$@.new $(PNR_RUN) -log $(HANDOFF)/$*.log flow/handoff/views.tcl
	{ echo '/* nrt_top, $* corner: written by make handoff (flow/handoff/views.tcl) from the routed top and shard timed flat */'; \
	  sed '1{/generated-by:/d}' $@.new; } > $@
	rm $@.new

# LEF of the block, with the M9 straps as its supply pins
# The abstract's obstructions cover the pins too: the chip's router reaches them through windows cut as
# for the top's copy of the shard (flow/nrt_top/shard_lef.tcl).
$(HANDOFF)/nrt_top.lef: $(HANDOFF_LAYOUTS) flow/handoff/lef.tcl flow/nrt_top/shard_lef.tcl
	@mkdir -p $(@D)
	NRT_DB=$(HANDOFF_TOP_DB).odb NRT_LEF=$@.new $(PNR_RUN) -log $(HANDOFF)/lef.log flow/handoff/lef.tcl
	tclsh flow/nrt_top/shard_lef.tcl $@.new $@.open
	{ echo '# nrt_top abstract: written by make handoff (flow/handoff/lef.tcl, windows by flow/nrt_top/shard_lef.tcl) from the routed top'; \
	  sed '1{/generated-by:/d}' $@.open; } > $@
	rm $@.new $@.open

# The shard's abstract as the top was built with
$(HANDOFF)/nrt_shard.lef: $(HANDOFF_SHARD_VIEWS)/nrt_shard.lef
	@mkdir -p $(@D)
	{ echo '# nrt_shard abstract: written by make abstract-shard (flow/nrt_shard/abstract.tcl) from the routed shard'; \
	  sed '1{/generated-by:/d}' $<; } > $@
$(HANDOFF)/nrt_shard_%.lib: $(HANDOFF_SHARD_VIEWS)/nrt_shard_%.lib
	@mkdir -p $(@D)
	{ echo '/* nrt_shard, $* corner: written by make abstract-shard (flow/nrt_shard/abstract.tcl) from the routed shard */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

# pipe pin orders of the routed top
$(HANDOFF)/nrt_top_pin_order.csv: $(HANDOFF_LAYOUTS) flow/handoff/pin_order.tcl
	@mkdir -p $(@D)
	NRT_DB=$(HANDOFF_TOP_DB).odb NRT_CSV=$@ $(PNR_RUN) -log $(HANDOFF)/pin_order.log flow/handoff/pin_order.tcl

# The committed copies in handoff/, or handoff/GRADE/ for a speed grade. Sign-off's rebuilt check holds them
# equal to the built ones.
HANDOFF_COMMITTED ?= handoff
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/

# The pipe pin orders against the table that the floorplan places from, and the check on a bad copy
# with two pins swapped
PIN_ORDER_CSV ?= $(HANDOFF_COMMITTED)/nrt_top_pin_order.csv
check-pin-order:
	tclsh checks/pin_order.tcl $(PIN_ORDER_CSV)

HANDOFF_SELFTEST := $(BUILD)/checks/handoff_selftest
check-pin-order-selftest:
	@rm -rf $(HANDOFF_SELFTEST)/pin_order && mkdir -p $(HANDOFF_SELFTEST)/pin_order
	sed -e 's/^pipe1_req_index\[4\],/SWAP,/' -e 's/^pipe1_req_index\[5\],/pipe1_req_index[4],/' \
	  -e 's/^SWAP,/pipe1_req_index[5],/' $(PIN_ORDER_CSV) > $(HANDOFF_SELFTEST)/pin_order/swapped.csv
	! cmp -s $(PIN_ORDER_CSV) $(HANDOFF_SELFTEST)/pin_order/swapped.csv
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/pin_order,pin_order,tclsh checks/pin_order.tcl \
	  $(HANDOFF_SELFTEST)/pin_order/swapped.csv,^FAIL +pipe1_req_index\[4\] is number 8 from the spine)

# The GDS check, the sign-off guard and the arcs, each on a bad input: the top's GDS with the shard's cell
# emptied, the shard's layout given for the top's, and the fast Liberty given for the slow one. The SDC
# check's own bad inputs come with it.
handoff-selftest: check-pin-order-selftest check-release-views-selftest handoff-sdc-selftest $(HANDOFF)/nrt_top_fast.lib
	@rm -rf $(HANDOFF_SELFTEST)/gds && mkdir -p $(HANDOFF_SELFTEST)/gds
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("nrt_shard").clear(); layout.write(sys.argv[2])' $(HANDOFF_TOP_DB).gds $(HANDOFF_SELFTEST)/gds/no_shard.gds
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/gds,gds_check,python3 flow/handoff/gds_check.py \
	  --gds $(HANDOFF_SELFTEST)/gds/no_shard.gds --shard-gds $(HANDOFF_SHARD_DB).gds,^FAIL +cell nrt_shard differs)
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/gds,signed_off,python3 flow/handoff/signed_off.py \
	  --report $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_SHARD_DB).def,^FAIL +the sign-off run .* was not made on)
	@rm -rf $(HANDOFF_SELFTEST)/views && mkdir -p $(HANDOFF_SELFTEST)/views
	cp $(HANDOFF)/nrt_top_fast.lib $(HANDOFF_SELFTEST)/views/nrt_top_slow.lib
	cp $(HANDOFF)/nrt_top_fast.lib $(HANDOFF_SELFTEST)/views/nrt_top_fast.lib
	$(call EXPECT_FAIL_IN,$(HANDOFF_SELFTEST)/views,arcs,$(call HANDOFF_ARCS,$(HANDOFF_SELFTEST)/views,\
	  $(HANDOFF_SELFTEST)/views/arcs),^ARCS FAIL: [1-9][0-9]* port arcs)
	@echo "handoff-selftest: every hand-off check failed on its bad input"

# $(call EXPECT_FAIL_IN,FOLDER,NAME,COMMAND,PATTERN): the command must fail, and print the pattern
define EXPECT_FAIL_IN
	if ( $(3) ) > $(1)/$(2).txt 2>&1; then cat $(1)/$(2).txt; echo "$(2): the check passed a bad input"; exit 1; fi
	grep -q -E '$(strip $(4))' $(1)/$(2).txt || { cat $(1)/$(2).txt; echo "$(2): failed, but not on the fault"; exit 1; }
	@echo "$(2): fails as it must: $$(grep -m1 -E '$(strip $(4))' $(1)/$(2).txt)"
endef

# The block's Liberty arcs beside flat timing at the slow and fast corners, as an rst table. It fails
# where an arc lies more than 3 ps from flat. $(call HANDOFF_ARCS,VIEWS,OUT)
HANDOFF_LIMITS ?= signoff/nrt_top.limits.toml
HANDOFF_ARCS = python3 flow/handoff/arcs.py --lefs '$(CELL_LEFS) $(RAM_LEFS)' \
  --slow-libs '$(call cell_libs,SS) $(RAM_LIBS)' --fast-libs '$(call cell_libs,FF) $(RAM_LIBS)' \
  --top-netlist $(HANDOFF_TOP_RUN)/layout/final.v --shard-netlist $(HANDOFF_SHARD_RUN)/layout/final.v \
  --top-parasitics $(HANDOFF_TOP_RUN)/parasitics --shard-parasitics $(HANDOFF_SHARD_RUN)/parasitics \
  --sdc $(TOP_SDC) --views $(1) --limits $(HANDOFF_LIMITS) --run '$(PNR_RUN)' --out $(2)
handoff-arcs: $(HANDOFF)/nrt_top_slow.lib $(HANDOFF)/nrt_top_fast.lib
	$(call HANDOFF_ARCS,$(HANDOFF),$(HANDOFF)/arcs)

# The block model's worst port arcs of release 1.2 beside release 1.1's, for the integration notes
# The block model of the 1.15 GHz grade beside release 1.2's
.PHONY: handoff-grade-arcs
handoff-grade-arcs:
	$(MAKE) handoff-arcs
	$(MAKE) NRT_GRADE=1150 handoff-arcs
	python3 flow/handoff/releases.py --before $(HANDOFF)/arcs/arcs.rst --after $(BUILD)/g1150/handoff/arcs/arcs.rst \
	  --names 1.2 1.3 --out $(BUILD)/g1150/handoff/grade_arcs.rst

.PHONY: handoff-release-arcs
handoff-release-arcs:
	$(MAKE) handoff-arcs
	$(MAKE) handoff-arcs $(HANDOFF_1.1_VARS)
	python3 flow/handoff/releases.py --before $(HANDOFF_1.1)/arcs/arcs.rst --after $(HANDOFF)/arcs/arcs.rst \
	  --names 1.1 1.2 --out $(HANDOFF)/release_arcs.rst
