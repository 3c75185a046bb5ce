# Release 1.2 of the top as a metal-only ECO on release 1.1's routed top, included by the Makefile. The
# RTL and testbench changes are patches in eco/nrt_top_eco2/, applied after release 1.1's to a copy of
# rtl/, tb/ and model/.

ECO2 := $(BUILD)/eco2
# A configuration may add a testbench correction of its own after them (GRADE_TB_PATCHES).
ECO2_PATCHES := $(strip $(ECO1_PATCHES) $(sort $(wildcard eco/nrt_top_eco2/*.patch)) $(GRADE_TB_PATCHES))
ECO2_RTL_PATCHES := $(ECO1_RTL_PATCHES) eco/nrt_top_eco2/rtl.patch
ECO2_SRC := $(ECO2)/src
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))

# the patched copy: release 1.1's patches first, then release 1.2's
$(eval $(call content_stamp,$(ECO2)/stamps/src,$(ECO2_PATCHES) $(TOP_RTL) tb/nrt_tb.sv model/nrt_model_pkg.sv \
  $(wildcard tb/models/*.sv),))
$(ECO2)/src.done: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	$(foreach patch,$(ECO2_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(patch) &&) true
	touch $@

.PHONY: eco2-src synth-eco2
eco2-src: $(ECO2)/src.done

# synthesis of the patched RTL, as for the top: the netlist that sign-off's equivalence check compares
ECO2_NETLIST := $(ECO2)/synth/nrt_top.v
$(eval $(call content_stamp,$(ECO2)/stamps/synth,$(ECO2_RTL_PATCHES) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(SHARD_VIEWS)/nrt_shard_slow.lib,'$(SYNTH_VT_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_EFFORT)' '$(SYNTH_LEAK_PRICE)'))
$(ECO2)/stamps/synth: $(ECO2)/src.done
$(ECO2_NETLIST): $(ECO2)/stamps/synth | $(TOP_SHARD_LEF)
	$(call synthesize,nrt_top,$(ECO2_RTL),$(TOP_SDC),$(ECO2)/synth,nrt_shard,$(TOP_MACRO_LIBS),$(KIT_TECH_LEF) $(TOP_MACRO_LEFS))
synth-eco2: $(ECO2_NETLIST)

# The patch in the spare kinds: the changed endpoints' differences and the new register's cone, cut where
# release 1.1's routed netlist has the net, mapped onto the kinds that release 1.1 left as spares
ECO2_RESULTS := $(TOP_ORFS)/results/asap7/nrt_top/eco2
ECO2_PATCH := $(ECO2)/patch/patch.tcl
ECO2_MAP_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))
$(eval $(call content_stamp,$(ECO2)/stamps/patch,$(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.def $(ECO2_NETLIST) flow/nrt_top_eco2/spare_patch.py \
  flow/nrt_top_eco1/patch.py tools/map_cells.sh tools/tools.mk,))
$(ECO2)/stamps/patch: $(ECO1)/gds.done $(ECO2_NETLIST)
$(ECO2_PATCH): $(ECO2)/stamps/patch
	@mkdir -p $(@D)
	python3 flow/nrt_top_eco2/spare_patch.py --base $(ECO1_RESULTS)/6_final.v --new $(ECO2_NETLIST) \
	  --libs $(ECO1_PATCH_LIBS) --mapper '$(SPARE_MAP)' --map-libs $(ECO2_MAP_LIBS) \
	  --def $(ECO1_RESULTS)/6_final.def --tcl $@ --report $(ECO2)/patch/patch.rpt --work $(ECO2)/patch

.PHONY: patch-eco2
patch-eco2: $(ECO2_PATCH)

# The metal-only ECO on release 1.1's final database, into the fill stage of the flow's variant eco2.
# The changed nets are routed on M2 to M4 (doc/plan.rst, section Release 1.2).
ORFS_ECO2 = $(ORFS_TOP) FLOW_VARIANT=eco2
ECO2_LAYERS := M2-M4
ECO2_GROUPS_FIRST := 2
$(eval $(call content_stamp,$(ECO2)/stamps/eco,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc $(ECO2_PATCH) \
  $(TOP)/flow.sdc flow/nrt_top/config.mk flow/nrt_top_eco2/eco.tcl flow/nrt_top_eco1/clock_chains.tcl $(TOP_SHARD_TIMING),\
  '$(FLOW_DONT_USE)' '$(ECO2_LAYERS)' '$(ECO2_GROUPS_FIRST)'))
$(ECO2)/stamps/eco: $(ECO2_PATCH)
$(ECO2)/eco.done: $(ECO2)/stamps/eco
	@mkdir -p $(ECO2_RESULTS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_base.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_base.sdc
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	NRT_PATCH=$(abspath $(ECO2_PATCH)) NRT_ECO_LAYERS=$(ECO2_LAYERS) NRT_GROUPS_FIRST=$(ECO2_GROUPS_FIRST) \
	  $(ORFS_ECO2) run RUN_SCRIPT=$(NRT_ROOT)/flow/nrt_top_eco2/eco.tcl RUN_LOG_NAME_STEM=6_0_eco2
	touch $@

# final database, DEF, netlist and report, and the GDS with the shard's layout merged
$(eval $(call content_stamp,$(ECO2)/stamps/gds,$(ECO2_RESULTS)/6_1_fill.odb $(SHARD_GDS) flow/nrt_top/config.mk \
  flow/nrt_top/final_report.tcl,'$(FLOW_DONT_USE)'))
$(ECO2)/stamps/gds: $(ECO2)/eco.done
$(ECO2)/gds.done: $(ECO2)/stamps/gds
	$(ORFS_ECO2) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: eco2 gds-eco2
eco2: $(ECO2)/eco.done
gds-eco2: $(ECO2)/gds.done

# picture of the spares by the register block, used and free, with the nets routed again, for the run record
.PHONY: picture-eco2
picture-eco2: $(ECO2)/nrt_top_eco2.png
$(ECO2)/nrt_top_eco2.png: $(ECO2)/gds.done flow/nrt_top_eco2/picture.py
	python3 flow/nrt_top_eco2/picture.py --def $(ECO2_RESULTS)/6_final.def --before $(ECO1_RESULTS)/6_final.def \
	  --lefs $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --spares $(ECO2_RESULTS)/6_0_eco2_spares.csv --out $@

# The read data register's paths and the new register's, in flat timing of release 1.1 and release 1.2.
# Release 1.1's flat timing is made with make check-flat-timing TOP_SIGNOFF_RUN=<its run> CHECKS_OUT=<folder>.
ECO2_PATHS_BEFORE ?= $(BUILD)/checks_1.1/flat_timing
.PHONY: paths-eco2
paths-eco2:
	python3 flow/nrt_top_eco2/paths.py --before $(ECO2_PATHS_BEFORE) --after $(CHECKS_OUT)/flat_timing \
	  --path "read data register, bit 0" "*" "u_bridge.read_hold[[]0]*/D" \
	  --path "read data register, bit 30" "*" "u_bridge.read_hold[[]30]*/D" \
	  --path "read data register, every bit" "*" "u_bridge.read_hold[[]*/D" \
	  --path "overrun register, input" "*" "eco1_spare_registers_0_3/D" \
	  --path "overrun register, output" "eco1_spare_registers_0_3/QN" "*" --out $(ECO2)/paths.rst

# picture of the routed top of release 1.2, about 800 pixels wide, as for the earlier releases
.PHONY: picture-final-eco2
picture-final-eco2: $(ECO2)/nrt_top.png
$(ECO2)/nrt_top.png: $(ECO2)/gds.done flow/nrt_top/picture.tcl
	cd $(ECO2) && QT_QPA_PLATFORM=offscreen NRT_DEF=$(ECO2_RESULTS)/6_final.def NRT_IMAGE=$@ NRT_RESOLUTION=0.51 \
	NRT_LEFS='$(TOP_PICTURE_LEFS)' openroad -no_init -exit $(NRT_ROOT)/flow/nrt_top/picture.tcl > $(ECO2)/picture_final.log 2>&1
