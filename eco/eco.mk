# release 1.2: STATUS bit 1 for ops of the reserved codes, a metal-only change of the frozen design
# rtl/ and tb/ stay frozen; make copies them under $(ECO_SRC) and applies the patches there.
ifeq ($(origin stamp),undefined)
include flow/common/stamp.mk
endif

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/reserved_op.patch
ECO_TB_PATCH := eco/reserved_op_tb.patch
ECO_FAULTS := $(sort $(wildcard eco/faults/*.patch))

ECO_BASE_RTL := $(sort $(wildcard rtl/*.sv))
ECO_BASE_TB := $(sort $(wildcard tb/*.sv)) tb/runs.txt
ECO_BASE_CELLS := $(sort $(wildcard tb/cells/*.sv))
ECO_INPUTS := $(ECO_BASE_RTL) $(ECO_BASE_TB) $(ECO_BASE_CELLS) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

ECO_RTL := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_MODELS := $(ECO_SRC)/tb/fakeregfile_64x64.sv $(addprefix $(ECO_SRC)/,$(ECO_BASE_CELLS))
ECO_SOURCES := $(ECO_SRC)/tb/ahb_lite_master.sv $(ECO_SRC)/tb/fma_pipe_tb.sv
ECO_CHECKS := $(ECO_SRC)/tb/fma_pipe_gating.sv $(ECO_SRC)/tb/fma_lane_window.sv $(ECO_SRC)/tb/fma_pipe_status.sv

# the bench's machinery with the patched copies; BENCH_ONLY and BENCH_ARGS pass through
ECO_BENCH = BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL)" BENCH_MODELS="$(ECO_MODELS)" \
            BENCH_SOURCES="$(ECO_SOURCES)" BENCH_CHECKS="$(ECO_CHECKS)" BENCH_RUNS=$(ECO_SRC)/tb/runs.txt

.PHONY: eco-sources eco-bench eco-bench-4state eco-faults

$(ECO_DIR)/stamps/sources: $(ECO_INPUTS) FORCE
	$(call stamp,$@,$(ECO_INPUTS))

# bench.f holds the RTL run's files, bench_netlist.f the bench alone for a netlist run, which adds
# the netlist and the cell models
$(ECO_SRC)/bench.f: $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb/cells
	cp $(ECO_BASE_RTL) $(ECO_SRC)/rtl/
	cp $(ECO_BASE_TB) $(ECO_SRC)/tb/
	cp $(ECO_BASE_CELLS) $(ECO_SRC)/tb/cells/
	patch -d $(ECO_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $(ECO_TB_PATCH)
	printf "%s\n" $(ECO_SRC)/tb/fakeregfile_64x64.sv $(ECO_SOURCES) > $(ECO_SRC)/bench_netlist.f
	printf "%s\n" $(ECO_RTL) $(ECO_MODELS) $(ECO_SOURCES) $(ECO_CHECKS) > $@

eco-sources: $(ECO_SRC)/bench.f

eco-bench: eco-sources
	$(MAKE) --no-print-directory bench $(ECO_BENCH)

eco-bench-4state: eco-sources
	$(MAKE) --no-print-directory bench-4state $(ECO_BENCH)

# bad inputs of the reserved runs in the four-state simulator: the base RTL, which lacks bit 1, and
# each fault of eco/faults on the patched RTL; a fault counts as caught when a run ends in BENCH FAIL
# with the status checker bound in; a second pass without that checker shows what the ports alone catch
eco-faults: eco-sources
	@missed=0; \
	for fault in base $(basename $(notdir $(ECO_FAULTS))); do \
	  dir=$(ECO_DIR)/faults/$$fault; \
	  rm -rf $$dir; \
	  mkdir -p $$dir/rtl; \
	  if [ $$fault = base ]; then \
	    cp $(ECO_BASE_RTL) $$dir/rtl/; \
	    checks=$(ECO_SRC)/tb/fma_pipe_gating.sv; \
	  else \
	    cp $(ECO_RTL) $$dir/rtl/; \
	    patch -d $$dir -p1 -s -F 0 --no-backup-if-mismatch < eco/faults/$$fault.patch || exit 1; \
	    checks="$(ECO_CHECKS)"; \
	  fi; \
	  $(MAKE) --no-print-directory bench-4state $(ECO_BENCH) BENCH_DIR=$$dir BENCH_RTL="$$(echo $$dir/rtl/*.sv)" \
	    BENCH_CHECKS="$$checks" BENCH_ONLY=test=reserved > $$dir/bench.log 2>&1; \
	  $(MAKE) --no-print-directory bench-4state $(ECO_BENCH) BENCH_DIR=$$dir/ports BENCH_RTL="$$(echo $$dir/rtl/*.sv)" \
	    BENCH_CHECKS=$(ECO_SRC)/tb/fma_pipe_gating.sv BENCH_ONLY=test=reserved > $$dir/ports.log 2>&1; \
	  ports=missed; \
	  grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' $$dir/ports.log && ports=caught; \
	  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' $$dir/bench.log; then \
	    printf "caught  %-24s %s, at the ports alone %s\n" $$fault "$$(grep -E '^[0-9]+ passed' $$dir/bench.log)" $$ports; \
	    grep -m 1 '^      ERROR' $$dir/bench.log || true; \
	    [ $$ports = caught ] && { grep -m 1 '^      ERROR' $$dir/ports.log || true; }; \
	  else \
	    printf "MISSED  %-24s see %s\n" $$fault $$dir/bench.log; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$missed bad inputs missed"; \
	[ $$missed -eq 0 ]
