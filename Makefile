DESIGN := trg
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)

# the level's core period in ps, which the constraints take, and its own flow settings where it has them
export CORE_PERIOD ?= 909
export FLOW_LEVEL_SETTINGS ?=
export SYNTH_VTS ?= RVT LVT

RTL_FILES ?= rtl/trg_pkg.sv $(sort $(filter-out rtl/trg_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/trg_func.sdc
SDC_SHIFT ?= constraints/trg_shift.sdc
export SDC_FUNC SDC_SHIFT
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

NETLIST := $(BUILD)/synth/$(DESIGN).v
export NETLIST

FLOW_SCRIPTS := flow/setup.tcl flow/settings.tcl $(FLOW_LEVEL_SETTINGS) $(STAMPS)/level
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/port_registers.tcl
GLOBAL_PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/global_place.tcl flow/scan.tcl flow/port_registers.tcl flow/spares.tcl
PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/place.tcl flow/report.tcl
CTS_SCRIPTS := $(FLOW_SCRIPTS) flow/cts.tcl flow/report.tcl
GLOBAL_ROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/global_route.tcl flow/report.tcl
ROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/route.tcl flow/report.tcl
FINAL := $(BUILD)/5_3_fill

.PHONY: all synth floorplan global-place place cts global-route route gds clock-report signoff check-vt routed-picture ci-flow early-def equivalence \
        check-floorplan test-check-floorplan picture clean-flow FORCE
all: place check-floorplan

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a step reruns on new content and never on
# a new date alone; a third argument puts it in another folder than the build's own
define content_stamp
$(or $(3),$(STAMPS))/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the level's variables, which the constraints and settings read, are content too
$(STAMPS)/level: FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD=$(CORE_PERIOD) FLOW_LEVEL_SETTINGS=$(FLOW_LEVEL_SETTINGS) SYNTH_VTS=$(SYNTH_VTS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(STAMPS)/level))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS)))
$(eval $(call content_stamp,global_place,$(BUILD)/2_floorplan.odb $(SDC_FILES) $(GLOBAL_PLACE_SCRIPTS)))
$(eval $(call content_stamp,place,$(BUILD)/3_3_global.odb $(SDC_FILES) $(PLACE_SCRIPTS)))
$(eval $(call content_stamp,cts,$(BUILD)/3_5_place.odb $(SDC_FILES) $(CTS_SCRIPTS)))
$(eval $(call content_stamp,global_route,$(BUILD)/4_2_repair.odb $(SDC_FILES) $(GLOBAL_ROUTE_SCRIPTS)))
$(eval $(call content_stamp,route,$(BUILD)/5_1_grt.odb $(SDC_FILES) $(ROUTE_SCRIPTS)))
$(eval $(call content_stamp,gds,$(FINAL).def flow/gds.py))

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_3_global.odb
place: $(BUILD)/3_5_place.odb
cts: $(BUILD)/4_2_repair.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_3_fill.odb
gds: $(BUILD)/$(DESIGN).gds

# the merged layout, with the platform's layer map and cell layouts taken where they lie
$(BUILD)/$(DESIGN).gds: $(STAMPS)/gds
	klayout -zz -rd defin=$(FINAL).def -rd gdsout=$@ -r flow/gds.py > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; false)
	@tail -1 $(BUILD)/logs/6_gds.log

# insertion delay and skew at the port registers, one corner a session
CLOCK_CORNERS := slow typical fast
clock-report: $(FINAL).odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    CORNER=$$corner STAGE=$(notdir $(FINAL)) PARASITICS=extract $(PNR_COMMAND) flow/clock_report.tcl > $(BUILD)/logs/clock_$$corner.log 2>&1 || status=1; \
	    grep -E "^(core|ring)_clk" $(BUILD)/logs/clock_$$corner.log || { tail -5 $(BUILD)/logs/clock_$$corner.log; status=1; }; \
	done; exit $$status

# the floorplan checker
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl

