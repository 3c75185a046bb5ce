# Shard partition in the stock flow. NRT_ROOT, SHARD_NETLIST and the outline
# come from the top-level Makefile.

export DESIGN_NAME = nrt_shard
export DESIGN_NICKNAME = nrt_shard
export PLATFORM = asap7

SHARD_FLOW = $(NRT_ROOT)/flow/nrt_shard

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SHARD_NETLIST)
export SDC_FILE = $(NRT_ROOT)/constraints/nrt_shard.func.sdc

# libraries: LVT with SLVT for the late paths. Every step from the floorplan
# on times the slow and the fast corner together; the memory has one view,
# which both corners take.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: the outline is the core, so the memories sit flush with its edge
SHARD_WIDTH ?= 190.08
SHARD_HEIGHT ?= 120.96
export DIE_AREA = 0 0 $(SHARD_WIDTH) $(SHARD_HEIGHT)
export CORE_AREA = 0 0 $(SHARD_WIDTH) $(SHARD_HEIGHT)
export MACRO_PLACEMENT_TCL = $(SHARD_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(SHARD_FLOW)/pins.tcl
export TAPCELL_TCL = $(SHARD_FLOW)/tapcell.tcl
export PDN_TCL = $(SHARD_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SHARD_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement. At a density of 0.62 the logic packed below the middle memory
# pair so tightly that global routing overflowed there.
export PLACE_DENSITY ?= 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SHARD_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(SHARD_FLOW)/place_settings.tcl

# clock tree
# The stock repair after the tree would time the ports against the ideal
# clock. The post-tree hook reads the constraints again once the tree stands,
# so the port delays count from the registers' mean arrival, and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SHARD_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(SHARD_FLOW)/cts_repair.tcl
export SHARD_CONSTRAINTS = $(NRT_ROOT)/constraints/nrt_shard.func.sdc

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(SHARD_FLOW)/route_settings.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# Timing repair from the tree on aims at SETUP_SLACK_MARGIN and
# HOLD_SLACK_MARGIN, which the Makefile sets for the flow and the ECO alike.
