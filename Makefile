# Ucluelet-NRT build: synthesis and layout of the shard partition and the top
#
# Every stage starts from the saved result of the stage before. A stage runs
# again only when the content of one of its inputs changes: each keeps a list
# of its inputs' checksums and settings, which is rewritten only when it
# differs, and the stage depends on that list alone.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

NRT_ROOT := $(CURDIR)
BUILD := $(NRT_ROOT)/build

# A speed grade or a derivative builds its levels with the same rules into a folder of its own: make
# NRT_GRADE=1150 ... takes the settings of flow/grade_1150.mk, make NRT_GRADE=4k ... those of
# flow/derivative_4k.mk, and the 1.06 GHz block is the default.
NRT_GRADE ?=
ifneq ($(NRT_GRADE),)
include $(firstword $(wildcard flow/grade_$(NRT_GRADE).mk flow/derivative_$(NRT_GRADE).mk) flow/grade_$(NRT_GRADE).mk)
endif
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# tools, their options and the synthesis recipe
include tools/tools.mk

.PHONY: all ci
all: place-shard

# ---------------------------------------------------------------------------
# Helpers, shared with the top level's rules in flow/nrt_top/rules.mk, which
# can also use synthesize (tools/tools.mk), the KIT_ paths, SHARD_NETLIST, the
# shard's abstract (SHARD_ABSTRACT_LEF and SHARD_ABSTRACT_LIBS, one Liberty
# file a corner) and add its own landing targets to CI_TARGETS.

# $(call content_stamp,STAMP,FILES,SETTINGS): STAMP changes only when the
# checksum of one of FILES, the SETTINGS text or the thread count changes.
# Its list is written to a file of the shell's own, so that make runs side by side can check one stamp.
# Placement and repair give another result at another thread count.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); printf '%s\n' $(3) 'threads $(THREADS)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; echo "inputs changed: $$(notdir $$@)"; fi
endef

# The flow's own cell restrictions, with the flops that have no scan twin.
# They go on the command line because the platform overrides the design's.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# $(call orfs,CONFIG,WORK_HOME,VARIABLES): the stock flow's make for a level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
       FLOW_HOME=$(FLOW_HOME) NRT_ROOT=$(NRT_ROOT) $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(3)

# ---------------------------------------------------------------------------
# Shard partition

SHARD := $(BUILD)/shard
SHARD_RTL := rtl/nrt_pkg.sv rtl/nrt_clock_gate.sv rtl/nrt_ram_256x128.sv rtl/nrt_station.sv \
             rtl/nrt_shard_lookup.sv rtl/nrt_shard_command.sv rtl/nrt_shard.sv
SHARD_SDC ?= constraints/nrt_shard.func.sdc
SHARD_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib
SHARD_MACRO_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef
SHARD_NETLIST := $(SHARD)/synth/nrt_shard.v

# Outline, in multiples of 8.64 um. The first placement at 190.08 x 138.24
# filled 45.4%; at 120.96 tall the cells, taps and memories fill 52%.
SHARD_WIDTH ?= 190.08
SHARD_HEIGHT ?= 120.96

SHARD_CONFIG := $(NRT_ROOT)/flow/nrt_shard/config.mk
SHARD_ORFS := $(SHARD)/orfs
SHARD_RESULTS := $(SHARD_ORFS)/results/asap7/nrt_shard/base
# Slack that timing repair keeps in hand from the clock tree on, in ps. The
# hold margin covers the gap between the flow's timing and sign-off's.
SHARD_SETUP_MARGIN ?= 10
SHARD_HOLD_MARGIN ?= 20

SHARD_ORFS_VARS = SHARD_NETLIST=$(SHARD_NETLIST) SHARD_WIDTH=$(SHARD_WIDTH) SHARD_HEIGHT=$(SHARD_HEIGHT) \
                  CTS_ARGS='$(SHARD_CTS_ARGS)' SETUP_SLACK_MARGIN=$(SHARD_SETUP_MARGIN) \
                  HOLD_SLACK_MARGIN=$(SHARD_HOLD_MARGIN) $(SHARD_GRADE_VARS)
ORFS_SHARD = $(call orfs,$(SHARD_CONFIG),$(SHARD_ORFS),$(SHARD_ORFS_VARS))

SHARD_FLOORPLAN_SCRIPTS := $(addprefix flow/nrt_shard/,macro_place.tcl pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl)
SHARD_PLACE_SCRIPTS := $(addprefix flow/nrt_shard/,place_settings.tcl scan_stitch.tcl)

