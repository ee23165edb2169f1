# testbench runs in Verilator and Poppy

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
SIM_TOP = kodiak_rdoq_tb
SIM_PERIOD_NS ?= 1.176
SIM_RTL = $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv)
SIM_BENCH = tb/kodiak_rdoq_tb.sv
SIM_SOURCES = $(SIM_RTL) $(SIM_BENCH)

# the clock gate instantiates a kit cell, whose model is read from the platform as a library
FLOW_HOME ?= /opt/orfs/flow
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# one entry for each run of the bench plusargs in design.json
SIM_TESTS = sizes mixed workload core_reset lite_reset tables framing short_lines qpmix clip enable table_reset
SIM_ARGS_mixed = +test=mixed +seed=1
sim_args = $(if $(SIM_ARGS_$(1)),$(SIM_ARGS_$(1)),+test=$(1)) +period_ns=$(SIM_PERIOD_NS)

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --top-module $(SIM_TOP) -j $(SIM_THREADS) --build-jobs $(SIM_THREADS)
SIM_VERILATOR_BINARY = $(SIM_BUILD)/verilator/V$(SIM_TOP)

POPPY ?= poppy
POPPY_FLAGS = --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# a gate-level run of a netlist with the kit's cell models, for scripts that fill in {files} and {top}
GATE_SIMULATOR = $(POPPY) sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS)

# a run passes when its last line is BENCH PASS, not counting the lines starting with "- " that Verilator adds
define sim_judge
	@if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then echo "PASS $(2) ($$(cat $(1).seconds) s)"; \
	 else echo "FAIL $(2), see $(1)"; tail -n 5 $(1); exit 1; fi
endef

.PHONY: sim-lint sim-verilator sim-poppy

sim-lint:
	$(VERILATOR) --lint-only -Wall -Wno-fatal -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-DECLFILENAME --timing --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) $(SIM_SOURCES) -v $(SIM_CELLS)

$(SIM_VERILATOR_BINARY): $(SIM_SOURCES) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator $(SIM_SOURCES) -v $(SIM_CELLS) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/verilator/build.log; exit 1; }

$(SIM_BUILD)/files.f: $(SIM_SOURCES) tools/sim.mk
	@mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_SOURCES) '-v $(SIM_CELLS)' > $@

sim-verilator: $(addprefix sim-verilator-,$(SIM_TESTS))

sim-verilator-%: $(SIM_VERILATOR_BINARY)
	@start=$$(date +%s.%N); \
	 $(SIM_VERILATOR_BINARY) $(call sim_args,$*) > $(SIM_BUILD)/verilator/$*.log 2>&1; \
	 awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }" > $(SIM_BUILD)/verilator/$*.log.seconds
	$(call sim_judge,$(SIM_BUILD)/verilator/$*.log,verilator $*)

sim-poppy: $(addprefix sim-poppy-,$(SIM_TESTS))

sim-poppy-%: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@start=$$(date +%s.%N); \
	 $(POPPY) sim -f $(SIM_BUILD)/files.f $(POPPY_FLAGS) $(call sim_args,$*) > $(SIM_BUILD)/poppy/$*.log 2>&1; \
	 awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }" > $(SIM_BUILD)/poppy/$*.log.seconds
	$(call sim_judge,$(SIM_BUILD)/poppy/$*.log,poppy $*)

# a single run in the faster simulator, for checks outside this folder: sim-quick-TEST, whose log is
# $(call sim_quick_log,SIM_BUILD,TEST)
sim-quick-%: sim-poppy-%
	@true
sim_quick_log = $(1)/poppy/$(2).log
