SIM_DIR ?= build/sim
SIM_TESTS ?= workload rearm freeze registers ring_gaps core_reset resets compare prescale disarm_trigger random reset_capture
SIM_LONG_TESTS ?= prescale_wrap
SIM_RING_DIR ?= build/sim_ring
SIM_RING_TESTS ?= same_address core_resets ring_resets
SIM_PERIOD_NS ?= 0.909
SIM_SEED ?= 1
SIM_JOBS ?= 6
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_RTL := rtl/trg_pkg.sv $(filter-out rtl/trg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := tb/trg_model.sv tb/fakeram_256x128.sv tb/trg_bench_pkg.sv tb/trg_bench_clocks.sv
SIM_TB := $(SIM_BENCH) tb/trg_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_TB)
SIM_RING_SOURCES := $(SIM_RTL) $(SIM_BENCH) tb/trg_ring_tb.sv

.PHONY: sim sim-verilator sim-poppy sim-long sim-long-verilator sim-long-poppy sim-ring sim-ring-verilator sim-ring-poppy

sim: sim-verilator sim-poppy sim-ring sim-long
sim-long: sim-long-verilator sim-long-poppy
sim-ring: sim-ring-verilator sim-ring-poppy

# the clock gate cell comes from the kit's models, read as a library
# arguments: build folder, top module, sources
define verilate
	mkdir -p $(1)
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(2) -Mdir $(1)/verilator $(3) -v $(SIM_KIT_CELLS) > $(1)/verilator.log 2>&1 \
	  || (tail -40 $(1)/verilator.log; exit 1)
endef

define file_list
	mkdir -p $(dir $(1))
	printf '%s\n' $(2) -v $(SIM_KIT_CELLS) > $(1)
endef

# a run passes on a BENCH PASS line with no BENCH FAIL line and a zero exit status
# arguments: log prefix, runs, simulator command
define run_benches
	@fail=0; for test in $(2); do \
	  start=$$(date +%s.%N); \
	  $(3) +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(1)_$$test.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(1)_$$test.log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$result"; \
	  if grep -q '^BENCH FAIL' $(1)_$$test.log || ! grep -q '^BENCH PASS' $(1)_$$test.log || [ $$status -ne 0 ]; then fail=1; fi; \
	done; exit $$fail
endef

SIM_POPPY = poppy sim -nospecify --seed $(SIM_SEED) -f

$(SIM_DIR)/files.f: $(SIM_SOURCES)
	$(call file_list,$@,$(SIM_SOURCES))

$(SIM_RING_DIR)/files.f: $(SIM_RING_SOURCES)
	$(call file_list,$@,$(SIM_RING_SOURCES))

$(SIM_DIR)/verilator/Vtrg_tb: $(SIM_SOURCES)
	$(call verilate,$(SIM_DIR),trg_tb,$(SIM_SOURCES))

$(SIM_RING_DIR)/verilator/Vtrg_ring_tb: $(SIM_RING_SOURCES)
	$(call verilate,$(SIM_RING_DIR),trg_ring_tb,$(SIM_RING_SOURCES))

sim-verilator: $(SIM_DIR)/verilator/Vtrg_tb
	$(call run_benches,$(SIM_DIR)/verilator,$(SIM_TESTS),$<)

sim-poppy: $(SIM_DIR)/files.f
	$(call run_benches,$(SIM_DIR)/poppy,$(SIM_TESTS),$(SIM_POPPY) $< --top trg_tb)

# the prescale wrap counts 2^20 matches, so it runs on the RTL alone and outside the sign-off bench
sim-long-verilator: $(SIM_DIR)/verilator/Vtrg_tb
	$(call run_benches,$(SIM_DIR)/verilator,$(SIM_LONG_TESTS),$<)

sim-long-poppy: $(SIM_DIR)/files.f
	$(call run_benches,$(SIM_DIR)/poppy,$(SIM_LONG_TESTS),$(SIM_POPPY) $< --top trg_tb)

sim-ring-verilator: $(SIM_RING_DIR)/verilator/Vtrg_ring_tb
	$(call run_benches,$(SIM_RING_DIR)/verilator,$(SIM_RING_TESTS),$<)

sim-ring-poppy: $(SIM_RING_DIR)/files.f
	$(call run_benches,$(SIM_RING_DIR)/poppy,$(SIM_RING_TESTS),$(SIM_POPPY) $< --top trg_ring_tb)

# the ring bench, the prescale wrap, the resets sweep and the node checker's faults in the simulator's faster
# build, for every landing
.PHONY: sim-ci
sim-ci: sim-ring-poppy sim-long-poppy sim-sweep-poppy sim-node-faults-poppy

# reset stretch: one unit, a core reset of one or two cycles swept across a request in flight, with the
# synchronizers' first stages taking either value inside the crossing window
SIM_STRETCH_DIR ?= build/sim_stretch
SIM_STRETCH_1_0_DIR ?= build/sim_stretch_1_0
SIM_STRETCH_PERIODS ?= 0.714 0.909
SIM_STRETCH_1_0_PERIODS ?= 0.714
SIM_STRETCH_CROSSINGS ?= worst random
# release 1.0 (tag v1.0), named by its commit because a clone may come without tags
SIM_STRETCH_RELEASE ?= b2699e1
# a stretch other than the release's, for a broken copy of its bridge
SIM_STRETCH_1_0_CYCLES ?=

