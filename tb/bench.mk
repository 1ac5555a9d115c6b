# testbench of fma_pipe: make bench (two-state, Verilator) and make bench-4state
BENCH_TOP ?= fma_pipe_tb
BENCH_DIR ?= $(BUILD)/bench
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_MODELS ?= tb/fakeregfile_64x64.sv $(sort $(wildcard tb/cells/*.sv))
BENCH_SOURCES ?= tb/ahb_lite_master.sv tb/fma_pipe_tb.sv
# clock-gating checks bound into the design, for RTL runs only
BENCH_CHECKS ?= tb/fma_pipe_gating.sv
BENCH_RUNS ?= tb/runs.txt
BENCH_PERIOD_NS ?= 0.943
BENCH_ARGS ?=
BENCH_ONLY ?=

VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS ?= --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# the four-state simulator compiles and runs in one command; tools/tools.mk names it
SIM_FOURSTATE ?=
SIM_FOURSTATE_FLAGS ?=

BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_CHECKS)
BENCH_BINARY = $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-4state bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator $(BENCH_FILES)

# one line of plusargs per run; a run passes when its last line, before the simulator's own
# closing lines that start with a dash, is BENCH PASS
define bench_loop
	@mkdir -p $(BENCH_DIR)/$(1); \
	failed=0; total=0; \
	while read -r line; do \
	  [ -z "$$line" ] && continue; \
	  name=$$(echo $$line | sed 's/^+//; s/ +/,/g'); \
	  case "$$name" in *$(BENCH_ONLY)*) ;; *) continue ;; esac; \
	  total=$$((total + 1)); \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$line $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  seconds=$$((tenths / 10)).$$((tenths % 10)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %-40s %6s s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL  %-40s %6s s  exit %s, see %s\n" "$$name" "$$seconds" "$$status" "$$log"; \
	    grep -m 1 '^ERROR' $$log | sed 's/^/      /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done < $(BENCH_RUNS); \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]
endef

bench: $(BENCH_BINARY)
	$(call bench_loop,verilator,$(BENCH_BINARY))

bench-4state: $(BENCH_FILES)
	@if [ -z "$(SIM_FOURSTATE)" ]; then echo "SIM_FOURSTATE is not set; tools/tools.mk names the four-state simulator"; exit 1; fi
	@mkdir -p $(BENCH_DIR)/fourstate
	@printf "%s\n" $(BENCH_FILES) > $(BENCH_DIR)/fourstate/files.f
	$(call bench_loop,fourstate,$(SIM_FOURSTATE) $(SIM_FOURSTATE_FLAGS) -f $(BENCH_DIR)/fourstate/files.f --top $(BENCH_TOP))
