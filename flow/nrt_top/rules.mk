# Top level from synthesis through placement, included by the Makefile. Each stage starts from the
# database that the stage before it saved, and runs again only when its inputs change.

TOP := $(BUILD)/top
TOP_RTL := rtl/nrt_pkg.sv $(filter-out rtl/nrt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/nrt_top.func.sdc
TOP_NETLIST := $(TOP)/synth/nrt_top.v
TOP_CONFIG := $(NRT_ROOT)/flow/nrt_top/config.mk
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/nrt_top/base

# The shard's abstract; another folder with the same files can stand in for it.
SHARD_VIEWS ?= $(SHARD_ABSTRACT)
TOP_VIEWS = $(abspath $(SHARD_VIEWS))
TOP_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram_256x64.lib $(TOP_VIEWS)/nrt_shard_slow.lib
TOP_MACRO_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_VIEWS)/nrt_shard.lef

ORFS_TOP = $(call orfs,$(TOP_CONFIG),$(TOP_ORFS),TOP_NETLIST=$(TOP_NETLIST) SHARD_VIEWS=$(abspath $(SHARD_VIEWS)))

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/nrt_top/,plan.tcl floorplan.tcl pin_order.tcl pins.tcl \
                         place_instances.tcl port_regions.tcl pdn.tcl)

.PHONY: synth-top floorplan-top place-top picture-top pin-order-top report-top clean-top

# synthesis, with the shard a black box timed by its abstract
$(eval $(call content_stamp,$(TOP)/stamps/synth,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(SHARD_VIEWS)/nrt_shard_slow.lib,'$(SYNTH_VT_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_EFFORT)' '$(SYNTH_LEAK_PRICE)'))
$(TOP_NETLIST): $(TOP)/stamps/synth
	$(call synthesize,nrt_top,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,nrt_shard,$(TOP_MACRO_LIBS),$(KIT_TECH_LEF) $(TOP_MACRO_LEFS))
$(TOP)/synth.done: $(TOP_NETLIST)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth
	touch $@
synth-top: $(TOP)/synth.done

# floorplan: outline from the shard abstract, pins, shards and memories, port regions, taps, grid
$(eval $(call content_stamp,$(TOP)/stamps/floorplan,$(TOP_RESULTS)/1_synth.odb flow/nrt_top/config.mk \
  $(TOP_FLOORPLAN_SCRIPTS) $(SHARD_VIEWS)/nrt_shard.lef,'$(FLOW_DONT_USE)'))
$(TOP)/stamps/floorplan: $(TOP)/synth.done
$(TOP)/floorplan.done: $(TOP)/stamps/floorplan
	$(ORFS_TOP) do-floorplan
	touch $@
floorplan-top: $(TOP)/floorplan.done

# placement: global, port buffers and repair, detailed
$(eval $(call content_stamp,$(TOP)/stamps/place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  flow/nrt_top/config.mk flow/nrt_top/place_repair.tcl,'$(FLOW_DONT_USE)'))
$(TOP)/stamps/place: $(TOP)/floorplan.done
$(TOP)/place.done: $(TOP)/stamps/place
	$(ORFS_TOP) do-place
	touch $@
place-top: $(TOP)/place.done picture-top report-top

# picture of the placed top, drawn by OpenROAD from a DEF
picture-top: $(TOP)/nrt_top_place.png
$(TOP)/nrt_top_place.def: $(TOP)/place.done
	NRT_ODB=$(TOP_RESULTS)/3_place.odb NRT_DEF=$@ $(PNR_RUN) -log $(TOP)/write_def.log flow/nrt_top/write_def.tcl
$(TOP)/nrt_top_place.png: $(TOP)/nrt_top_place.def
	cd $(TOP) && QT_QPA_PLATFORM=offscreen NRT_DEF=$< NRT_IMAGE=$@ \
	NRT_LEFS='$(KIT_TECH_LEF) $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)' \
	openroad -no_init -exit $(NRT_ROOT)/flow/nrt_top/picture.tcl > $(TOP)/picture.log 2>&1

# the pipe pin orders as placed, for doc/pin_order.rst
pin-order-top: $(TOP)/floorplan.done
	NRT_ODB=$(TOP_RESULTS)/2_floorplan.odb NRT_DOC=$(NRT_ROOT)/doc/pin_order.rst \
	$(PNR_RUN) -log $(TOP)/pin_order.log flow/nrt_top/write_pin_order.tcl

clean-top:
	rm -rf $(TOP)

# figures of the placed top at the slow corner
report-top: $(TOP)/place.done
	NRT_DB=$(TOP_RESULTS)/3_place.odb NRT_SDC=$(NRT_ROOT)/$(TOP_SDC) NRT_KIT=$(KIT_DIR) NRT_REPORT=$(TOP)/place.rpt \
	NRT_MACRO_LIBS='$(TOP_MACRO_LIBS)' NRT_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	$(PNR_RUN) -log $(TOP)/report.log flow/nrt_top/report.tcl
	cat $(TOP)/place.rpt
