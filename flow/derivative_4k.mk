# The 4K derivative: release 1.2's function at 1,024 entries per shard (four 256x128 memories a shard) and
# clk_core 943 ps, in an outline of its own, built by the Makefile's own rules into build/g4k when make runs
# with NRT_GRADE=4k. Only what differs from the 1.06 GHz block is set here.

BUILD := $(NRT_ROOT)/build/g4k

# the table size, in synthesis, equivalence and simulation
RTL_DEFINES := NRT_ENTRIES_PER_SHARD=1024

# Shard outline: two memory pairs at the west (outer) edge and the logic band beside them on the channel
# side, where the station sits. Both sides are multiples of 8.64 um.
SHARD_WIDTH := 129.6
SHARD_HEIGHT := 95.04
SHARD_SIGNOFF_CONFIG := signoff/nrt_shard_4k.toml

# the shard's budgets, derived from flat timing of the four instances in the derivative's floorplan
SHARD_SDC := constraints/nrt_shard_4k.func.sdc
SHARD_GRADE_VARS = SDC_FILE=$(NRT_ROOT)/$(SHARD_SDC) SHARD_CONSTRAINTS=$(NRT_ROOT)/$(SHARD_SDC)

# release 1.2's sources: release 1.0's RTL with the patches of releases 1.1 and 1.2, copied by the rule
# of release 1.2's ECO into build/g4k/eco2/src
TOP_RTL_PATCHES := eco/nrt_top_eco1/rtl.patch eco/nrt_top_eco2/rtl.patch
TOP_SOURCES = $(patsubst rtl/%,$(BUILD)/eco2/src/rtl/%,$(TOP_RTL))
TOP_SOURCES_DONE := $(BUILD)/eco2/src.done
# The bridge mend is a metal-only ECO on the routed top built from those sources, into the variant eco3
# (flow/nrt_top_eco3/rules.mk).
ECO3_BASE_RESULTS = $(TOP_RESULTS)
ECO3_BASE_DONE = $(TOP)/gds.done
ECO3_TAKEN_FROM :=
# The derivative's correction of release 1.2's testbench, applied after release 1.2's patches to this copy only:
# test=hotspot's indices composed from the memory field, and the +scan_clear part of test=core_reset
GRADE_TB_PATCHES := tb/nrt_tb_4k.patch

# Top level. The edge strips are two grid columns wide, since the die is shorter, and each edge's 290 pipe
# pins spread over its whole length, 0.816 um (17 M4 tracks) apart, with the port registers in bands of the
# strip beside their pins, 16 pins a band. Release 1.1's spare cells
# are placed with the logic, spread over each group's region, and each shard's clock-pin delay chain is set
# from the shard's own paths across the boundary, as in the 1.15 GHz grade. The ECO's repair of the limits
# took up 112 nets on the first layouts and left 17 with wires that missed their pins, so the derivative
# routes every net that repair changes again before timing repair (TOP_ECO_ROUTE_REPAIRS).
# The pipe input registers are clocked 15 ps after the mean, one delay step, which the first re-timing's
# pipe inputs (setup +20.1 ps at SS, hold +34.1 ps at FF) can give inside sign-off's window of 47 ps.
TOP_GRADE_VARS = TOP_STRIP=17.28 TOP_PIPE_PIN_SPREAD=0.816 TOP_PORT_BAND_PINS=16 TOP_PORT_INPUT_LATE=15 \
                 TOP_SPARES=1 TOP_SHARD_CLOCK=paths SETUP_SLACK_MARGIN=25 TOP_ECO_ROUTE_REPAIRS=1 \
                 TOP_SHARD_DELAY_CELL=BUFx2_ASAP7_75t_SL TOP_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L

# Sign-off and own checks. The derivative keeps the 1.06 GHz block's top constraints, and its LEF and pin
# positions are its own, so they are not held to release 1.0's.
TOP_POWER_CONFIG := signoff/nrt_top_4k.toml
GRADE_TOP_SDC_PREFIX := constraints/nrt_top
GRADE_VIEWS_CHECK := check-pin-order-release check-pin-order-release-selftest
# The floorplan check holds two memory pairs and a placed utilization of 48 to 52%, memories counted
FLOORPLAN_SHARD_ARGS := --memories 4 --utilization 48 52