# a level that takes another's outline has no starting utilization to hold, and its figure is reported
FLOORPLAN_START ?= --floorplan-def $(BUILD)/2_floorplan.def
check-floorplan: $(BUILD)/3_5_place.def
	$(CHECK_FLOORPLAN) --def $< $(FLOORPLAN_START)

# the check must refuse a layout whose stage 1 sram faces the wrong way
test-check-floorplan: $(BUILD)/3_5_place.def
	DEF=$< BAD_DEF=$(BUILD)/misplaced_sram.def openroad -exit -no_init tests/cases/misplaced_sram.tcl > $(BUILD)/misplaced_sram.log 2>&1
	! $(CHECK_FLOORPLAN) --def $(BUILD)/misplaced_sram.def > $(BUILD)/misplaced_sram.check
	grep "sram placement *FAIL" $(BUILD)/misplaced_sram.check

picture: $(BUILD)/3_5_place.def
	DEF=$< IMAGE=$(BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# the routed layout, small enough to commit
routed-picture: $(FINAL).def
	klayout -zz -rd defin=$< -rd image=$(BUILD)/reports/layout.png -r flow/layout_picture.py

# sign-off
# the whole run of the sign-off command on the routed layout, then the project's own checks of the targets that it
# does not measure; other checks join as make targets in SIGNOFF_SCRIPTS. The kit-update eco follows in the same way.
# the checks are called through a variable of their own, because make -n runs every line that names $(MAKE)
SIGNOFF_ARGS ?= -j 8
SIGNOFF_SCRIPTS += check-floorplan check-vt clock-report
SIGNOFF_MAKE = $(MAKE)
.PHONY: signoff-frozen
signoff: signoff-frozen eco-signoff fast-signoff

signoff-frozen: $(NETLIST) $(FINAL).def $(BUILD)/$(DESIGN).gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    echo "== $$target"; $(SIGNOFF_MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# share of slvt cells in the routed layout
check-vt: $(FINAL).def
	python3 scripts/check_vt.py --def $<

# spare-cell islands of the routed layout: the island list, the mix, and the distance from the design's cells to
# the nearest spare of each kind. The list is written into the build folder and never committed.
SPARE_ISLANDS = python3 scripts/spare_islands.py --settings flow/settings.tcl
SIGNOFF_SCRIPTS += spare-islands
.PHONY: spare-islands test-spare-islands
spare-islands: $(FINAL).def kit-eco
	$(SPARE_ISLANDS) --def $< --banned $(KIT_ECO_PLATFORM)/banned_cells.txt --output $(BUILD)/reports/spare_islands.csv

# the check must refuse a layout with one spare gate input moved off its tie and island s3a removed; the placed
# layout already holds the islands, so the test runs wherever the flow has reached placement
SPARE_TEST_DEF ?= $(BUILD)/3_5_place.def
test-spare-islands: $(SPARE_TEST_DEF)
	python3 tests/cases/faulty_islands.py --def $< --island s3a --gate spare_s5b_nand20 --output $(BUILD)/faulty_islands.def
	! $(SPARE_ISLANDS) --def $(BUILD)/faulty_islands.def > $(BUILD)/faulty_islands.check
	grep "spare gate inputs *FAIL.*spare_s5b_nand20 A" $(BUILD)/faulty_islands.check
	grep "spare counts *FAIL.*s3a missing" $(BUILD)/faulty_islands.check
	grep "spare reach *FAIL" $(BUILD)/faulty_islands.check

# hand-off views of the routed block
# the kit has one set of extraction rules, so the parasitics of every corner are the flow's one extraction
# the sdc views are written from the mode's own constraints on the routed tree, one mode and corner a session,
# with the figures of the routed database for their check kept in a folder of their own
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_CHECK := build/views_check/$(notdir $(BUILD))
VIEWS_MAKE = $(MAKE) --no-print-directory
.PHONY: views check-sdc-views test-check-sdc-views
views: $(FINAL).odb $(FINAL).def $(BUILD)/$(DESIGN).gds
	rm -rf $(VIEWS) $(VIEW_CHECK)
	mkdir -p $(VIEWS) $(VIEW_CHECK) $(LOGS)
	cp $(BUILD)/$(DESIGN).gds $(VIEWS)/
	for corner in $(VIEW_CORNERS); do cp $(FINAL).spef $(VIEWS)/$(DESIGN)_$$corner.spef; done
	@for view in abstract $(VIEW_CORNERS); do \
	    echo "views: $$view"; \
	    VIEW=$$view STAGE=$(notdir $(FINAL)) VIEWS_DIR=$(VIEWS) $(PNR_COMMAND) flow/views.tcl > $(LOGS)/views_$$view.log 2>&1 || \
	        { tail -20 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    echo "views: $${mode} $$corner constraints"; \
	    MODE=$$mode CORNER=$$corner STAGE=$(notdir $(FINAL)) VIEWS_DIR=$(VIEWS) SLACK_DIR=$(VIEW_CHECK) openroad -exit -no_init flow/sdc_views.tcl \
	        > $(VIEW_CHECK)/write_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEW_CHECK)/write_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/pin_order.py --def $(FINAL).def --lef $(VIEWS)/$(DESIGN).lef --output $(VIEWS)/$(DESIGN)_pins.csv
	DESIGN=$(DESIGN) PIN_ORDER=$(VIEWS)/$(DESIGN)_pins.csv LIBERTY_FILES="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)" \
	    sta -no_init -exit scripts/check_liberty.tcl > $(LOGS)/views_liberty.log 2>&1 || { tail -5 $(LOGS)/views_liberty.log; false; }
	@grep -E " (pass|FAIL) " $(LOGS)/views_liberty.log
	$(VIEWS_MAKE) check-sdc-views

# each sdc view, read alone with the netlist and parasitics views and the kit's libraries, against the routed
# database: worst setup and hold slack, and the largest difference of a port's slack, in ps
CHECK_SDC_VIEW = DESIGN=$(DESIGN) VIEW_SET=$(notdir $(BUILD)) SLACK_DIR=$(VIEW_CHECK) sta -no_init -exit scripts/check_sdc_views.tcl
check-sdc-views:
	@mkdir -p $(VIEW_CHECK)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_CHECK)/check_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS) $(CHECK_SDC_VIEW) > $$log 2>&1 || status=1; \
	    grep -E " (pass|FAIL) " $$log || { tail -5 $$log; status=1; }; \
	done; done; exit $$status

