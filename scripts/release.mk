# Whole sign-off of both levels from the committed sources, and the hand-off views.

.PHONY: signoff signoff-shard signoff-top handoff

# Hand-off to chip integration, from the signed-off layouts into build/handoff/. The views (LEF, Liberty,
# pin orders) come from the flow's own databases and parasitics, so that each whole sign-off run can hold
# the committed copies equal to them. The GDS, the flat netlist and the parasitics are copied only once
# each level's sign-off run has been made on the layout files used here. Trials on existing databases
# set HANDOFF_LAYOUTS empty and point HANDOFF_TOP_DB, HANDOFF_SHARD_DB, HANDOFF_SHARD_VIEWS, the
# parasitics and the two runs at them, so that nothing rebuilds.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUTS ?= $(TOP)/gds.done $(SHARD)/gds.done
HANDOFF_TOP_DB ?= $(TOP_RESULTS)/6_final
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

# The shard is signed off first: the top's levels check needs its passing run on the same GDS.
signoff:
	$(MAKE) signoff-shard
	$(MAKE) signoff-top
	$(MAKE) own-checks

signoff-shard: gds-shard abstract-shard $(addprefix $(HANDOFF)/,$(HANDOFF_SHARD_VIEWS_BUILT))
	signoff run signoff/nrt_shard.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_shard

signoff-top: gds-top $(addprefix $(HANDOFF)/,$(HANDOFF_TOP_VIEWS_BUILT))
	signoff run signoff/nrt_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/nrt_top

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

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The block's Liberty, one session a corner, timed flat from the constraints without the driving cell
$(HANDOFF)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
# Each level's netlist and parasitics as sign-off extracts them, from a run of that one check, so that
# the model's arcs are those of the sign-off's flat timing. The kit has one set of extraction rules.
$(HANDOFF_EXTRACTED)/nrt_shard/parasitics/SS.spef: $(HANDOFF_LAYOUTS)
	signoff run signoff/nrt_shard.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(HANDOFF_EXTRACTED)/nrt_shard
$(HANDOFF_EXTRACTED)/nrt_top/parasitics/SS.spef: $(HANDOFF_LAYOUTS) $(SHARD_ABSTRACT_LEF) $(SHARD_ABSTRACT_LIBS)
	signoff run signoff/nrt_top.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(HANDOFF_EXTRACTED)/nrt_top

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

# The committed copies in handoff/. Sign-off's rebuilt check holds them equal to the built ones.
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@mkdir -p handoff
	cp $^ handoff/

# The pipe pin orders against the table that the floorplan places from, and the check on a bad copy
# with two pins swapped
PIN_ORDER_CSV ?= handoff/nrt_top_pin_order.csv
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
# emptied, the shard's layout given for the top's, and the fast Liberty given for the slow one
handoff-selftest: check-pin-order-selftest $(HANDOFF)/nrt_top_fast.lib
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
HANDOFF_ARCS = python3 flow/handoff/arcs.py --lefs '$(CELL_LEFS) $(RAM_LEFS)' \
  --slow-libs '$(call cell_libs,SS) $(RAM_LIBS)' --fast-libs '$(call cell_libs,FF) $(RAM_LIBS)' \
  --top-netlist $(HANDOFF_TOP_RUN)/layout/final.v --shard-netlist $(HANDOFF_SHARD_RUN)/layout/final.v \
  --top-parasitics $(HANDOFF_TOP_RUN)/parasitics --shard-parasitics $(HANDOFF_SHARD_RUN)/parasitics \
  --sdc $(TOP_SDC) --views $(1) --limits signoff/nrt_top.limits.toml --run '$(PNR_RUN)' --out $(2)
handoff-arcs: $(HANDOFF)/nrt_top_slow.lib $(HANDOFF)/nrt_top_fast.lib
	$(call HANDOFF_ARCS,$(HANDOFF),$(HANDOFF)/arcs)
