# Top level from synthesis to GDS, included by the Makefile. Each stage starts from the
# database that the stage before it saved, and runs again only when its inputs change.

TOP := $(BUILD)/top
TOP_RTL := rtl/nrt_pkg.sv $(filter-out rtl/nrt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/nrt_top.func.sdc
TOP_NETLIST := $(TOP)/synth/nrt_top.v
TOP_CONFIG := $(NRT_ROOT)/flow/nrt_top/config.mk
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/nrt_top/base

# The shard's abstract; another folder with the same files can stand in for it.
SHARD_VIEWS ?= $(SHARD_ABSTRACT)
TOP_VIEWS = $(abspath $(SHARD_VIEWS))
TOP_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram_256x64.lib $(TOP_VIEWS)/nrt_shard_slow.lib
TOP_MACRO_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_SHARD_LEF)

# The abstract's obstructions cover its own pins; the top routes to them through a copy with windows.
TOP_SHARD_LEF := $(TOP)/shard_lef/nrt_shard.lef
$(TOP_SHARD_LEF): $(SHARD_VIEWS)/nrt_shard.lef flow/nrt_top/shard_lef.tcl
	@mkdir -p $(@D)
	tclsh flow/nrt_top/shard_lef.tcl $< $@

# The routed shard's layout, merged into the top's GDS
SHARD_GDS ?= $(SHARD_FINAL).gds

# router options of the top's own
include tools/top.mk

ORFS_TOP = $(call orfs,$(TOP_CONFIG),$(TOP_ORFS),TOP_NETLIST=$(TOP_NETLIST) SHARD_VIEWS=$(abspath $(SHARD_VIEWS)) \
           TOP_SHARD_LEF=$(TOP_SHARD_LEF) \
           TOP_FLOW_SDC=$(TOP)/flow.sdc SHARD_GDS=$(abspath $(SHARD_GDS)) CTS_ARGS='$(TOP_CTS_ARGS)' $(TOP_GRADE_VARS))

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/nrt_top/,plan.tcl floorplan.tcl pin_order.tcl pins.tcl \
                         scan_swap.tcl place_instances.tcl port_regions.tcl pdn.tcl)

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top gds-top picture-top pin-order-top \
        report-top clean-top

# Synthesis, with the shard a black box timed by its abstract. A grade synthesizes the patched copy of
# the RTL (TOP_SOURCES), made by TOP_SOURCES_DONE from rtl/ and TOP_RTL_PATCHES.
TOP_SOURCES ?= $(TOP_RTL)
$(eval $(call content_stamp,$(TOP)/stamps/synth,$(TOP_RTL) $(TOP_RTL_PATCHES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(SHARD_VIEWS)/nrt_shard_slow.lib,'$(SYNTH_VT_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_EFFORT)' '$(SYNTH_LEAK_PRICE)' $(if $(RTL_DEFINES),'defines $(RTL_DEFINES)')))
$(TOP)/stamps/synth: $(TOP_SOURCES_DONE)
$(TOP_NETLIST): $(TOP)/stamps/synth | $(TOP_SHARD_LEF)
	$(call synthesize,nrt_top,$(TOP_SOURCES),$(TOP_SDC),$(TOP)/synth,nrt_shard,$(TOP_MACRO_LIBS),$(KIT_TECH_LEF) $(TOP_MACRO_LEFS))
# The stock synthesis step reads the shard's views of both corners of the flow.
$(TOP)/synth.done: $(TOP_NETLIST) $(TOP)/flow.sdc $(TOP_SHARD_LEF) $(SHARD_VIEWS)/nrt_shard_slow.lib $(SHARD_VIEWS)/nrt_shard_fast.lib
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP)/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth
	touch $@
synth-top: $(TOP)/synth.done