# the check must refuse a copy of the functional view at the slow corner whose tap budget is 5 ps later
VIEWS_TEST := build/views_test
test-check-sdc-views:
	rm -rf $(VIEWS_TEST)/sdc && mkdir -p $(VIEWS_TEST)/sdc
	ln -s $(abspath $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_slow.spef) $(VIEWS_TEST)/sdc/
	awk '/^set_input_delay .* -max .* \[get_ports tap_\*\]$$/ { $$5 += 5 } { print }' $(VIEWS)/$(DESIGN)_func_slow.sdc \
	    > $(VIEWS_TEST)/sdc/$(DESIGN)_func_slow.sdc
	! cmp -s $(VIEWS)/$(DESIGN)_func_slow.sdc $(VIEWS_TEST)/sdc/$(DESIGN)_func_slow.sdc
	! MODE=func CORNER=slow VIEWS_DIR=$(VIEWS_TEST)/sdc $(CHECK_SDC_VIEW) > $(VIEWS_TEST)/sdc/check.log 2>&1
	grep -E "^$(notdir $(BUILD)) +func +slow +FAIL .* ports +5\.[0-9]+ tap_" $(VIEWS_TEST)/sdc/check.log

# kit update
# the reduced libraries and the scaled rc rules are derived from the installed kit into a platform folder of the
# build, where the rest of the kit is linked, never copied. Of the kit's other libraries only the macros' views
# are linked, because the cells of the sram threshold voltage and the flop test views hold banned cells too.
# the eco's steps run in a make of their own with FLOW_HOME on the derived kit, so the installed kit, the frozen
# layout and the stamps of both are named by paths that do not follow BUILD and FLOW_HOME
KIT_HOME ?= $(FLOW_HOME)
KIT_PLATFORM := $(KIT_HOME)/platforms/asap7
KIT_ECO := build/kit_eco
KIT_ECO_PLATFORM := $(KIT_ECO)/platforms/asap7
FROZEN_FINAL := build/$(DESIGN)/5_3_fill
FROZEN_STAMPS := build/$(DESIGN)/stamps
CHECK_KIT := python3 scripts/check_kit.py --platform $(KIT_PLATFORM)
$(eval $(call content_stamp,kit_eco,scripts/derive_kit.py,$(FROZEN_STAMPS)))