SIM_STRETCH_COPY := $(SIM_STRETCH_1_0_DIR)/$(if $(SIM_STRETCH_1_0_CYCLES),stretch_$(SIM_STRETCH_1_0_CYCLES),release)
SIM_STRETCH_BENCH := $(SIM_BENCH) tb/trg_reset_stretch_tb.sv
SIM_STRETCH_SOURCES := $(SIM_RTL) $(SIM_STRETCH_BENCH)
SIM_STRETCH_1_0_RTL := $(patsubst rtl/%,$(SIM_STRETCH_COPY)/rtl/%,$(SIM_RTL))
SIM_STRETCH_1_0_SOURCES := $(SIM_STRETCH_1_0_RTL) $(SIM_STRETCH_BENCH)

# a run passes on a BENCH PASS line with no BENCH FAIL line and a zero exit status
# arguments: log prefix, periods, simulator command
define run_stretch
	@fail=0; for period in $(2); do for crossing in $(SIM_STRETCH_CROSSINGS); do \
	  log=$(1)_$${period}_$$crossing.log; \
	  start=$$(date +%s.%N); \
	  $(3) +period_ns=$$period +seed=$(SIM_SEED) +crossing=$$crossing > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  printf '%-16s %6.2f s  %s\n' "$$period $$crossing" $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -E '^stretch:' $$log; \
	  grep -m 1 -E '^BENCH FAIL .' $$log; \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log || [ $$status -ne 0 ]; then fail=1; fi; \
	done; done; exit $$fail
endef

.PHONY: sim-stretch sim-stretch-verilator sim-stretch-poppy sim-stretch-1-0 sim-stretch-1-0-verilator sim-stretch-1-0-poppy

sim-stretch: sim-stretch-verilator sim-stretch-poppy
sim-stretch-1-0: sim-stretch-1-0-verilator sim-stretch-1-0-poppy

$(SIM_STRETCH_DIR)/files.f: $(SIM_STRETCH_SOURCES)
	$(call file_list,$@,$(SIM_STRETCH_SOURCES))

$(SIM_STRETCH_DIR)/verilator/Vtrg_reset_stretch_tb: $(SIM_STRETCH_SOURCES)
	$(call verilate,$(SIM_STRETCH_DIR),trg_reset_stretch_tb,$(SIM_STRETCH_SOURCES))

sim-stretch-verilator: $(SIM_STRETCH_DIR)/verilator/Vtrg_reset_stretch_tb
	$(call run_stretch,$(SIM_STRETCH_DIR)/verilator,$(SIM_STRETCH_PERIODS),$<)

sim-stretch-poppy: $(SIM_STRETCH_DIR)/files.f
	$(call run_stretch,$(SIM_STRETCH_DIR)/poppy,$(SIM_STRETCH_PERIODS),$(SIM_POPPY) $< --top trg_reset_stretch_tb)

# the release's bridge with the current RTL around it, so that the stretch is the only difference
$(SIM_STRETCH_COPY)/rtl/%.sv: rtl/%.sv
	mkdir -p $(dir $@)
	cp $< $@

$(SIM_STRETCH_COPY)/rtl/trg_ring_bridge.sv:
	mkdir -p $(dir $@)
	git show $(SIM_STRETCH_RELEASE):rtl/trg_ring_bridge.sv > $@.tmp
	$(if $(SIM_STRETCH_1_0_CYCLES),sed -i 's/localparam int STRETCH_CYCLES = [0-9]*;/localparam int STRETCH_CYCLES = $(SIM_STRETCH_1_0_CYCLES);/' $@.tmp)
	grep -q 'localparam int STRETCH_CYCLES = $(or $(SIM_STRETCH_1_0_CYCLES),[0-9]*);' $@.tmp
	mv $@.tmp $@

$(SIM_STRETCH_COPY)/files.f: $(SIM_STRETCH_1_0_SOURCES)
	$(call file_list,$@,$(SIM_STRETCH_1_0_SOURCES))

$(SIM_STRETCH_COPY)/verilator/Vtrg_reset_stretch_tb: $(SIM_STRETCH_1_0_SOURCES)
	$(call verilate,$(SIM_STRETCH_COPY),trg_reset_stretch_tb,$(SIM_STRETCH_1_0_SOURCES))

sim-stretch-1-0-verilator: $(SIM_STRETCH_COPY)/verilator/Vtrg_reset_stretch_tb
	$(call run_stretch,$(SIM_STRETCH_COPY)/verilator,$(SIM_STRETCH_1_0_PERIODS),$<)

sim-stretch-1-0-poppy: $(SIM_STRETCH_COPY)/files.f
	$(call run_stretch,$(SIM_STRETCH_COPY)/poppy,$(SIM_STRETCH_1_0_PERIODS),$(SIM_POPPY) $< --top trg_reset_stretch_tb)

