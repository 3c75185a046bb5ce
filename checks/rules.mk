# Own sign-off scripts: the targets that the sign-off command does not measure

CHECKS_OUT := $(BUILD)/checks
SIGNOFF_RUNS := $(BUILD)/signoff
CHECK_THREADS ?= 3

.PHONY: own-checks check-slvt check-ir check-clock-slew check-flat-timing xcheck xcheck-netlist scan-shift scan-shift-shard \
        scan-shift-top check-selftest
# The block's timing model against flat timing, the pipe pin orders, the hand-off views against release
# 1.0's and the hand-off constraints (scripts/release.mk) count too, and the masks that release 1.5
# changes against release 1.2's (checks/mask_layers.mk).
own-checks: check-slvt check-ir check-clock-slew check-flat-timing xcheck xcheck-netlist scan-shift handoff-arcs \
  check-pin-order check-release-views handoff-sdc-check check-mask-layers check-reset-lag

check-clock-slew check-flat-timing xcheck xcheck-netlist scan-shift scan-shift-shard scan-shift-top check-selftest: \
  THREADS = $(CHECK_THREADS)

# Final files of each level in the current release, whose top is release 1.5's ECO. Until a level is
# routed, the placed DEF stands in for the SLVT count.
SHARD_FINAL_DEF ?= $(SHARD_ECO)/6_final.def
TOP_FINAL_DEF ?= $(ECO3_RESULTS)/6_final.def
SLVT_SHARD_DEF = $(firstword $(wildcard $(SHARD_FINAL_DEF)) $(SHARD)/place.def)
SLVT_TOP_DEF = $(firstword $(wildcard $(TOP_FINAL_DEF)) $(BUILD)/top/nrt_top_place.def)
SCAN_SHARD_NETLIST ?= $(SHARD_ECO)/6_final.v
SCAN_TOP_NETLIST ?= $(ECO3_RESULTS)/6_final.v
# Spare flops, whose clock pins sit on a tie cell, stay off the chains. A spare that an ECO used has its
# clock on the tree and must be on a chain.
SCAN_SPARES ?= --tied-spares

# What sign-off read and extracted for each level
SHARD_SIGNOFF_RUN ?= $(SIGNOFF_RUNS)/nrt_shard
TOP_SIGNOFF_RUN ?= $(SIGNOFF_RUNS)/nrt_top_eco3

# kit views by corner, and the memories' single view
CELL_LEFS := $(KIT_TECH_LEF) $(foreach flavor,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
RAM_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
RAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
cell_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
              $(KIT_LIB_DIR)/asap7sc7p5t_$(group)))

# SLVT share
SLVT_CHECK = python3 checks/slvt.py --shard $(1) --top $(2)
check-slvt:
	$(call SLVT_CHECK,$(SLVT_SHARD_DEF),$(SLVT_TOP_DEF))

# static IR drop of both levels added up
IR_CHECK = python3 checks/ir.py --shard $(1) --top $(2)
check-ir:
	$(call IR_CHECK,$(SHARD_SIGNOFF_RUN),$(TOP_SIGNOFF_RUN))

# clock-path slew, where an SDC limits it: $(call CLOCK_SLEW_CHECK,LEVEL,SDCS,RUN,LEFS,SLOW_LIBS,FAST_LIBS)
CLOCK_SLEW_CHECK = python3 checks/clock_slew.py --level $(1) --sdc $(2) --def $(3)/layout/final.def \
                   --parasitics $(3)/parasitics --lefs '$(4)' --slow-libs '$(5)' --fast-libs '$(6)' \
                   --run '$(PNR_RUN)' --out $(CHECKS_OUT)/clock_slew
