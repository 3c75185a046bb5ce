# Top level in the stock flow. NRT_ROOT, TOP_NETLIST and SHARD_VIEWS come from rules.mk.

export DESIGN_NAME = nrt_top
export DESIGN_NICKNAME = nrt_top
export PLATFORM = asap7

TOP_FLOW = $(NRT_ROOT)/flow/nrt_top

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(NRT_ROOT)/constraints/nrt_top.func.sdc

# Libraries: LVT with SLVT for the late paths, as in synthesis. Both corners are loaded, so that
# repairs see hold at the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SHARD_VIEWS)/nrt_shard.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SHARD_VIEWS)/nrt_shard_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SHARD_VIEWS)/nrt_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SHARD_VIEWS)/nrt_shard_fast.lib

# floorplan: the outline follows the shard abstract (floorplan.tcl), pins by pins.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/place_instances.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/port_regions.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# routing layers: M8 and M9 carry the power mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
