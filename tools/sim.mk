SIM_DIR ?= build/sim
SIM_TESTS ?= workload rearm freeze registers ring_gaps core_reset resets compare prescale disarm_trigger random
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

# the ring bench and the prescale wrap in the simulator's faster build, for every landing
.PHONY: sim-ci
sim-ci: sim-ring-poppy sim-long-poppy