SHARD_MODE_SDCS ?= $(wildcard constraints/nrt_shard.*.sdc)
TOP_MODE_SDCS ?= $(wildcard constraints/nrt_top.*.sdc)
check-clock-slew:
	$(call CLOCK_SLEW_CHECK,nrt_shard,$(SHARD_MODE_SDCS),$(SHARD_SIGNOFF_RUN),\
	  $(CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef,$(call cell_libs,SS) $(RAM_LIBS),$(call cell_libs,FF) $(RAM_LIBS))
	$(call CLOCK_SLEW_CHECK,nrt_top,$(TOP_MODE_SDCS),$(TOP_SIGNOFF_RUN),\
	  $(CELL_LEFS) $(RAM_LEFS) $(SHARD_ABSTRACT_LEF),\
	  $(call cell_libs,SS) $(RAM_LIBS) $(SHARD_ABSTRACT)/nrt_shard_slow.lib,\
	  $(call cell_libs,FF) $(RAM_LIBS) $(SHARD_ABSTRACT)/nrt_shard_fast.lib)

# flat timing of the top with its four shards, each mode at the slow and the fast corner
FLAT_TIMING = python3 checks/flat_timing.py
FLAT_SDC_PREFIX ?= constraints/nrt_top
FLAT_OUT ?= $(CHECKS_OUT)/flat_timing
check-flat-timing:
	$(FLAT_TIMING) --top-netlist $(TOP_SIGNOFF_RUN)/layout/final.v --shard-netlist $(SHARD_SIGNOFF_RUN)/layout/final.v \
	  --top-def $(TOP_SIGNOFF_RUN)/layout/final.def \
	  --top-parasitics $(TOP_SIGNOFF_RUN)/parasitics --shard-parasitics $(SHARD_SIGNOFF_RUN)/parasitics \
	  --sdc-prefix $(FLAT_SDC_PREFIX) --lefs '$(CELL_LEFS) $(RAM_LEFS)' \
	  --slow-libs '$(call cell_libs,SS) $(RAM_LIBS)' --fast-libs '$(call cell_libs,FF) $(RAM_LIBS)' \
	  --run '$(PNR_RUN)' --out $(FLAT_OUT)

# Four-state simulation of the current release's RTL through each reset. The RTL's own assertions
# are left out: they fire on the unknown start state before any reset.
CHECK_SIM = $(SIM_RUN)
XCHECK_RTL ?= $(ECO3_RTL)
XCHECK_RUN = $(CHECK_SIM) $(SIM_NO_ASSERT) $(foreach define,$(RTL_DEFINES),$(SIM_DEFINE) $(define)) $(1) \
             tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
             checks/icg_model.sv checks/ao22_model.sv checks/xcheck_tb.sv $(SIM_TOP) xcheck_tb
xcheck: $(ECO3)/src.done
	@mkdir -p $(CHECKS_OUT)
	$(call XCHECK_RUN,$(XCHECK_RTL)) > $(CHECKS_OUT)/xcheck.log 2>&1 || { tail -30 $(CHECKS_OUT)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(CHECKS_OUT)/xcheck.log
	grep '^XCHECK' $(CHECKS_OUT)/xcheck.log

# The same run on the routed netlists of the top and the shard, with the kit's cell models, which
# the scan shift below also takes
SCAN_OUT := $(CHECKS_OUT)/scan
SCAN_CELL_MODELS := $(SCAN_OUT)/cells_L.v $(SCAN_OUT)/cells_SL.v
XCHECK_NETLIST_RUN = $(CHECK_SIM) $(SIM_NO_ASSERT) $(SIM_NO_SPECIFY) $(SCAN_CELL_MODELS) tb/models/fakeram_256x128.sv \
                     tb/models/fakeram_256x64.sv $(1) checks/xcheck_tb.sv $(SIM_TOP) xcheck_tb
xcheck-netlist: $(SCAN_CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)
	$(call XCHECK_NETLIST_RUN,$(SCAN_TOP_NETLIST) $(SCAN_SHARD_NETLIST)) > $(CHECKS_OUT)/xcheck_netlist.log 2>&1 || \
	  { tail -30 $(CHECKS_OUT)/xcheck_netlist.log; exit 1; }
	grep -q '^XCHECK PASS' $(CHECKS_OUT)/xcheck_netlist.log
	grep '^XCHECK' $(CHECKS_OUT)/xcheck_netlist.log

# Scan shift through every chain. The kit's cell models are written for the
# RVT flavor, and the L and SL cells of the netlists take them under their names.
KIT_CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
$(SCAN_OUT)/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# $(call SCAN_SHIFT,NAME,NETLISTS,TRACE_OPTIONS,SIM_OPTIONS): trace the chains, then shift through them
SCAN_SHIFT = python3 checks/scan_chains.py $(3) --plusargs $(SCAN_OUT)/$(1).args && \
             $(CHECK_SIM) $(SIM_NO_SPECIFY) $(4) $(SCAN_CELL_MODELS) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
             $(2) checks/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb $(SIM_FILE_LIST) $(SCAN_OUT)/$(1).args > $(SCAN_OUT)/$(1).log 2>&1; \
             status=$$?; grep -E '^(SCAN|MISMATCH|ERROR)' $(SCAN_OUT)/$(1).log; \
             [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_OUT)/$(1).log

scan-shift: scan-shift-shard scan-shift-top
scan-shift-shard: $(SCAN_CELL_MODELS)
	$(call SCAN_SHIFT,nrt_shard,$(SCAN_SHARD_NETLIST),--netlist $(SCAN_SHARD_NETLIST) --module nrt_shard --chains 2)
scan-shift-top: $(SCAN_CELL_MODELS)
	$(call SCAN_SHIFT,nrt_top,$(SCAN_TOP_NETLIST) $(SCAN_SHARD_NETLIST),--netlist $(SCAN_TOP_NETLIST) --module nrt_top \
	  --chains 9 --partition $(SCAN_SHARD_NETLIST) nrt_shard 2 $(SCAN_SPARES),$(SIM_DEFINE) SCAN_TOP)

# Lengths of the top's clk_core chains against each other, as traced from the final netlists. Chain 8
# holds the clk_mgmt flops alone, since no chain mixes clocks, so it is left out.
SCAN_BALANCE = python3 checks/scan_balance.py --chains 0-7 --limit-pct 1
SCAN_TOP_TRACE = python3 checks/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --module nrt_top --chains 9 \
                 --partition $(SCAN_SHARD_NETLIST) nrt_shard 2 $(SCAN_SPARES)
.PHONY: check-scan-balance check-scan-balance-selftest
check-scan-balance:
	@mkdir -p $(SCAN_OUT)
	$(SCAN_TOP_TRACE) --plusargs $(SCAN_OUT)/balance.args > $(SCAN_OUT)/balance.log || { cat $(SCAN_OUT)/balance.log; exit 1; }
	$(SCAN_BALANCE) --plusargs $(SCAN_OUT)/balance.args

# The balance check on the traced chains with chain 3 made 2% longer
check-scan-balance-selftest: SELFTEST = $(CHECKS_OUT)/scan_balance_selftest
check-scan-balance-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(SCAN_TOP_TRACE) --plusargs $(SELFTEST)/balanced.args > $(SELFTEST)/trace.log || { cat $(SELFTEST)/trace.log; exit 1; }
	awk -F= '/^\+length3=/ { print $$1 "=" int($$2 * 1.02) + 1; next } { print }' $(SELFTEST)/balanced.args \
	  > $(SELFTEST)/unbalanced.args
	! cmp -s $(SELFTEST)/balanced.args $(SELFTEST)/unbalanced.args
	$(call EXPECT_FAIL,scan_balance,$(SCAN_BALANCE) --plusargs $(SELFTEST)/unbalanced.args,^FAIL +chains 0-7: .* apart)

# Lag of the bridge's request level behind rst_core_n at their synchronizers, at the slow and the fast corner,
# on the current release's routed top and the parasitics of its sign-off run. The bridge mend needs a lag
# under one clk_core period, and its window, four periods less the lag, must end under 4 ns after the rise.
# $(call RESET_LAG_CHECK,PERIOD_PS) runs both corners.
RESET_LAG_ODB ?= $(ECO3_RESULTS)/6_final.odb
RESET_LAG_SDC ?= constraints/nrt_top.func.sdc
RESET_LAG_PERIOD_PS ?= 943
reset_lag_corner = NRT_CORNER=$(2) NRT_LIBS='$(filter-out %RVT_$(1)_nldm_211120.lib.gz %RVT_$(1)_nldm_220122.lib.gz \
                   %RVT_$(1)_nldm_220123.lib,$(call cell_libs,$(1))) $(KIT_LIB_DIR)/fakeram_256x64.lib \
                   $(SHARD_ABSTRACT)/nrt_shard_$(2).lib' NRT_ODB=$(RESET_LAG_ODB) NRT_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/$(1).spef \
                   NRT_SDC=$(RESET_LAG_SDC) NRT_PERIOD_PS=$(3) NRT_WINDOW_PS=4000 $(PNR_RUN) checks/reset_lag.tcl
RESET_LAG_CHECK = for corner in SS:slow FF:fast; do \
                    case $$corner in SS:slow) $(call reset_lag_corner,SS,slow,$(1)) ;; \
                    FF:fast) $(call reset_lag_corner,FF,fast,$(1)) ;; esac > $(CHECKS_OUT)/reset_lag_$${corner%%:*}.log 2>&1; \
                    grep -E '^(pass|FAIL) ' $(CHECKS_OUT)/reset_lag_$${corner%%:*}.log || \
                      { tail -5 $(CHECKS_OUT)/reset_lag_$${corner%%:*}.log; echo "FAIL  the lag was not measured"; }; \
                  done | tee $(CHECKS_OUT)/reset_lag.txt; ! grep -q '^FAIL' $(CHECKS_OUT)/reset_lag.txt
