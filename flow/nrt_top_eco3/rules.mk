# The bridge mend at the end of a core reset, as a metal-only ECO on a routed top, included by the
# Makefile. The RTL and testbench changes are patches in eco/nrt_top_eco3/, applied after release 1.2's to
# a copy of rtl/, tb/ and model/. The 1.06 GHz block takes it on release 1.2's routed top; the 1.15 GHz
# grade and the 4K derivative take it on their own routed tops (ECO3_BASE_RESULTS in their settings).

ECO3 := $(BUILD)/eco3
ECO3_TB_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/nrt_top_eco2/*.patch)) $(sort $(wildcard eco/nrt_top_eco3/*.patch))
# A configuration's testbench correction comes after them (GRADE_TB_PATCHES).
ECO3_PATCHES := $(strip $(ECO3_TB_PATCHES) $(GRADE_TB_PATCHES))
ECO3_RTL_PATCHES := $(ECO2_RTL_PATCHES) eco/nrt_top_eco3/rtl.patch
ECO3_SRC := $(ECO3)/src
ECO3_RTL := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(TOP_RTL))

# the patched copy
$(eval $(call content_stamp,$(ECO3)/stamps/src,$(ECO3_PATCHES) $(TOP_RTL) tb/nrt_tb.sv model/nrt_model_pkg.sv \
  $(wildcard tb/models/*.sv),))
$(ECO3)/src.done: $(ECO3)/stamps/src
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	$(foreach patch,$(ECO3_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $(patch) &&) true
	touch $@

.PHONY: eco3-src synth-eco3
eco3-src: $(ECO3)/src.done

# synthesis of the patched RTL, as for the top it patches
ECO3_NETLIST := $(ECO3)/synth/nrt_top.v
$(eval $(call content_stamp,$(ECO3)/stamps/synth,$(ECO3_RTL_PATCHES) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(SHARD_VIEWS)/nrt_shard_slow.lib,'$(SYNTH_VT_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_EFFORT)' '$(SYNTH_LEAK_PRICE)' \
  $(if $(RTL_DEFINES),'defines $(RTL_DEFINES)')))
$(ECO3)/stamps/synth: $(ECO3)/src.done
$(ECO3_NETLIST): $(ECO3)/stamps/synth | $(TOP_SHARD_LEF)
	$(call synthesize,nrt_top,$(ECO3_RTL),$(TOP_SDC),$(ECO3)/synth,nrt_shard,$(TOP_MACRO_LIBS),$(KIT_TECH_LEF) $(TOP_MACRO_LEFS))
synth-eco3: $(ECO3_NETLIST)

# The routed top that the ECO starts from: release 1.2's, or a grade's own. Release 1.2 made its overrun
# register on a spare, whose name the log of its ECO gives.
ECO3_BASE_RESULTS ?= $(ECO2_RESULTS)
ECO3_BASE_DONE ?= $(ECO2)/gds.done
ECO3_TAKEN_FROM ?= $(TOP_ORFS)/logs/asap7/nrt_top/eco2/6_0_eco2.log
ECO3_RESULTS := $(TOP_ORFS)/results/asap7/nrt_top/eco3

# The patch in the spare kinds, found as for release 1.2. The grade's own synthesis of the mended RTL built
# header assembly's cones behind the interface row's parity check otherwise than its routed top has them,
# and the solver does not end on those. A proof is given 20 s, and the endpoints whose proof runs out are
# listed in the patch report and left to sign-off's equivalence check of the final netlist.
ECO3_PROOF_SECONDS := 20
ECO3_PATCH := $(ECO3)/patch/patch.tcl
$(eval $(call content_stamp,$(ECO3)/stamps/patch,$(ECO3_BASE_RESULTS)/6_final.v $(ECO3_BASE_RESULTS)/6_final.def \
  $(ECO3_NETLIST) $(ECO3_TAKEN_FROM) flow/nrt_top_eco2/spare_patch.py flow/nrt_top_eco1/patch.py tools/map_cells.sh \
  tools/tools.mk,'proof $(ECO3_PROOF_SECONDS) s'))
$(ECO3)/stamps/patch: $(ECO3_BASE_DONE) $(ECO3_NETLIST)
$(ECO3_PATCH): $(ECO3)/stamps/patch
	@mkdir -p $(@D)
	python3 flow/nrt_top_eco2/spare_patch.py --base $(ECO3_BASE_RESULTS)/6_final.v --new $(ECO3_NETLIST) \
	  --libs $(ECO1_PATCH_LIBS) --mapper '$(SPARE_MAP)' --map-libs $(ECO2_MAP_LIBS) \
	  --def $(ECO3_BASE_RESULTS)/6_final.def --prefix eco3 $(if $(ECO3_TAKEN_FROM),--taken-from $(ECO3_TAKEN_FROM)) \
	  --proof-seconds $(ECO3_PROOF_SECONDS) \
	  --tcl $@ --report $(ECO3)/patch/patch.rpt --work $(ECO3)/patch

.PHONY: patch-eco3
patch-eco3: $(ECO3_PATCH)

# The golden netlist of the 1.15 GHz grade's equivalence check (signoff/nrt_top_1150.toml): the grade's own
# synthesis of release 1.2's RTL, which its routed top was laid out from, with the ECO's patch as new cells.
# The grade's synthesis of the mended RTL came out too far from the routed top in header assembly for the
# check to decide 117 registers; sign-off's rtl check holds the final netlist to the mended RTL itself.
# The patch names nets by the routed top's cells, and this netlist holds only those that synthesis made,
# so it applies where the ECO touches no cell that the layout added. The 4K derivative's ECO joins the
# output of a buffer that the layout's repair added; its check reads its synthesis of the mended RTL.
ECO3_GOLDEN := $(ECO3)/golden/nrt_top.v
$(ECO3_GOLDEN): $(ECO3_PATCH) $(TOP_NETLIST) flow/nrt_top_eco3/netlist_patch.py
	@mkdir -p $(@D)
	python3 flow/nrt_top_eco3/netlist_patch.py --netlist $(TOP_NETLIST) --patch $(ECO3_PATCH) --out $@

.PHONY: golden-eco3
golden-eco3: $(ECO3_GOLDEN)

# The metal-only ECO, into the fill stage of the flow's variant eco3, with the new nets on M2 to M4 as
# in release 1.2, and the clock leaves that it touches on the tree's layers up to M7 (specification,
# section Release 1.5)
ORFS_ECO3 = $(ORFS_TOP) FLOW_VARIANT=eco3
ECO3_LAYERS := M2-M4
ECO3_CLOCK_LAYERS := M2-M7
ECO3_GROUPS_FIRST := 2
$(eval $(call content_stamp,$(ECO3)/stamps/eco,$(ECO3_BASE_RESULTS)/6_final.odb $(ECO3_BASE_RESULTS)/6_final.sdc $(ECO3_PATCH) \
  $(TOP)/flow.sdc flow/nrt_top/config.mk flow/nrt_top_eco3/eco.tcl $(TOP_SHARD_TIMING),\
  '$(FLOW_DONT_USE)' '$(ECO3_LAYERS)' '$(ECO3_CLOCK_LAYERS)' '$(ECO3_GROUPS_FIRST)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(ECO3)/stamps/eco: $(ECO3_PATCH)
$(ECO3)/eco.done: $(ECO3)/stamps/eco
	@mkdir -p $(ECO3_RESULTS)
	cp $(ECO3_BASE_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_0_base.odb
	cp $(ECO3_BASE_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_0_base.sdc
	cp $(ECO3_BASE_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc
	NRT_PATCH=$(abspath $(ECO3_PATCH)) NRT_ECO_LAYERS=$(ECO3_LAYERS) NRT_ECO_CLOCK_LAYERS=$(ECO3_CLOCK_LAYERS) \
	  NRT_GROUPS_FIRST=$(ECO3_GROUPS_FIRST) \
	  $(ORFS_ECO3) run RUN_SCRIPT=$(NRT_ROOT)/flow/nrt_top_eco3/eco.tcl RUN_LOG_NAME_STEM=6_0_eco3
	touch $@

# final database, DEF, netlist and report, and the GDS with the shard's layout merged
$(eval $(call content_stamp,$(ECO3)/stamps/gds,$(ECO3_RESULTS)/6_1_fill.odb $(SHARD_GDS) flow/nrt_top/config.mk \
  flow/nrt_top/final_report.tcl,'$(FLOW_DONT_USE)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(ECO3)/stamps/gds: $(ECO3)/eco.done
$(ECO3)/gds.done: $(ECO3)/stamps/gds
	$(ORFS_ECO3) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: eco3 gds-eco3
eco3: $(ECO3)/eco.done
gds-eco3: $(ECO3)/gds.done

# picture of the spares that the mend takes, used and free, with the nets routed again, for the run record
.PHONY: picture-eco3
picture-eco3: $(ECO3)/nrt_top_eco3.png
$(ECO3)/nrt_top_eco3.png: $(ECO3)/gds.done flow/nrt_top_eco2/picture.py
	python3 flow/nrt_top_eco2/picture.py --def $(ECO3_RESULTS)/6_final.def --before $(ECO3_BASE_RESULTS)/6_final.def \
	  --lefs $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --spares $(ECO3_RESULTS)/6_0_eco3_spares.csv --out $@