# one case of the testbench over core periods and seeds, in both simulators, on the RTL
SIM_SWEEP_DIR ?= build/sim_sweep
SIM_SWEEP_TEST ?= resets
SIM_SWEEP_PERIODS ?= 0.714 0.75 0.78 0.81 0.83 0.86 0.889 0.909
SIM_SWEEP_SEEDS ?= 1 2 3

# a run passes on a BENCH PASS line with no BENCH FAIL line and a zero exit status
# arguments: log prefix, simulator command
define run_sweep
	@fail=0; for period in $(SIM_SWEEP_PERIODS); do for seed in $(SIM_SWEEP_SEEDS); do \
	  log=$(1)_$(SIM_SWEEP_TEST)_$${period}_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(2) +test=$(SIM_SWEEP_TEST) +seed=$$seed +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' "$(SIM_SWEEP_TEST) $$period seed $$seed" $$(echo "$$end - $$start" | bc) "$$result"; \
	  grep -m 1 -E '^BENCH FAIL .' $$log; \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log || [ $$status -ne 0 ]; then fail=1; fi; \
	done; done; exit $$fail
endef

.PHONY: sim-sweep sim-sweep-verilator sim-sweep-poppy

sim-sweep: sim-sweep-verilator sim-sweep-poppy

$(SIM_SWEEP_DIR)/files.f: $(SIM_SOURCES)
	$(call file_list,$@,$(SIM_SOURCES))

$(SIM_SWEEP_DIR)/verilator/Vtrg_tb: $(SIM_SOURCES)
	$(call verilate,$(SIM_SWEEP_DIR),trg_tb,$(SIM_SOURCES))

sim-sweep-verilator: $(SIM_SWEEP_DIR)/verilator/Vtrg_tb
	$(call run_sweep,$(SIM_SWEEP_DIR)/verilator,$<)

# the simulator's own seed follows the bench's
sim-sweep-poppy: $(SIM_SWEEP_DIR)/files.f
	$(call run_sweep,$(SIM_SWEEP_DIR)/poppy,poppy sim -nospecify --seed $$seed -f $< --top trg_tb)

# the node checker's own test: copies of the RTL with a fault planted in the ring node around a ring reset
# (tests/cases/faulty_node.py) must fail the resets case with the checker's message for that fault
SIM_FAULT_DIR ?= build/sim_node_faults
SIM_NODE_FAULTS ?= valid_in_reset response_in_window
SIM_FAULT_PERIODS ?= 0.714 0.909

# arguments: simulator name, command to build the copy in $$dir, command to run it
define run_node_faults
	@fail=0; for fault in $(SIM_NODE_FAULTS); do \
	  dir=$(SIM_FAULT_DIR)/$(1)/$$fault; \
	  message=$$(python3 tests/cases/faulty_node.py $$fault --message) || exit 1; \
	  python3 tests/cases/faulty_node.py $$fault --rtl rtl --output $$dir/rtl || exit 1; \
	  $(2) || { echo "$$fault: the faulted copy does not build"; exit 1; }; \
	  for period in $(SIM_FAULT_PERIODS); do \
	    log=$$dir/resets_$$period.log; \
	    $(3) +test=resets +seed=$(SIM_SEED) +period_ns=$$period > $$log 2>&1; \
	    first=$$(grep -m 1 -E '^BENCH FAIL .' $$log); \
	    if grep -q '^BENCH FAIL' $$log && grep -q -F "$$message" $$log; then \
	      printf '%-20s %-6s fails as it must: %s\n' $$fault $$period "$$first"; \
	    elif grep -q '^BENCH FAIL' $$log; then \
	      printf '%-20s %-6s FAILED WITHOUT "%s": %s\n' $$fault $$period "$$message" "$$first"; fail=1; \
	    else \
	      printf '%-20s %-6s NOT CAUGHT: the faulted copy passed the resets case\n' $$fault $$period; fail=1; \
	    fi; \
	  done; \
	done; exit $$fail
endef

SIM_FAULT_RTL = $(patsubst rtl/%,$$dir/rtl/%,$(SIM_RTL))

.PHONY: sim-node-faults sim-node-faults-verilator sim-node-faults-poppy

sim-node-faults: sim-node-faults-verilator sim-node-faults-poppy

sim-node-faults-verilator: $(SIM_RTL) $(SIM_TB) tests/cases/faulty_node.py
	$(call run_node_faults,verilator,verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module trg_tb -Mdir $$dir/verilator $(SIM_FAULT_RTL) $(SIM_TB) -v $(SIM_KIT_CELLS) > $$dir/verilator.log 2>&1,$$dir/verilator/Vtrg_tb)

sim-node-faults-poppy: $(SIM_RTL) $(SIM_TB) tests/cases/faulty_node.py
	$(call run_node_faults,poppy,printf '%s\n' $(SIM_FAULT_RTL) $(SIM_TB) -v $(SIM_KIT_CELLS) > $$dir/files.f,$(SIM_POPPY) $$dir/files.f --top trg_tb)
