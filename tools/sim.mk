# ============================================================================
# sim.mk   Scan shift, reset unknown-value and port simulations
# ============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

SIM         := poppy
SIM_THREADS ?= 2
SIM_DIR     := $(BUILD)/sim_checks

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
# Netlists use the kit's cell models where they lie. The project's own
# model of the reset synchronizer flop serves the RTL only, because the
# kit's model of the same cell is read with every netlist.
SIM_KIT_MODELS  ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_SRAM_MODELS ?= $(sort $(wildcard tb/models/fakeram*.v))
SIM_RTL_MODELS  ?= $(sort $(wildcard tb/models/*.v))

# A run passes only with exit code 0, the bench's PASS line and no error,
# so a run that stops before its summary fails.
# $(call simulate,FOLDER,BENCH_TOP,EXTRA_OPTIONS)
simulate = $(SIM) sim -f $(1)/files.f --top $(2) $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	> $(1)/simulation.log 2>&1; code=$$?; grep -v '^ *Time:' $(1)/simulation.log | tail -n 60; \
	test $$code -eq 0 && grep -q ' PASS' $(1)/simulation.log && ! grep -q '^ERROR' $(1)/simulation.log

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# A chain is SCAN_IN:SCAN_OUT:CLOCK. The lane's chains 0 and 1 run on
# core_clk and 2 and 3 on rx_clk. The top's bits 4K to 4K+3 are lane K's
# chains, and bits 32 to 35 its own, on core_clk.
SCAN_LANE_TOP     ?= sre_lane
SCAN_LANE_NETLIST ?= $(BUILD)/sre_lane/placed.v
SCAN_LANE_REPORT  ?= $(BUILD)/sre_lane/place.log
SCAN_LANE_CHAINS  ?= scan_in[0]:scan_out[0]:core_clk scan_in[1]:scan_out[1]:core_clk \
                     scan_in[2]:scan_out[2]:rx_clk   scan_in[3]:scan_out[3]:rx_clk

lane_chains = scan_in[$(1)]:scan_out[$(1)]:core_clk scan_in[$(2)]:scan_out[$(2)]:core_clk \
              scan_in[$(3)]:scan_out[$(3)]:rx_clk_$(5) scan_in[$(4)]:scan_out[$(4)]:rx_clk_$(5)
SCAN_TOP_TOP     ?= sre_top
SCAN_TOP_NETLIST ?= $(BUILD)/sre_top/final.v $(BUILD)/sre_lane/final.v
SCAN_TOP_REPORT  ?= $(BUILD)/sre_top/place.log
SCAN_TOP_CHAINS  ?= $(call lane_chains,0,1,2,3,0)     $(call lane_chains,4,5,6,7,1) \
                    $(call lane_chains,8,9,10,11,2)   $(call lane_chains,12,13,14,15,3) \
                    $(call lane_chains,16,17,18,19,4) $(call lane_chains,20,21,22,23,5) \
                    $(call lane_chains,24,25,26,27,6) $(call lane_chains,28,29,30,31,7) \
                    scan_in[32]:scan_out[32]:core_clk scan_in[33]:scan_out[33]:core_clk \
                    scan_in[34]:scan_out[34]:core_clk scan_in[35]:scan_out[35]:core_clk

# $(call scan_shift,FOLDER,TOP,NETLISTS,CHAINS,FLOW_REPORT,MODELS)
define scan_shift
rm -rf $(1) && mkdir -p $(1)
python3 scripts/scan_shift.py --out $(1) --top $(2) --netlist $(3) --models $(6) \
	$(foreach chain,$(4),--chain '$(chain)') $(if $(strip $(5)),--flow-report $(5)) > $(1)/trace.log 2>&1; \
	code=$$?; cat $(1)/trace.log; test $$code -eq 0
$(call simulate,$(1),scan_shift_tb,-nospecify)
endef

scan-shift-lane:
	$(call scan_shift,$(SIM_DIR)/scan_lane,$(SCAN_LANE_TOP),$(SCAN_LANE_NETLIST),$(SCAN_LANE_CHAINS),$(SCAN_LANE_REPORT),$(SIM_KIT_MODELS))

scan-shift-top:
	$(call scan_shift,$(SIM_DIR)/scan_top,$(SCAN_TOP_TOP),$(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_REPORT),$(SIM_KIT_MODELS) $(SIM_SRAM_MODELS))

# ---------------------------------------------------------------------------
# Unknown values after reset
# ---------------------------------------------------------------------------
# RTL by default. XCHECK_NETLIST names netlist files (the top's and the
# lane's) to check a netlist instead.
XCHECK_TOP     ?= sre_top
XCHECK_RTL     ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XCHECK_NETLIST ?=
XCHECK_BENCH   ?= tb/xcheck/xcheck_tb.sv
XCHECK_DIR     ?= $(SIM_DIR)/xcheck

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
ifeq ($(strip $(XCHECK_NETLIST)),)
	python3 scripts/x_after_reset.py --out $(XCHECK_DIR) --top $(XCHECK_TOP) --bench $(XCHECK_BENCH) \
		--design $(XCHECK_RTL) --models $(SIM_RTL_MODELS)
	$(call simulate,$(XCHECK_DIR),xcheck_tb,)
else
	python3 scripts/x_after_reset.py --out $(XCHECK_DIR) --top $(XCHECK_TOP) --bench $(XCHECK_BENCH) \
		--netlist --design $(XCHECK_NETLIST) --models $(SIM_KIT_MODELS) $(SIM_SRAM_MODELS)
	$(call simulate,$(XCHECK_DIR),xcheck_tb,-nospecify)
endif

# ---------------------------------------------------------------------------
# Partition port bench
# ---------------------------------------------------------------------------
LANE_PORT_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_PORT_BENCH ?= tb/lane/sre_lane_port_tb.sv
LANE_PORT_DIR   ?= $(SIM_DIR)/lane_ports
LANE_PORT_ARGS  ?= +seed=1 +period_ns=0.941

lane-port-bench:
	rm -rf $(LANE_PORT_DIR) && mkdir -p $(LANE_PORT_DIR)
	printf '%s\n' $(LANE_PORT_RTL) $(SIM_RTL_MODELS) $(LANE_PORT_BENCH) > $(LANE_PORT_DIR)/files.f
	$(call simulate,$(LANE_PORT_DIR),sre_lane_port_tb,$(LANE_PORT_ARGS))

sim-checks: scan-shift-lane xcheck

.PHONY: scan-shift-lane scan-shift-top xcheck lane-port-bench sim-checks
