# Release 1.1 of the top as an ECO on release 1.0's routed top, included by the Makefile. The RTL and
# testbench changes are patches in eco/nrt_top_eco1/, applied to a copy of rtl/, tb/ and model/.

ECO1 := $(BUILD)/eco1
ECO1_PATCHES := $(sort $(wildcard eco/nrt_top_eco1/*.patch))
# synthesis reads only the RTL patch
ECO1_RTL_PATCHES := eco/nrt_top_eco1/rtl.patch
ECO1_SRC := $(ECO1)/src
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

# the patched copy, made again whenever a patch or a source changes
$(eval $(call content_stamp,$(ECO1)/stamps/src,$(ECO1_PATCHES) $(TOP_RTL) tb/nrt_tb.sv model/nrt_model_pkg.sv \
  $(wildcard tb/models/*.sv),))
$(ECO1)/src.done: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	$(foreach patch,$(ECO1_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(patch) &&) true
	touch $@

.PHONY: eco1-src synth-eco1
eco1-src: $(ECO1)/src.done

# synthesis of the patched RTL, as for the top
ECO1_NETLIST := $(ECO1)/synth/nrt_top.v
$(eval $(call content_stamp,$(ECO1)/stamps/synth,$(ECO1_RTL_PATCHES) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(SHARD_VIEWS)/nrt_shard_slow.lib,'$(SYNTH_VT_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_EFFORT)' '$(SYNTH_LEAK_PRICE)'))
$(ECO1)/stamps/synth: $(ECO1)/src.done
$(ECO1_NETLIST): $(ECO1)/stamps/synth | $(TOP_SHARD_LEF)
	$(call synthesize,nrt_top,$(ECO1_RTL),$(TOP_SDC),$(ECO1)/synth,nrt_shard,$(TOP_MACRO_LIBS),$(KIT_TECH_LEF) $(TOP_MACRO_LEFS))
synth-eco1: $(ECO1_NETLIST)

# The functional patch: the cones of the registers that the change touches, from the new netlist, cut
# where release 1.0's routed netlist has the same net
ECO1_RESULTS := $(TOP_ORFS)/results/asap7/nrt_top/eco1
ECO1_PATCH := $(ECO1)/patch/patch.tcl
ECO1_PATCH_LIBS = $(filter-out %_SEQ_LVT_SS_nldm_220123.lib,$(SYNTH_VT_LIBS)) \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(TOP_MACRO_LIBS)
$(eval $(call content_stamp,$(ECO1)/stamps/patch,$(TOP_RESULTS)/6_final.v $(ECO1_NETLIST) flow/nrt_top_eco1/patch.py,))
$(ECO1)/stamps/patch: $(TOP)/gds.done $(ECO1_NETLIST)
$(ECO1_PATCH): $(ECO1)/stamps/patch
	@mkdir -p $(@D)
	python3 flow/nrt_top_eco1/patch.py --base $(TOP_RESULTS)/6_final.v --new $(ECO1_NETLIST) \
	  --libs $(ECO1_PATCH_LIBS) --tcl $@ --report $(ECO1)/patch/patch.rpt

# The ECO on release 1.0's final database, into the fill stage of the flow's variant eco1
ORFS_ECO1 = $(ORFS_TOP) FLOW_VARIANT=eco1
$(eval $(call content_stamp,$(ECO1)/stamps/eco,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO1_PATCH) \
  $(TOP)/flow.sdc flow/nrt_top/config.mk flow/nrt_top_eco1/eco.tcl flow/nrt_top_eco1/clock_chains.tcl $(TOP_SHARD_TIMING),'$(FLOW_DONT_USE)'))
$(ECO1)/stamps/eco: $(ECO1_PATCH)
$(ECO1)/eco.done: $(ECO1)/stamps/eco
	@mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_base.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	NRT_PATCH=$(abspath $(ECO1_PATCH)) $(ORFS_ECO1) run RUN_SCRIPT=$(NRT_ROOT)/flow/nrt_top_eco1/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco1
	touch $@

# final database, DEF, netlist and report, and the GDS with the shard's layout merged
$(eval $(call content_stamp,$(ECO1)/stamps/gds,$(ECO1_RESULTS)/6_1_fill.odb $(SHARD_GDS) flow/nrt_top/config.mk \
  flow/nrt_top/final_report.tcl,'$(FLOW_DONT_USE)'))
$(ECO1)/stamps/gds: $(ECO1)/eco.done
$(ECO1)/gds.done: $(ECO1)/stamps/gds
	$(ORFS_ECO1) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: patch-eco1 eco1 gds-eco1
patch-eco1: $(ECO1_PATCH)
eco1: $(ECO1)/eco.done
gds-eco1: $(ECO1)/gds.done

# the removed cells as exceptions of the frozen check, in the ECO's sign-off configuration
.PHONY: frozen-eco1
frozen-eco1: $(ECO1_PATCH)
	python3 flow/nrt_top_eco1/frozen_except.py --patch $(ECO1_PATCH) --toml signoff/nrt_top_eco1.toml

# picture of the ECO's cells on the floorplan, for the run record
ECO1_NEW_CELLS := eco1_[0-9]* eco1_inv* eco1_tie* u_registers.capture* u_header.entry_egress* u_header.interface_error_egress*
.PHONY: picture-eco1
picture-eco1: $(ECO1)/nrt_top_eco1.png
$(ECO1)/nrt_top_eco1.png: $(ECO1)/gds.done flow/nrt_top_eco1/picture.py
	python3 flow/nrt_top_eco1/picture.py --def $(ECO1_RESULTS)/6_final.def \
	  --lefs $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(KIT_DIR)/lef/fakeram_256x64.lef $(SHARD_ABSTRACT_LEF) --new $(ECO1_NEW_CELLS) --out $@

# picture of the routed top of release 1.1, about 800 pixels wide, as for release 1.0
.PHONY: picture-final-eco1
picture-final-eco1: $(ECO1)/nrt_top.png
$(ECO1)/nrt_top.png: $(ECO1)/gds.done flow/nrt_top/picture.tcl
	cd $(ECO1) && QT_QPA_PLATFORM=offscreen NRT_DEF=$(ECO1_RESULTS)/6_final.def NRT_IMAGE=$@ NRT_RESOLUTION=0.51 \
	NRT_LEFS='$(TOP_PICTURE_LEFS)' openroad -no_init -exit $(NRT_ROOT)/flow/nrt_top/picture.tcl > $(ECO1)/picture_final.log 2>&1