# The layout steps time scan_en as a free input, so that hold repair also covers the scan paths into SI,
# and add the shift mode's hold check on the reset pins (flow_hold.sdc). Sign-off holds scan_en low in
# the functional mode and high in shift.
$(TOP)/flow.sdc: $(TOP_SDC) flow/nrt_top/flow_hold.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_case_analysis 0 \[get_ports scan_en\]' -e '^set_false_path -hold -from \[get_ports rst_' \
	  -e '^set_max_delay .* -from \[get_ports rst_' $< \
	  | cat - flow/nrt_top/flow_hold.sdc > $@

# The layout stages time the shards by their slow and fast views, and the tree and the ECO balance them
# by the insertion beside the views, so these are inputs of every stage from the floorplan on.
TOP_SHARD_TIMING := $(SHARD_VIEWS)/nrt_shard_slow.lib $(SHARD_VIEWS)/nrt_shard_fast.lib \
                    $(SHARD_VIEWS)/nrt_shard_slow.insertion

# floorplan: outline from the shard abstract, pins, shards and memories, port regions, taps, grid
$(eval $(call content_stamp,$(TOP)/stamps/floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
  flow/nrt_top/config.mk $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SHARD_LEF) $(TOP_SHARD_TIMING),'$(FLOW_DONT_USE)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(TOP)/stamps/floorplan: $(TOP)/synth.done $(TOP_SHARD_LEF) $(TOP_SHARD_TIMING)
$(TOP)/floorplan.done: $(TOP)/stamps/floorplan
	$(ORFS_TOP) do-floorplan
	touch $@
floorplan-top: $(TOP)/floorplan.done

# placement: global, port buffers and repair, detailed
$(eval $(call content_stamp,$(TOP)/stamps/place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  flow/nrt_top/config.mk flow/nrt_top/scan_stitch.tcl flow/nrt_top/place_repair.tcl flow/nrt_top/spares.tcl $(TOP_SHARD_TIMING),'$(FLOW_DONT_USE)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(TOP)/stamps/place: $(TOP)/floorplan.done
$(TOP)/place.done: $(TOP)/stamps/place
	$(ORFS_TOP) do-place
	touch $@
place-top: $(TOP)/place.done picture-top report-top

# clock tree: the memories hung on the register tree, and repair at both corners against it
TOP_CTS_SCRIPTS := $(addprefix flow/nrt_top/,cts_prepare.tcl cts_repair.tcl)
$(eval $(call content_stamp,$(TOP)/stamps/cts,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP)/flow.sdc \
  flow/nrt_top/config.mk $(TOP_CTS_SCRIPTS) $(TOP_SHARD_TIMING),'$(FLOW_DONT_USE)' '$(TOP_CTS_ARGS)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(TOP)/stamps/cts: $(TOP)/place.done
$(TOP)/cts.done: $(TOP)/stamps/cts
	$(ORFS_TOP) do-cts
	touch $@
cts-top: $(TOP)/cts.done $(TOP)/cts.clock

# clock arrival at registers, shards and memories, and the scan enable's tree
TOP_CLOCK_REPORT = NRT_DB=$(1) NRT_SDC=$(TOP)/flow.sdc NRT_REPORT=$(2) NRT_KIT=$(KIT_DIR) NRT_VIEWS=$(TOP_VIEWS) \
                   NRT_MACRO_LEFS='$(TOP_MACRO_LEFS)' $(3) $(PNR_RUN) -log $(2).log flow/nrt_top/clock_report.tcl
$(TOP)/cts.clock: $(TOP)/cts.done flow/nrt_top/clock_report.tcl
	$(call TOP_CLOCK_REPORT,$(TOP_RESULTS)/4_cts.odb,$@)

# global and detailed routing, M2 to M7, and fillers
$(eval $(call content_stamp,$(TOP)/stamps/route,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/nrt_top/config.mk flow/nrt_top/route_settings.tcl $(TOP_SHARD_TIMING),\
  '$(FLOW_DONT_USE)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(TOP)/stamps/route: $(TOP)/cts.done
$(TOP)/route.done: $(TOP)/stamps/route
	$(ORFS_TOP) do-route
	touch $@
route-top: $(TOP)/route.done

# ECO on the routed database: repair on extracted parasitics, routed again, into the final stage's input
$(eval $(call content_stamp,$(TOP)/stamps/eco,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP)/flow.sdc \
  flow/nrt_top/config.mk flow/nrt_top/eco.tcl flow/nrt_top/shard_clock.tcl $(TOP_SHARD_TIMING),'$(FLOW_DONT_USE)' $(if $(TOP_GRADE_VARS),'$(TOP_GRADE_VARS)')))
$(TOP)/stamps/eco: $(TOP)/route.done
$(TOP)/eco.done: $(TOP)/stamps/eco
	$(ORFS_TOP) run RUN_SCRIPT=$(NRT_ROOT)/flow/nrt_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@
eco-top: $(TOP)/eco.done

# final database, DEF, netlist and report, and the GDS with the shard's layout merged
$(eval $(call content_stamp,$(TOP)/stamps/gds,$(TOP_RESULTS)/6_1_fill.odb $(SHARD_GDS) flow/nrt_top/config.mk \
  flow/nrt_top/final_report.tcl,'$(FLOW_DONT_USE)'))
$(TOP)/stamps/gds: $(TOP)/eco.done
$(TOP)/gds.done: $(TOP)/stamps/gds
	$(ORFS_TOP) do-6_final.sdc do-6_report do-gds
	touch $@
gds-top: $(TOP)/gds.done

# picture of the placed top, drawn by OpenROAD from a DEF
picture-top: $(TOP)/nrt_top_place.png
$(TOP)/nrt_top_place.def: $(TOP)/place.done
	NRT_ODB=$(TOP_RESULTS)/3_place.odb NRT_DEF=$@ $(PNR_RUN) -log $(TOP)/write_def.log flow/nrt_top/write_def.tcl
$(TOP)/nrt_top_place.png: $(TOP)/nrt_top_place.def
	cd $(TOP) && QT_QPA_PLATFORM=offscreen NRT_DEF=$< NRT_IMAGE=$@ \
	NRT_LEFS='$(KIT_TECH_LEF) $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)' \
	openroad -no_init -exit $(NRT_ROOT)/flow/nrt_top/picture.tcl > $(TOP)/picture.log 2>&1

# picture of the routed top, about 800 pixels wide
TOP_PICTURE_LEFS = $(KIT_TECH_LEF) $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)
.PHONY: picture-final-top
picture-final-top: $(TOP)/nrt_top.png
$(TOP)/nrt_top.png: $(TOP)/gds.done flow/nrt_top/picture.tcl
	cd $(TOP) && QT_QPA_PLATFORM=offscreen NRT_DEF=$(TOP_RESULTS)/6_final.def NRT_IMAGE=$@ NRT_RESOLUTION=0.51 \
	NRT_LEFS='$(TOP_PICTURE_LEFS)' openroad -no_init -exit $(NRT_ROOT)/flow/nrt_top/picture.tcl > $(TOP)/picture_final.log 2>&1

# the pipe pin orders as placed, for doc/pin_order.rst
pin-order-top: $(TOP)/floorplan.done
	NRT_ODB=$(TOP_RESULTS)/2_floorplan.odb NRT_DOC=$(NRT_ROOT)/doc/pin_order.rst \
	$(PNR_RUN) -log $(TOP)/pin_order.log flow/nrt_top/write_pin_order.tcl

# bump points of sign-off's drop analysis, from the grid of the floorplan, into the level's configuration
TOP_POWER_CONFIG ?= signoff/nrt_top.toml
.PHONY: power-sources-top
power-sources-top: $(TOP)/floorplan.done
	NRT_DB=$(TOP_RESULTS)/2_floorplan.odb NRT_TOML=$(NRT_ROOT)/$(TOP_POWER_CONFIG) NRT_KIT=$(KIT_DIR) \
	NRT_LEFS='$(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_MACRO_LEFS)' \
	$(PNR_RUN) -log $(TOP)/power_sources.log flow/nrt_top/power_sources.tcl

clean-top:
	rm -rf $(TOP)

# figures of the placed top at the slow corner
report-top: $(TOP)/place.done
	NRT_DB=$(TOP_RESULTS)/3_place.odb NRT_SDC=$(NRT_ROOT)/$(TOP_SDC) NRT_KIT=$(KIT_DIR) NRT_REPORT=$(TOP)/place.rpt \
	NRT_MACRO_LIBS='$(TOP_MACRO_LIBS)' NRT_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	$(PNR_RUN) -log $(TOP)/report.log flow/nrt_top/report.tcl
	cat $(TOP)/place.rpt
