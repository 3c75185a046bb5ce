# The 1.15 GHz speed grade: release 1.2's function at clk_core 870 ps, built by the Makefile's own rules
# into build/g1150 when make runs with NRT_GRADE=1150. Only what differs from the 1.06 GHz block is set here.

BUILD := $(NRT_ROOT)/build/g1150

# constraints at 870 ps
SHARD_SDC := constraints/nrt_shard_1150.func.sdc
TOP_SDC := constraints/nrt_top_1150.func.sdc
SHARD_GRADE_VARS = SDC_FILE=$(NRT_ROOT)/$(SHARD_SDC) SHARD_CONSTRAINTS=$(NRT_ROOT)/$(SHARD_SDC)
SHARD_SIGNOFF_CONFIG := signoff/nrt_shard_1150.toml

# release 1.2's sources: release 1.0's RTL with the patches of releases 1.1 and 1.2, copied by the rule
# of release 1.2's ECO into build/g1150/eco2/src
TOP_RTL_PATCHES := eco/nrt_top_eco1/rtl.patch eco/nrt_top_eco2/rtl.patch
TOP_SOURCES = $(patsubst rtl/%,$(BUILD)/eco2/src/rtl/%,$(TOP_RTL))
TOP_SOURCES_DONE := $(BUILD)/eco2/src.done
# The bridge mend is a metal-only ECO on the routed top built from those sources, into the variant eco3
# (flow/nrt_top_eco3/rules.mk).
ECO3_BASE_RESULTS = $(TOP_RESULTS)
ECO3_BASE_DONE = $(TOP)/gds.done
ECO3_TAKEN_FROM :=
# the request lag that the bridge mend covers is less than one period of 870 ps
RESET_LAG_PERIOD_PS := 870

# Top level. Release 1.1's spare cells are placed with the logic, spread over each group's region.
# Repair keeps 25 ps of setup in hand, since flat timing counts the pipe budgets from the whole block's
# mean arrival, which the shards' offsets move.
# Each shard's clock-pin delay chain steps in SLVT BUFx2 (about 15 ps at the slow corner) and is set from
# the shard's own paths across the boundary.
# GRADE_SHARD_CLOCK=mean keeps the 1.06 GHz block's rule, each shard at the top's mean, for comparison.
GRADE_SHARD_CLOCK ?= paths
TOP_GRADE_VARS = SDC_FILE=$(NRT_ROOT)/$(TOP_SDC) TOP_SPARES=1 TOP_SHARD_CLOCK=$(GRADE_SHARD_CLOCK) SETUP_SLACK_MARGIN=25 \
                 TOP_SHARD_DELAY_CELL=BUFx2_ASAP7_75t_SL TOP_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L
