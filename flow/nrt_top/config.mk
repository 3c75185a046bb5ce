# Top level in the stock flow. NRT_ROOT, TOP_NETLIST, TOP_FLOW_SDC, SHARD_VIEWS, TOP_SHARD_LEF and SHARD_GDS
# come from rules.mk.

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
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_SHARD_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SHARD_VIEWS)/nrt_shard_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SHARD_VIEWS)/nrt_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(SHARD_VIEWS)/nrt_shard_fast.lib

# floorplan: the outline follows the shard abstract (floorplan.tcl), pins by pins.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/scan_swap.tcl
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
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl

# clock tree
# The stock repair after the tree would time the ports against the ideal clock. The post-tree hook
# reads the constraints again once the tree stands, so the port delays count from the registers' mean
# arrival, and repairs there at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export TOP_CONSTRAINTS = $(TOP_FLOW_SDC)
export TOP_SHARD_INSERTION = $(SHARD_VIEWS)/nrt_shard_slow.insertion

# timing repair, from the tree on (ps)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# Sign-off's extraction read the scan_mode inverter's net at 0.40 ns of slew where the limit is
# 0.32 ns and the flow's repair had seen it inside, so repair keeps a fifth of every limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing and the final report
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_settings.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export ADDITIONAL_GDS = $(SHARD_GDS)
