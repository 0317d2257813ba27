GATE_DIR ?= $(BUILD)/gate
GATE_NETLIST ?= $(GATE_DIR)/3_5_place.v
GATE_BROKEN_CHAIN ?= 7
GATE_SIM := poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4

# cell models
# the kit has models of its rvt cells only, so the lvt cells, which have the same functions, get a renamed copy
GATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_RVT_MODELS := $(sort $(wildcard $(GATE_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
GATE_LVT_MODELS := $(GATE_DIR)/asap7sc7p5t_LVT_models.v
GATE_MODELS = $(addprefix -v ,$(GATE_RVT_MODELS) $(GATE_LVT_MODELS) $(GATE_CELL_DIR)/empty.v) tb/fakeram_256x128.sv

$(GATE_LVT_MODELS): $(GATE_RVT_MODELS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# a netlist from any stage's database
$(GATE_DIR)/%.v: $(BUILD)/%.odb tests/gate/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) -exit tests/gate/write_netlist.tcl > $(GATE_DIR)/write_netlist.log 2>&1 \
	    || (tail -5 $(GATE_DIR)/write_netlist.log; false)

.PHONY: scan-sim scan-sim-broken reset-sim reset-sim-rtl reset-sim-netlist reset-sim-broken

# chains as traced in the netlist, retraced on every run because the netlist may come from anywhere
GATE_TRACE = NETLIST=$(GATE_NETLIST) CHAINS=$(GATE_DIR)/$(1).txt $(PNR) -exit tests/gate/scan_chains.tcl \
    > $(GATE_DIR)/$(1).log 2>&1 || (grep -v WARNING $(GATE_DIR)/$(1).log | tail -5; false)

scan-sim: $(GATE_NETLIST) $(GATE_LVT_MODELS)
	$(call GATE_TRACE,chains)
	@grep "^chains:" $(GATE_DIR)/chains.log
	@$(GATE_SIM) --top scan_tb $(GATE_MODELS) $(GATE_NETLIST) tests/gate/scan_tb.sv +chains=$(GATE_DIR)/chains.txt \
	    > $(GATE_DIR)/scan_sim.log 2>&1; status=$$?; \
	    grep -E "^chain|scan shift" $(GATE_DIR)/scan_sim.log; \
	    [ $$status -eq 0 ] && grep -q "^scan shift PASS" $(GATE_DIR)/scan_sim.log

# the same run on a copy with one chain cut in the middle must fail on that chain alone
scan-sim-broken: $(GATE_NETLIST) $(GATE_LVT_MODELS)
	$(call GATE_TRACE,chains_intact)
	NETLIST=$(GATE_NETLIST) CHAIN=$(GATE_BROKEN_CHAIN) BROKEN_NETLIST=$(GATE_DIR)/scan_broken.v \
	    $(PNR) -exit tests/cases/cut_scan_chain.tcl > $(GATE_DIR)/scan_broken.log 2>&1 \
	    || (grep -v WARNING $(GATE_DIR)/scan_broken.log | tail -5; false)
	@grep "scan input of" $(GATE_DIR)/scan_broken.log
	! $(GATE_SIM) --top scan_tb $(GATE_MODELS) $(GATE_DIR)/scan_broken.v tests/gate/scan_tb.sv \
	    +chains=$(GATE_DIR)/chains_intact.txt > $(GATE_DIR)/scan_sim_broken.log 2>&1
	grep -E "^chain +$(GATE_BROKEN_CHAIN):.* [1-9][0-9]* wrong" $(GATE_DIR)/scan_sim_broken.log
	grep "scan shift FAIL: 1 of" $(GATE_DIR)/scan_sim_broken.log

# four-state reset run on the rtl and on the netlist, at the level's core period
GATE_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD) / 1000 }')
GATE_RESET_RTL = $(GATE_SIM) --top reset_tb $(GATE_MODELS) $(RTL_FILES) tests/gate/reset_tb.sv +period_ns=$(GATE_PERIOD_NS)
GATE_RESET_NETLIST = $(GATE_SIM) --top reset_tb $(GATE_MODELS) rtl/trg_pkg.sv $(GATE_NETLIST) tests/gate/reset_tb.sv \
    +period_ns=$(GATE_PERIOD_NS)

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: $(GATE_LVT_MODELS)
	@$(GATE_RESET_RTL) > $(GATE_DIR)/reset_sim_rtl.log 2>&1; status=$$?; \
	    tail -3 $(GATE_DIR)/reset_sim_rtl.log | sed 's/^/rtl: /'; \
	    [ $$status -eq 0 ] && grep -q "^reset sim PASS" $(GATE_DIR)/reset_sim_rtl.log

reset-sim-netlist: $(GATE_NETLIST) $(GATE_LVT_MODELS)
	@$(GATE_RESET_NETLIST) > $(GATE_DIR)/reset_sim_netlist.log 2>&1; status=$$?; \
	    tail -3 $(GATE_DIR)/reset_sim_netlist.log | sed 's/^/netlist: /'; \
	    [ $$status -eq 0 ] && grep -q "^reset sim PASS" $(GATE_DIR)/reset_sim_netlist.log

# with core_rst_n held high the registers are never reset, and trig_out must be seen unknown
reset-sim-broken: $(GATE_NETLIST) $(GATE_LVT_MODELS)
	! $(GATE_RESET_RTL) +skip_core_reset > $(GATE_DIR)/reset_sim_rtl_broken.log 2>&1
	grep -m 1 "trig_out is x" $(GATE_DIR)/reset_sim_rtl_broken.log
	! $(GATE_RESET_NETLIST) +skip_core_reset > $(GATE_DIR)/reset_sim_netlist_broken.log 2>&1
	grep -m 1 "trig_out is x" $(GATE_DIR)/reset_sim_netlist_broken.log

# sign-off runs both checks on the routed netlist
GATE_ROUTED_NETLIST ?= $(GATE_DIR)/5_3_fill.v
SIGNOFF_SCRIPTS += gate-signoff
.PHONY: gate-signoff

gate-signoff:
	$(MAKE) --no-print-directory scan-sim reset-sim GATE_NETLIST=$(GATE_ROUTED_NETLIST)