.PHONY: synth-shard floorplan-shard gplace-shard place-shard report-shard ci-shard cts-shard route-shard \
        eco-shard gds-shard

# synthesis
$(eval $(call content_stamp,$(SHARD)/stamps/synth,$(SHARD_RTL) $(SHARD_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
  '$(SYNTH_VT_LIBS)' '$(SYNTH_DONT_USE)' '$(SYNTH_EFFORT)' '$(SYNTH_LEAK_PRICE)' $(if $(RTL_DEFINES),'defines $(RTL_DEFINES)')))
$(SHARD_NETLIST): $(SHARD)/stamps/synth
	$(call synthesize,nrt_shard,$(SHARD_RTL),$(SHARD_SDC),$(SHARD)/synth,,$(SHARD_MACRO_LIBS),$(KIT_TECH_LEF) $(SHARD_MACRO_LEFS))
synth-shard: $(SHARD_NETLIST)

# floorplan: outline, memories, pins, taps, scan flops and power grid
$(eval $(call content_stamp,$(SHARD)/stamps/floorplan,$(SHARD_NETLIST) $(SHARD_SDC) flow/nrt_shard/config.mk \
  $(SHARD_FLOORPLAN_SCRIPTS),'$(SHARD_WIDTH) x $(SHARD_HEIGHT)' '$(FLOW_DONT_USE)'))
$(SHARD)/stamps/floorplan: $(SHARD_NETLIST)
$(SHARD)/floorplan.done: $(SHARD)/stamps/floorplan
	@mkdir -p $(SHARD_RESULTS)
	cp $(SHARD_NETLIST) $(SHARD_RESULTS)/1_2_yosys.v
	cp $(SHARD_SDC) $(SHARD_RESULTS)/1_2_yosys.sdc
	$(ORFS_SHARD) do-1_synth do-floorplan
	touch $@
floorplan-shard: $(SHARD)/floorplan.done

# global placement, with the scan chains stitched by location
$(eval $(call content_stamp,$(SHARD)/stamps/gplace,$(SHARD_RESULTS)/2_floorplan.odb $(SHARD_RESULTS)/2_floorplan.sdc \
  flow/nrt_shard/config.mk $(SHARD_PLACE_SCRIPTS),'$(FLOW_DONT_USE)'))
$(SHARD)/stamps/gplace: $(SHARD)/floorplan.done
$(SHARD)/gplace.done: $(SHARD)/stamps/gplace
	$(ORFS_SHARD) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
gplace-shard: $(SHARD)/gplace.done

# repair and detailed placement
$(eval $(call content_stamp,$(SHARD)/stamps/place,$(SHARD_RESULTS)/3_3_place_gp.odb flow/nrt_shard/config.mk,\
  '$(FLOW_DONT_USE)'))
$(SHARD)/stamps/place: $(SHARD)/gplace.done
$(SHARD)/place.done: $(SHARD)/stamps/place
	$(ORFS_SHARD) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@
place-shard: $(SHARD)/place.done $(SHARD)/place.figures

# clock tree, the memories on a branch of their own, and repair against it
SHARD_CTS_SCRIPTS := $(addprefix flow/nrt_shard/,cts_prepare.tcl cts_repair.tcl)
$(eval $(call content_stamp,$(SHARD)/stamps/cts,$(SHARD_RESULTS)/3_place.odb $(SHARD_RESULTS)/3_place.sdc \
  flow/nrt_shard/config.mk $(SHARD_CTS_SCRIPTS) $(SHARD_SDC),'$(FLOW_DONT_USE)' '$(SHARD_CTS_ARGS)' \
  '$(SHARD_SETUP_MARGIN) $(SHARD_HOLD_MARGIN)'))
$(SHARD)/stamps/cts: $(SHARD)/place.done
$(SHARD)/cts.done: $(SHARD)/stamps/cts
	$(ORFS_SHARD) do-4_1_cts do-4_cts
	touch $@
cts-shard: $(SHARD)/cts.done $(SHARD)/cts.clock

# Clock arrival at the port registers, and the scan enable's tree
SHARD_CLOCK_REPORT = NRT_DB=$(1) NRT_SDC=$(NRT_ROOT)/$(SHARD_SDC) NRT_REPORT=$(2) NRT_KIT=$(KIT_DIR) \
                     NRT_MACRO_LIBS='$(SHARD_MACRO_LIBS)' NRT_MACRO_LEFS='$(SHARD_MACRO_LEFS)' $(3) \
                     $(PNR_RUN) -log $(2).clock.log flow/nrt_shard/clock_report.tcl
$(SHARD)/cts.clock: $(SHARD)/cts.done flow/nrt_shard/clock_report.tcl $(SHARD_SDC)
	$(call SHARD_CLOCK_REPORT,$(SHARD_RESULTS)/4_cts.odb,$(SHARD)/cts)

# global and detailed routing, M2 to M6
$(eval $(call content_stamp,$(SHARD)/stamps/route,$(SHARD_RESULTS)/4_cts.odb $(SHARD_RESULTS)/4_cts.sdc \
  flow/nrt_shard/config.mk flow/nrt_shard/route_settings.tcl,'$(FLOW_DONT_USE)' \
  '$(SHARD_SETUP_MARGIN) $(SHARD_HOLD_MARGIN)'))
$(SHARD)/stamps/route: $(SHARD)/cts.done
$(SHARD)/route.done: $(SHARD)/stamps/route
	$(ORFS_SHARD) do-5_1_grt do-5_2_route
	touch $@
route-shard: $(SHARD)/route.done

# ECO round on the routed database. The fill and final stages then run in
# the flow's variant eco, which starts from the ECO's database.
SHARD_ECO := $(SHARD_ORFS)/results/asap7/nrt_shard/eco
ORFS_SHARD_ECO = $(call orfs,$(SHARD_CONFIG),$(SHARD_ORFS),$(SHARD_ORFS_VARS) FLOW_VARIANT=eco)
$(eval $(call content_stamp,$(SHARD)/stamps/eco,$(SHARD_RESULTS)/5_2_route.odb flow/nrt_shard/eco.tcl \
  flow/nrt_shard/route_settings.tcl $(SHARD_SDC),'$(FLOW_DONT_USE)' '$(SHARD_SETUP_MARGIN) $(SHARD_HOLD_MARGIN)'))
$(SHARD)/stamps/eco: $(SHARD)/route.done
$(SHARD)/eco.done: $(SHARD)/stamps/eco
	@mkdir -p $(SHARD_ECO)
	NRT_DB=$(SHARD_RESULTS)/5_2_route.odb NRT_SDC=$(NRT_ROOT)/$(SHARD_SDC) NRT_OUT=$(SHARD_ECO) NRT_KIT=$(KIT_DIR) \
	NRT_MACRO_LIBS='$(SHARD_MACRO_LIBS)' NRT_MACRO_LEFS='$(SHARD_MACRO_LEFS)' NRT_DONT_USE='$(FLOW_DONT_USE)' \
	NRT_ROUTE_SETTINGS=$(NRT_ROOT)/flow/nrt_shard/route_settings.tcl \
	NRT_SETUP_MARGIN=$(SHARD_SETUP_MARGIN) NRT_HOLD_MARGIN=$(SHARD_HOLD_MARGIN) \
	$(PNR_RUN) -log $(SHARD)/eco.log flow/nrt_shard/eco.tcl
	touch $@
eco-shard: $(SHARD)/eco.done

# Fillers, the final report with the final DEF next to the database, and the
# GDS, from the ECO's database
SHARD_FINAL := $(SHARD_ECO)/6_final
$(SHARD)/gds.done: $(SHARD)/eco.done
	$(ORFS_SHARD_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	  do-6_report do-gds
	touch $@
gds-shard: $(SHARD)/gds.done $(SHARD)/final.clock
$(SHARD)/final.clock: $(SHARD)/gds.done flow/nrt_shard/clock_report.tcl $(SHARD_SDC)
	$(call SHARD_CLOCK_REPORT,$(SHARD_FINAL).odb,$(SHARD)/final,NRT_ROUTED=1)

# picture of the routed shard, drawn by OpenROAD from the final DEF
.PHONY: picture-shard
picture-shard: $(SHARD)/nrt_shard.png
$(SHARD)/nrt_shard.png: $(SHARD)/gds.done flow/nrt_shard/picture.tcl
	NRT_KIT=$(KIT_DIR) NRT_MACRO_LEFS='$(SHARD_MACRO_LEFS)' NRT_DEF=$(SHARD_FINAL).def NRT_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_init -exit $(NRT_ROOT)/flow/nrt_shard/picture.tcl \
	  > $(SHARD)/picture.log 2>&1

# Figures and checks of a placed database: cells, utilization, slack at the
# slow corner, and the checks that the landing needs.
SHARD_CHECK = NRT_DB=$(1) NRT_SDC=$(NRT_ROOT)/$(SHARD_SDC) NRT_REPORT=$(2) NRT_DEF=$(2).def NRT_KIT=$(KIT_DIR) \
              NRT_MACRO_LIBS='$(SHARD_MACRO_LIBS)' NRT_MACRO_LEFS='$(SHARD_MACRO_LEFS)' \
              $(PNR_RUN) -log $(2).log flow/nrt_shard/check.tcl
report-shard: $(SHARD)/place.figures
$(SHARD)/place.figures: $(SHARD)/place.done flow/nrt_shard/check.tcl $(SHARD_SDC)
	$(call SHARD_CHECK,$(SHARD_RESULTS)/3_place.odb,$(SHARD)/place)

# The landing's run: synthesis through global placement, its checks, and the
# equivalence of that netlist with the RTL (scan enable held low, scan outputs
# left out, since the RTL ties them low and the layout stitches them).
ci-shard: $(SHARD)/gplace.figures equiv-shard
$(SHARD)/gplace.figures $(SHARD)/gplace.v &: $(SHARD)/gplace.done flow/nrt_shard/check.tcl $(SHARD_SDC)
	NRT_GLOBAL=1 NRT_EQ_VERILOG=$(SHARD)/gplace.v $(call SHARD_CHECK,$(SHARD_RESULTS)/3_3_place_gp.odb,$(SHARD)/gplace)

# early sign-off of the constraints and taps on the globally placed shard
SHARD_SIGNOFF_CONFIG ?= signoff/nrt_shard.toml
.PHONY: early-shard
early-shard: $(SHARD)/gplace.figures
	signoff run $(SHARD_SIGNOFF_CONFIG) --early $(SHARD)/gplace.def

SHARD_EQUIV = $(EQUIV_RUN) nrt_shard '$(SHARD_RTL)' $(1) $(2) '$(SYNTH_VT_LIBS) $(SHARD_MACRO_LIBS)' \
              '$(SHARD)/synth/stages' 'clk_core' $(3)
.PHONY: equiv-shard equiv-shard-synth
equiv-shard: $(SHARD)/gplace.v
	$(call SHARD_EQUIV,$(SHARD)/gplace.v,$(SHARD)/equiv,'scan_en=0' 'scan_out')
equiv-shard-synth: $(SHARD_NETLIST)
	$(call SHARD_EQUIV,$(SHARD_NETLIST),$(SHARD)/equiv_synth)

# Timing and layout abstract for the top, from the routed shard: one session
# a corner
SHARD_ABSTRACT_DB ?= $(SHARD_FINAL).odb
SHARD_ABSTRACT := $(SHARD)/abstract
SHARD_ABSTRACT_LEF := $(SHARD_ABSTRACT)/nrt_shard.lef
SHARD_ABSTRACT_LIBS := $(foreach corner,slow typical fast,$(SHARD_ABSTRACT)/nrt_shard_$(corner).lib)
.PHONY: abstract-shard
abstract-shard: $(SHARD_ABSTRACT_LEF) $(SHARD_ABSTRACT_LIBS)
$(SHARD_ABSTRACT)/view.sdc: $(SHARD_SDC) $(SHARD)/gds.done
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SHARD_SDC) > $@
$(SHARD_ABSTRACT)/nrt_shard_%.lib: $(SHARD)/gds.done $(SHARD_ABSTRACT)/view.sdc flow/nrt_shard/abstract.tcl
	NRT_DB=$(SHARD_ABSTRACT_DB) NRT_SDC=$(SHARD_ABSTRACT)/view.sdc NRT_KIT=$(KIT_DIR) NRT_CORNER=$* \
	NRT_MACRO_LIBS='$(SHARD_MACRO_LIBS)' NRT_MACRO_LEFS='$(SHARD_MACRO_LEFS)' NRT_OUT=$(SHARD_ABSTRACT) \
	$(PNR_RUN) -log $(SHARD_ABSTRACT)/$*.log flow/nrt_shard/abstract.tcl
$(SHARD_ABSTRACT_LEF) $(SHARD_ABSTRACT)/nrt_shard_slow.insertion: $(SHARD_ABSTRACT)/nrt_shard_slow.lib

.PHONY: clean-shard
clean-shard:
	rm -rf $(SHARD)

# ---------------------------------------------------------------------------
# Top level, whose rules add to CI_TARGETS and use the shard's abstract

CI_TARGETS := ci-shard early-shard
-include flow/nrt_top/rules.mk
-include flow/nrt_top_eco1/rules.mk
-include flow/nrt_top_eco2/rules.mk
-include flow/nrt_top_eco3/rules.mk

# ---------------------------------------------------------------------------
# Own sign-off scripts and the landing checks

-include checks/rules.mk
-include checks/mask_layers.mk
include flow/budgets/rules.mk
include scripts/ci.mk
include scripts/release.mk