.PHONY: kit-eco check-kit test-check-kit
kit-eco: $(KIT_ECO_PLATFORM)/manifest.txt
$(KIT_ECO_PLATFORM)/manifest.txt: $(FROZEN_STAMPS)/kit_eco
	rm -rf $(KIT_ECO) && mkdir -p $(KIT_ECO_PLATFORM)
	python3 scripts/derive_kit.py --platform $(KIT_PLATFORM) $(KIT_ECO_PLATFORM) > $(KIT_ECO)/derive_kit.log 2>&1 || { tail -5 $(KIT_ECO)/derive_kit.log; false; }
	@for entry in $(KIT_PLATFORM)/* $(KIT_PLATFORM)/lib/* $(KIT_PLATFORM)/lib/NLDM/fake*; do \
	    target=$(KIT_ECO_PLATFORM)/$${entry#$(KIT_PLATFORM)/}; \
	    [ -e $$target ] || [ -L $$target ] || ln -s $$entry $$target; \
	done
	@tail -1 $(KIT_ECO)/derive_kit.log

check-kit: $(KIT_ECO_PLATFORM)/manifest.txt
	$(CHECK_KIT) --kit $(KIT_ECO_PLATFORM)

# the check must refuse a kit that keeps one banned flop and one unscaled m3 value
test-check-kit: $(KIT_ECO_PLATFORM)/manifest.txt
	python3 tests/cases/faulty_kit.py --platform $(KIT_PLATFORM) --kit $(KIT_ECO_PLATFORM) --output $(KIT_ECO)/faulty
	! $(CHECK_KIT) --kit $(KIT_ECO)/faulty > $(KIT_ECO)/faulty.check
	grep "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib *FAIL" $(KIT_ECO)/faulty.check
	grep "rcx_patterns.rules *FAIL" $(KIT_ECO)/faulty.check

# the kit-update eco
# it starts from the frozen routed database in a build folder of its own, and its result takes the clock-tree
# stage's name there, so that the frozen flow's route steps and checks run on it unchanged under the new kit
ECO_BUILD := build/$(DESIGN)_eco
ECO_HOME := $(abspath $(KIT_ECO))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FLOW_HOME=$(ECO_HOME) KIT_HOME=$(KIT_HOME)
$(eval $(call content_stamp,eco,$(FROZEN_FINAL).odb $(KIT_ECO_PLATFORM)/manifest.txt $(SDC_FILES) $(FLOW_SCRIPTS) \
    flow/eco.tcl flow/report.tcl,$(FROZEN_STAMPS)))

.PHONY: eco-place eco eco-views eco-signoff check-eco test-check-eco
eco-place: $(ECO_BUILD)/4_2_repair.odb
$(ECO_BUILD)/4_2_repair.odb: $(FROZEN_STAMPS)/eco
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) FLOW_HOME=$(ECO_HOME) FROZEN_DATABASE=$(FROZEN_FINAL).odb $(PNR) -exit flow/eco.tcl \
	    > $(ECO_BUILD)/logs/4_eco.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/4_eco.log; false)
	@grep -E "^signal wiring|^eco:|^banned cells left|^4_2_repair:" $(ECO_BUILD)/logs/4_eco.log

# the rtl's synthesis under the updated kit is made beside it, as the reference of the eco's netlist
eco: $(ECO_BUILD)/4_2_repair.odb
	$(ECO_MAKE) synth gds

# the eco's views, then its abstract and pin order against those of the frozen design, which make views writes
FROZEN_VIEWS := build/$(DESIGN)/views
ECO_VIEWS := $(ECO_BUILD)/views
COMPARE_VIEWS = python3 scripts/compare_views.py --frozen-lef $(FROZEN_VIEWS)/$(DESIGN).lef --frozen-pins $(FROZEN_VIEWS)/$(DESIGN)_pins.csv \
    --eco-pins $(ECO_VIEWS)/$(DESIGN)_pins.csv
.PHONY: compare-views test-compare-views
eco-views: eco
	$(ECO_MAKE) views
	$(COMPARE_VIEWS) --eco-lef $(ECO_VIEWS)/$(DESIGN).lef

compare-views:
	$(COMPARE_VIEWS) --eco-lef $(ECO_VIEWS)/$(DESIGN).lef

# the comparison must refuse a copy of the eco's abstract with trig_out one m5 track (48 nm) further east
test-compare-views:
	rm -rf $(VIEWS_TEST)/abstract && mkdir -p $(VIEWS_TEST)/abstract
	awk '$$1 == "PIN" { pin = $$2 } pin == "trig_out" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048 } { print }' \
	    $(ECO_VIEWS)/$(DESIGN).lef > $(VIEWS_TEST)/abstract/$(DESIGN).lef
	! cmp -s $(ECO_VIEWS)/$(DESIGN).lef $(VIEWS_TEST)/abstract/$(DESIGN).lef
	! $(COMPARE_VIEWS) --eco-lef $(VIEWS_TEST)/abstract/$(DESIGN).lef > $(VIEWS_TEST)/abstract/compare.log
	grep "^pins *FAIL.*trig_out has other shapes" $(VIEWS_TEST)/abstract/compare.log

# the eco's own checks: no banned cell, the macros and the outline as frozen, and the floorplan and scan rules
CHECK_ECO = python3 scripts/check_eco.py --frozen-def $(FROZEN_FINAL).def --banned $(KIT_ECO_PLATFORM)/banned_cells.txt
check-eco: eco
	$(CHECK_ECO) --def $(ECO_BUILD)/5_3_fill.def
	FLOW_HOME=$(ECO_HOME) $(CHECK_FLOORPLAN) --def $(ECO_BUILD)/5_3_fill.def

# the check must refuse the frozen layout, which holds banned cells, and an eco layout with one sram moved
test-check-eco: eco
	! $(CHECK_ECO) --def $(FROZEN_FINAL).def > $(ECO_BUILD)/frozen.check
	grep "banned cells *FAIL" $(ECO_BUILD)/frozen.check
	sed -e '0,/fakeram_256x128 + FIXED ( [0-9]*/s//&0/' $(ECO_BUILD)/5_3_fill.def > $(ECO_BUILD)/moved_sram.def
	! $(CHECK_ECO) --def $(ECO_BUILD)/moved_sram.def > $(ECO_BUILD)/moved_sram.check
	grep "macro placement *FAIL" $(ECO_BUILD)/moved_sram.check

