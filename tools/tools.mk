# Installed tools and their options, included by the top-level Makefile

THREADS ?= 8

# synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high

# Flip-flops and clock gates come from the LVT library alone. SLVT adds the
# combinational cells for the late paths. DFFHQx4 and the set/reset flop have
# no scan twin, scan flops are swapped in after the floorplan, and the half-size
# cells are barred as in the platform.
SYNTH_VT_LIBS = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib \
                  AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz,\
                  $(KIT_LIB_DIR)/asap7sc7p5t_$(group))
SYNTH_DONT_USE = DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* \
                 *x1p*_ASAP7* *xp*_ASAP7*
# The leakiest twin costs this share more area, which holds SLVT under a third of the cells.
SYNTH_LEAK_PRICE ?= 0.12

# Defines of the RTL (NAME=VALUE words), which a derivative sets
RTL_DEFINES ?=

# $(call synthesize,TOP,RTL,SDC,OUT,BLACKBOXES,MACRO_LIBS,LEFS): recipe lines that
# synthesize one level into OUT/TOP.v and print the run's timing note
define synthesize
	@mkdir -p $(4)
	NRT_TOP='$(1)' NRT_RTL='$(2)' NRT_SDC='$(3)' NRT_OUT='$(4)' NRT_BLACKBOXES='$(5)' \
	NRT_MACRO_LIBS='$(6)' NRT_LEFS='$(7)' NRT_LIBS='$(SYNTH_VT_LIBS)' NRT_DONT_USE='$(SYNTH_DONT_USE)' \
	NRT_EFFORT='$(SYNTH_EFFORT)' NRT_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' NRT_THREADS='$(THREADS)' NRT_DEFINES='$(RTL_DEFINES)' \
	$(GATESYN) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; exit 1; }
	@grep -h -E 'FLOW-04[0-2]' $(4)/synth.log || true
endef

# synthesis of a small patch onto the spare cells alone (release 1.2's ECO)
SPARE_MAP = env GATESYN=$(GATESYN) tools/map_cells.sh

# place and route: the stock flow with the router's own binary
LAYPNR ?= /usr/local/bin/laypnr
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) PNR_TOOL=laypnr

# Shard clock tree. The reset and scan enable reach every register, so every
# register counts as a port register and the whole tree must stay near its
# mean arrival. The router's tree builder spends skew on data paths unless
# told not to: within a limit of 30 ps it left one register 45 ps before the
# mean at sign-off, against 47 ps allowed. Built without timing, the tree is
# balanced to about 6 ps, and the limit then bounds what repair may change.
# The slew aim keeps the typical corner's clock pins under their limit.
SHARD_CTS_ARGS = -max_skew 15 -max_slew 50 -no_timing

# A tool session of the router for the project's own scripts (abstracts, reports)
PNR_RUN = $(LAYPNR) -threads $(THREADS) -exit -no_init

# equivalence: EQUIV_RUN TOP RTL NETLIST OUT LIBS STAGES CLOCKS [HELD_INPUTS] [REMOVED_PORTS]
EQCHECK ?= eqcheck
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) DEFINES='$(RTL_DEFINES)' tools/eqcheck.sh

# simulation
POPPY ?= poppy

# the simulator's command line for the project's own four-state and scan runs
# (SIM_THREADS: threads of one simulation, for targets that run several side by side)
SIM_THREADS ?= $(THREADS)
SIM_RUN = $(POPPY) sim --timescale 1ps/1ps --threads $(SIM_THREADS)
SIM_NO_ASSERT = --no-assert
SIM_NO_SPECIFY = -nospecify
SIM_TOP = --top
SIM_FILE_LIST = -f
SIM_DEFINE = -D