.PHONY: check-reset-lag check-reset-lag-selftest
check-reset-lag:
	@mkdir -p $(CHECKS_OUT)
	@$(call RESET_LAG_CHECK,$(RESET_LAG_PERIOD_PS))

# The same check against a period of 50 ps, shorter than the lag
check-reset-lag-selftest:
	@mkdir -p $(SELFTEST)
	$(call EXPECT_FAIL,reset_lag,$(call RESET_LAG_CHECK,50),^FAIL +slow: request lag)

# Each check must fail once on a bad input, and for the right reason:
# $(call EXPECT_FAIL,NAME,COMMAND,PATTERN)
SELFTEST := $(CHECKS_OUT)/selftest
define EXPECT_FAIL
	if ( $(2) ) > $(SELFTEST)/$(1).txt 2>&1; then cat $(SELFTEST)/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; fi
	grep -q -E '$(strip $(3))' $(SELFTEST)/$(1).txt || { cat $(SELFTEST)/$(1).txt; echo "$(1): failed, but not on the fault"; exit 1; }
	@echo "$(1): fails as it must: $$(grep -m1 -E '$(strip $(3))' $(SELFTEST)/$(1).txt)"
endef

SELFTEST_RTL = $(patsubst rtl/%,$(SELFTEST)/rtl/%,$(TOP_RTL))
check-selftest: $(SCAN_CELL_MODELS)
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/rtl
	$(call EXPECT_FAIL,slvt,$(call SLVT_CHECK,tests/cases/slvt_over.def,tests/cases/slvt_over.def),^FAIL +nrt_shard: 3 of 5)
	$(call EXPECT_FAIL,ir,$(call IR_CHECK,tests/cases/ir_over/nrt_shard,tests/cases/ir_over/nrt_top),^FAIL +VDD)

	# The flow's own final DEF and parasitics stand in for a sign-off run, which may be busy.
	mkdir -p $(SELFTEST)/shard_run/layout $(SELFTEST)/shard_run/parasitics
	ln -s $(SHARD_FINAL_DEF) $(SELFTEST)/shard_run/layout/final.def
	ln -s $(SHARD_ECO)/6_final.spef $(SELFTEST)/shard_run/parasitics/SS.spef
	ln -s $(SHARD_ECO)/6_final.spef $(SELFTEST)/shard_run/parasitics/FF.spef
	{ cat constraints/nrt_shard.func.sdc; echo 'set_max_transition 20 -clock_path [get_clocks clk_core]'; } \
	  > $(SELFTEST)/nrt_shard.tight.sdc
	$(call EXPECT_FAIL,clock_slew,$(call CLOCK_SLEW_CHECK,nrt_shard,$(SELFTEST)/nrt_shard.tight.sdc,$(SELFTEST)/shard_run,\
	  $(CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x128.lef,$(call cell_libs,SS) $(RAM_LIBS),$(call cell_libs,FF) $(RAM_LIBS)),\
	  ^FAIL +nrt_shard tight slow: [1-9][0-9]* of)

	$(call EXPECT_FAIL,flat_timing,$(FLAT_TIMING) --judge tests/cases/flat_timing_negative.log,^FAIL +func slow: setup -)
	$(call EXPECT_FAIL,flat_timing_unannotated,$(FLAT_TIMING) --judge tests/cases/flat_timing_unannotated.log,\
	  ^FAIL +func slow: setup 12.4 ps.* 1 loaded drivers without parasitics)

	cp $(TOP_RTL) $(SELFTEST)/rtl/
	sed -i 's/^\( *\)rsp_miss <= 1.b0;/\1rsp_miss <= rsp_miss;/' $(SELFTEST)/rtl/nrt_pipe_port.sv
	! cmp -s rtl/nrt_pipe_port.sv $(SELFTEST)/rtl/nrt_pipe_port.sv
	$(call EXPECT_FAIL,xcheck,$(call XCHECK_RUN,$(SELFTEST_RTL)),^UNKNOWN .* rsp_miss x)

	# pipe 0's miss flop of the routed top loads an unknown value
	perl -0pe 's/(\\g_pipe\[0\]\.u_port\.rsp_miss\S*\s+\(.*?\.D\()[^)]*\)/$${1}1'"'"'bx)/s' $(SCAN_TOP_NETLIST) \
	  > $(SELFTEST)/rsp_miss_unknown.v
	! cmp -s $(SCAN_TOP_NETLIST) $(SELFTEST)/rsp_miss_unknown.v
	$(call EXPECT_FAIL,xcheck_netlist,$(call XCHECK_NETLIST_RUN,$(SELFTEST)/rsp_miss_unknown.v $(SCAN_SHARD_NETLIST)),\
	  ^UNKNOWN .* pipe0 .* rsp_miss x)

	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_SHARD_NETLIST) > $(SELFTEST)/scan_enable_cut.v
	! cmp -s $(SCAN_SHARD_NETLIST) $(SELFTEST)/scan_enable_cut.v
	$(call EXPECT_FAIL,scan_enable_cut,$(call SCAN_SHIFT,scan_enable_cut,$(SELFTEST)/scan_enable_cut.v,\
	  --netlist $(SELFTEST)/scan_enable_cut.v --module nrt_shard --chains 2),SCAN FAIL)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_SHARD_NETLIST) > $(SELFTEST)/scan_link_broken.v
	$(call EXPECT_FAIL,scan_link_broken,$(call SCAN_SHIFT,scan_link_broken,$(SELFTEST)/scan_link_broken.v,\
	  --netlist $(SELFTEST)/scan_link_broken.v --module nrt_shard --chains 2),^FAIL +chain [01]: nothing drives)
	$(call EXPECT_FAIL,scan_spares,python3 checks/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --module nrt_top --chains 9 \
	  --partition $(SCAN_SHARD_NETLIST) nrt_shard 2 --spares 'u_registers.capture*',^FAIL +13 spare flops are on a chain)
	tie=$$(grep -m1 -o 'TIELOx1_ASAP7_75t_L [^ ]* (\.L([^)]*)' $(SCAN_TOP_NETLIST) | sed 's/.*\.L(\(.*\))/\1/'); \
	  test -n "$$tie" && sed "0,/\.CLK(clknet[^)]*)/s//.CLK($$tie)/" $(SCAN_TOP_NETLIST) > $(SELFTEST)/clock_tied.v
	! cmp -s $(SCAN_TOP_NETLIST) $(SELFTEST)/clock_tied.v
	$(call EXPECT_FAIL,scan_clock_tied,python3 checks/scan_chains.py --netlist $(SELFTEST)/clock_tied.v --module nrt_top \
	  --chains 9 --partition $(SCAN_SHARD_NETLIST) nrt_shard 2 --tied-spares,^FAIL +1 spare flops are on a chain)
	@echo "check-selftest: every check failed on its bad input"