# the eco's whole sign-off run, then its own checks and the frozen design's scripts on the eco's layout
ECO_SIGNOFF_SCRIPTS := check-kit test-check-kit check-eco test-check-eco
eco-signoff: eco
	@status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -D build=$(ECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	for target in $(ECO_SIGNOFF_SCRIPTS); do \
	    echo "== $$target"; $(SIGNOFF_MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	for target in check-vt clock-report gate-signoff spare-islands; do \
	    echo "== eco $$target"; $(ECO_MAKE) $$target || { echo "eco $$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# speed grade
# trg_fast is the same rtl implemented anew from synthesis at the 0.714 ns core clock on the updated kit, in the
# outline, pins and sram placement of trg; its steps run in a make of their own with the derived kit as FLOW_HOME
FAST_BUILD ?= build/$(DESIGN)_fast
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_HOME=$(ECO_HOME) KIT_HOME=$(KIT_HOME) \
    CORE_PERIOD=714 FLOW_LEVEL_SETTINGS=flow/settings_fast.tcl SYNTH_VTS="$(FAST_SYNTH_VTS)" FLOORPLAN_START=
FAST_SYNTH_VTS ?= RVT LVT
FAST_FINAL = $(FAST_BUILD)/5_3_fill

.PHONY: fast-synth fast-place fast-cts fast-global-route fast fast-signoff check-fast test-check-fast
fast-synth: kit-eco
	$(FAST_MAKE) synth
fast-place: kit-eco
	$(FAST_MAKE) place
fast-cts: kit-eco
	$(FAST_MAKE) cts
fast-global-route: kit-eco
	$(FAST_MAKE) global-route
fast: kit-eco
	$(FAST_MAKE) gds

# the grade against the layout of trg: no banned cell, the srams and the outline of trg, and the floorplan and scan
# rules; the pins and their order are held by sign-off's frozen table
check-fast: fast
	$(CHECK_ECO) --def $(FAST_FINAL).def
	FLOW_HOME=$(ECO_HOME) $(CHECK_FLOORPLAN) --def $(FAST_FINAL).def

# the check must refuse the layout of trg, which holds banned cells, and a copy of the grade with one sram moved
test-check-fast: fast
	! $(CHECK_ECO) --def $(FROZEN_FINAL).def > $(FAST_BUILD)/frozen.check
	grep "banned cells *FAIL" $(FAST_BUILD)/frozen.check
	sed -e '0,/fakeram_256x128 + FIXED ( [0-9]*/s//&0/' $(FAST_FINAL).def > $(FAST_BUILD)/moved_sram.def
	! $(CHECK_ECO) --def $(FAST_BUILD)/moved_sram.def > $(FAST_BUILD)/moved_sram.check
	grep "macro placement *FAIL" $(FAST_BUILD)/moved_sram.check

# the grade's whole sign-off run, then its own checks and the project's scripts on its layout
fast-signoff: fast
	@status=0; \
	signoff run signoff/$(DESIGN)_fast.toml -D build=$(FAST_BUILD) $(SIGNOFF_ARGS) || status=1; \
	for target in check-fast test-check-fast; do \
	    echo "== $$target"; $(SIGNOFF_MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	for target in check-vt clock-report gate-signoff spare-islands; do \
	    echo "== fast $$target"; $(FAST_MAKE) $$target || { echo "fast $$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# the grade's views, then its abstract and pin order against those of trg, which make views writes
FAST_VIEWS = $(FAST_BUILD)/views
COMPARE_FAST_VIEWS = python3 scripts/compare_views.py --frozen-lef $(FROZEN_VIEWS)/$(DESIGN).lef \
    --frozen-pins $(FROZEN_VIEWS)/$(DESIGN)_pins.csv --eco-pins $(FAST_VIEWS)/$(DESIGN)_pins.csv
.PHONY: fast-views test-compare-fast-views
fast-views: fast
	$(FAST_MAKE) views
	$(COMPARE_FAST_VIEWS) --eco-lef $(FAST_VIEWS)/$(DESIGN).lef

# the comparison must refuse a copy of the grade's abstract with trig_out one m5 track further east
test-compare-fast-views:
	rm -rf $(VIEWS_TEST)/fast_abstract && mkdir -p $(VIEWS_TEST)/fast_abstract
	awk '$$1 == "PIN" { pin = $$2 } pin == "trig_out" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048 } { print }' \
	    $(FAST_VIEWS)/$(DESIGN).lef > $(VIEWS_TEST)/fast_abstract/$(DESIGN).lef
	! cmp -s $(FAST_VIEWS)/$(DESIGN).lef $(VIEWS_TEST)/fast_abstract/$(DESIGN).lef
	! $(COMPARE_FAST_VIEWS) --eco-lef $(VIEWS_TEST)/fast_abstract/$(DESIGN).lef > $(VIEWS_TEST)/fast_abstract/compare.log
	grep "^pins *FAIL.*trig_out has other shapes" $(VIEWS_TEST)/fast_abstract/compare.log

# release
# sign-off of the three levels with the command's release bars, then the hand-off views of each with their checks
# and the checks' failing-input tests. A release run holds its figures to runs/signoff.csv and cannot write it, so
# the record is written by a run of its own, make signoff SIGNOFF_ARGS="-j 8 --record"
.PHONY: release
release:
	@status=0; \
	$(SIGNOFF_MAKE) -k --no-print-directory signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release" || status=1; \
	$(SIGNOFF_MAKE) --no-print-directory views eco-views fast-views test-check-sdc-views test-compare-views \
	    test-compare-fast-views || status=1; \
	$(ECO_MAKE) test-check-sdc-views || status=1; \
	$(FAST_MAKE) test-check-sdc-views || status=1; \
	exit $$status

# metal-only eco
# a patch of spare-cell edits (METAL_ECO_PATCH, a Tcl file in the stage's procs) on a level's routed database, in a
# folder of its own, with the netlist of the gate-level checks, the comparison with the start, the floorplan and scan
# check and the GDS. The level's own make call gives the kit and settings, so eco-metal-eco and fast-metal-eco patch
# trg_eco and trg_fast.
METAL_ECO_BUILD ?= $(BUILD)_metal_eco
METAL_ECO_START ?= $(FINAL)
METAL_ECO_PATCH ?=
METAL_ECO_LOG = $(METAL_ECO_BUILD)/logs/5_metal_eco.log
.PHONY: metal-eco metal-eco-gate eco-metal-eco fast-metal-eco
metal-eco: $(METAL_ECO_START).odb $(METAL_ECO_START).def
	@test -f "$(METAL_ECO_PATCH)" || { echo "metal-eco: METAL_ECO_PATCH names no patch file"; false; }
	@mkdir -p $(METAL_ECO_BUILD)/logs $(METAL_ECO_BUILD)/gate
	BUILD_DIR=$(METAL_ECO_BUILD) START_DATABASE=$(METAL_ECO_START).odb PATCH=$(METAL_ECO_PATCH) $(PNR) -exit flow/metal_eco.tcl \
	    > $(METAL_ECO_LOG) 2>&1 || (tail -20 $(METAL_ECO_LOG); false)
	@grep -E "^metal eco:|^5_3_fill:" $(METAL_ECO_LOG)
	DATABASE=$(METAL_ECO_BUILD)/5_3_fill.odb NETLIST=$(METAL_ECO_BUILD)/gate/5_3_fill.v $(PNR) -exit tests/gate/write_netlist.tcl \
	    > $(METAL_ECO_BUILD)/gate/write_netlist.log 2>&1 || (tail -5 $(METAL_ECO_BUILD)/gate/write_netlist.log; false)
	$(CHECK_METAL_ECO) --nets $(METAL_ECO_BUILD)/reports/metal_eco.nets
	$(CHECK_FLOORPLAN) --def $(METAL_ECO_BUILD)/5_3_fill.def
	klayout -zz -rd defin=$(METAL_ECO_BUILD)/5_3_fill.def -rd gdsout=$(METAL_ECO_BUILD)/$(DESIGN).gds -r flow/gds.py \
	    > $(METAL_ECO_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(METAL_ECO_BUILD)/logs/6_gds.log; false)
	@tail -1 $(METAL_ECO_BUILD)/logs/6_gds.log

# the shift and reset simulations on the eco's netlist; its folder holds no flow stage, so make is told to take
# the database as it is
metal-eco-gate:
	$(MAKE) --no-print-directory scan-sim reset-sim BUILD=$(METAL_ECO_BUILD) GATE_NETLIST=$(METAL_ECO_BUILD)/gate/5_3_fill.v \
	    -o $(METAL_ECO_BUILD)/5_3_fill.odb

# the wiring check must refuse the patched layout when one of the touched nets is left off its list
CHECK_METAL_ECO = python3 scripts/check_metal_eco.py --start-def $(METAL_ECO_START).def --def $(METAL_ECO_BUILD)/5_3_fill.def
.PHONY: test-check-metal-eco
test-check-metal-eco:
	tail -n +2 $(METAL_ECO_BUILD)/reports/metal_eco.nets > $(METAL_ECO_BUILD)/reports/metal_eco_short.nets
	! $(CHECK_METAL_ECO) --nets $(METAL_ECO_BUILD)/reports/metal_eco_short.nets > $(METAL_ECO_BUILD)/reports/metal_eco_short.check
	grep "^net wiring *FAIL.*untouched but changed" $(METAL_ECO_BUILD)/reports/metal_eco_short.check

# the cost of one spare inverter pair on the worst path of each closure class: the pair goes into the net of the
# path's load nearest a free spare inverter, on a copy of the level's routed layout, and the path and the class
# are timed at the slow and the fast corner, one a session, before and after
SPARE_COST_CLASSES := tap shelf level_advance chain_end
SPARE_COST_DIR = $(BUILD)_spare_cost
SPARE_COST = CLASS=$$class PATCH=$(SPARE_COST_DIR)/$$class.tcl PATH_FILE=$(SPARE_COST_DIR)/$$class.path $(PNR) -exit tests/cases/spare_cost.tcl
.PHONY: spare-cost eco-spare-cost fast-spare-cost
spare-cost: $(FINAL).odb
	@mkdir -p $(SPARE_COST_DIR)
	@for class in $(SPARE_COST_CLASSES); do \
	    log=$(SPARE_COST_DIR)/$$class; \
	    BUILD_DIR=$(BUILD) CORNER=slow ACTION=patch $(SPARE_COST) > $$log.patch.log 2>&1 || { tail -5 $$log.patch.log; exit 1; }; \
	    grep "^cost path" $$log.patch.log; \
	    $(MAKE) --no-print-directory metal-eco METAL_ECO_PATCH=$$log.tcl METAL_ECO_BUILD=$$log > $$log.eco.log 2>&1 || \
	        { tail -5 $$log.eco.log; exit 1; }; \
	    for corner in slow fast; do for folder in $(BUILD) $$log; do \
	        BUILD_DIR=$$folder CORNER=$$corner ACTION=read $(SPARE_COST) > $$log.read.log 2>&1 || { tail -5 $$log.read.log; exit 1; }; \
	        echo "$$(grep "^cost slack" $$log.read.log) $$([ $$folder = $(BUILD) ] && echo before || echo after)"; \
	    done; done; \
	done

eco-spare-cost:
	$(ECO_MAKE) spare-cost
fast-spare-cost:
	$(FAST_MAKE) spare-cost

eco-metal-eco:
	$(ECO_MAKE) metal-eco
fast-metal-eco:
	$(FAST_MAKE) metal-eco

clean-flow:
	rm -rf $(BUILD)

include $(wildcard tools/*.mk)

# the checks of every landing
# sign-off's function checks on the sources, the ring bench and the prescale wrap on the rtl, the flow through
# global placement with its checks, equivalence of that netlist, the floorplan and scan targets on the placed
# design, sign-off's early run on the placed DEF, the derived kit of the eco with its check, and the same function
# checks and early run for the speed grade
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage
SIGNOFF_CI_ARGS ?=
.PHONY: ci ci-signoff ci-early
ci: ci-signoff sim-ci ci-flow equivalence check-floorplan test-check-floorplan test-spare-islands ci-early check-kit test-check-kit ci-fast

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_ONLY) $(SIGNOFF_CI_ARGS)

ci-early: $(BUILD)/early.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/early.def $(SIGNOFF_CI_ARGS)

# the speed grade: its function checks at 0.714 ns, and its flow through global placement with the early run
SIGNOFF_FAST_ONLY ?= lock,design,bench
.PHONY: ci-fast
ci-fast: kit-eco
	signoff run signoff/$(DESIGN)_fast.toml --only $(SIGNOFF_FAST_ONLY) $(SIGNOFF_CI_ARGS)
	$(FAST_MAKE) early-def
	signoff run signoff/$(DESIGN)_fast.toml --early $(FAST_BUILD)/early.def $(SIGNOFF_CI_ARGS)
