SYNTH := gatesyn
PNR := laypnr
EQUIVALENCE := eqcheck
LOGS := $(BUILD)/logs

# synthesis
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_FUNC) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; false)
	@grep -E "FLOW-040|PROOF" $(LOGS)/1_synth.log

# floorplan, taps, pins, scan swap and power grid
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(PNR) -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; false)
	@grep -E "^outline|^hold room|^scan" $(LOGS)/2_floorplan.log

# global placement with the chains stitched in between
$(BUILD)/3_3_global.odb: $(STAMPS)/global_place
	$(PNR) -exit flow/global_place.tcl > $(LOGS)/3_global_place.log 2>&1 || (tail -20 $(LOGS)/3_global_place.log; false)
	@grep -E "^scan|GPL-1019|GPL-0106" $(LOGS)/3_global_place.log

$(BUILD)/3_3_global.def: $(BUILD)/3_3_global.odb

# design rule repair, detailed placement and the placement reports
$(BUILD)/3_5_place.odb: $(STAMPS)/place
	$(PNR) -exit flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; false)
	@grep -E "^3_5_place:|RSZ-003[589]" $(LOGS)/3_place.log

$(BUILD)/3_5_place.def: $(BUILD)/3_5_place.odb

# clock trees, hanging the sram clocks on them, timing repair at both corners
# in the eco's build folder this stage is the eco's own, which starts from the frozen routed database
ifneq ($(BUILD),$(ECO_BUILD))
$(BUILD)/4_2_repair.odb: $(STAMPS)/cts
	$(PNR) -exit flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; false)
	@grep -E "CTS-0901|^sram clock|^4_2_repair:" $(LOGS)/4_cts.log
endif

# global route, judged before the detailed route
$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(PNR) -exit flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1 || (tail -20 $(LOGS)/5_1_global_route.log; false)
	@grep -E "GRT-9011|GRT-0018|^global route:|^5_1_grt:" $(LOGS)/5_1_global_route.log

# detailed route, fill and supplies
$(BUILD)/5_3_fill.odb: $(STAMPS)/route
	$(PNR) -exit flow/route.tcl > $(LOGS)/5_2_route.log 2>&1 || (tail -20 $(LOGS)/5_2_route.log; false)
	@grep DRT-0199 $(LOGS)/5_2_route.log | tail -1
	@grep -E "^5_3_fill:" $(LOGS)/5_2_route.log

$(BUILD)/5_3_fill.def: $(BUILD)/5_3_fill.odb

PNR_COMMAND := $(PNR) -exit

# ci: the flow through global placement, then the checks on its result in each mode
# a constraint that matches nothing shows only as an STA warning in the log, so the log is searched for it
ci-flow: $(BUILD)/3_3_global.odb
	@status=0; for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    log=$(LOGS)/ci_checks_$$(basename $$sdc .sdc).log; \
	    CHECK_SDC=$$sdc $(PNR) -exit flow/checks.tcl > $$log 2>&1 || status=1; \
	    grep -E "^check|^Warning: There" $$log; \
	    if grep -E "WARNING STA-[0-9]+.*(not found|does nothing|matches nothing)" $$log; then \
	        echo "check constraints of $$sdc: a line matches nothing"; status=1; fi; \
	done; exit $$status

# the placed design as DEF for the early sign-off run
early-def: $(BUILD)/early.def
$(BUILD)/early.def: $(BUILD)/3_3_global.def
	cp $< $@

# equivalence of the last netlist of the ci flow with the rtl
# the checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below; the scan outputs leave both designs and scan_en is held at 0
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/3_3_global.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(PNR) -exit flow/write_netlist.tcl > $(LOGS)/equivalence_netlist.log 2>&1 || (tail -20 $(LOGS)/equivalence_netlist.log; false)
	cp $(BUILD)/3_3_global.v $(EQUIVALENCE_DIR)/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/inputs/stages
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) > $(LOGS)/equivalence_reference.log 2>&1
	sed -e 's|@LIBS@|$(EQUIVALENCE_LIBS_YAML)|' tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > $(realpath $(LOGS))/equivalence.log 2>&1; status=$$?; \
	    tail -5 $(realpath $(LOGS))/equivalence.log; exit $$status

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = $(sort $(wildcard $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))) \
                   $(ASAP7_LIB)/fakeram_256x128.lib
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIBS_YAML = $(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBS)))
