# testbench of fma_pipe: make bench (two-state, Verilator) and make bench-4state
BENCH_TOP ?= fma_pipe_tb
BENCH_DIR ?= $(BUILD)/bench
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_MODELS ?= tb/fakeregfile_64x64.sv $(sort $(wildcard tb/cells/*.sv))
BENCH_SOURCES ?= tb/ahb_lite_master.sv tb/fma_pipe_tb.sv
# checkers bound into the design, for RTL runs only
BENCH_CHECKS ?= tb/fma_pipe_gating.sv tb/fma_lane_window.sv tb/fma_pipe_status.sv tb/fma_pipe_stage_gates.sv \
  tb/fma_lane_quiet.sv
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
# closing lines that start with a dash and the GATING lines of the stage gate checker, is
# BENCH PASS. A failing run shows its first error and its first clock gating error, since
# a gate held shut fails a result check in the same cycle.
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
	  last=$$(grep -v -e '^- ' -e '^GATING ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %-40s %6s s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL  %-40s %6s s  exit %s, see %s\n" "$$name" "$$seconds" "$$status" "$$log"; \
	    first=$$(grep -m 1 '^ERROR' $$log); \
	    [ -n "$$first" ] && echo "$$first" | sed 's/^/      /'; \
	    grep -m 1 -E '^ERROR .*(pulsed|stayed low|closed) at edge' $$log | grep -v -x -F "$$first" | sed 's/^/      /'; \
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

# surviving mutants of the lane's normalization select, each proved against the original
# from E5 to the packed result; the two bad inputs must be told apart
SELECT_PROOFS = $(BUILD)/select_proofs
SELECT_MUTANTS = $(basename $(notdir $(wildcard tests/cases/select_mutants/*.patch)))
SELECT_SOURCES = rtl/lane_lza.sv rtl/lane_lzc.sv rtl/lane_select.sv rtl/lane_norm.sv rtl/lane_round.sv

.PHONY: select-proofs

select-proofs:
	@rm -rf $(SELECT_PROOFS)
	@mkdir -p $(SELECT_PROOFS)/rtl
	@cp $(SELECT_SOURCES) $(SELECT_PROOFS)/rtl/
	@cp tb/formal/select_miter.sv tb/formal/select_mutants.sby $(SELECT_PROOFS)/
	@for name in $(SELECT_MUTANTS); do \
	  grep -q "^$$name " tb/formal/select_mutants.sby || { echo "no proof task for $$name"; exit 1; }; \
	  mkdir -p $(SELECT_PROOFS)/$$name/rtl; \
	  cp rtl/lane_select.sv rtl/lane_lzc.sv $(SELECT_PROOFS)/$$name/rtl/; \
	  patch -s -p1 -d $(SELECT_PROOFS)/$$name < tests/cases/select_mutants/$$name.patch || exit 1; \
	  for file in lane_select lane_lzc; do \
	    sed 's/\blane_select\b/lane_select_mutant/; s/\blane_lzc\b/lane_lzc_mutant/' \
	      $(SELECT_PROOFS)/$$name/rtl/$$file.sv > $(SELECT_PROOFS)/$$name/$$file.sv; \
	  done; \
	done
	@cd $(SELECT_PROOFS) && sby -j $(THREADS) select_mutants.sby > sby.log 2>&1; \
	  status=$$?; \
	  grep -E '\] DONE' sby.log | sed 's/.*\[select_mutants_//'; \
	  if [ $$status -ne 0 ]; then echo "select proofs: sby exit $$status, see $(SELECT_PROOFS)/sby.log"; exit 1; fi
	@echo "select proofs: $(words $(SELECT_MUTANTS)) tasks as expected"

# a copy of the RTL whose addend loses its sign extension, on which the window check must fire
WINDOW_BAD = $(BUILD)/bench_window_bad

.PHONY: bench-window-bad

bench-window-bad:
	@rm -rf $(WINDOW_BAD) && mkdir -p $(WINDOW_BAD) && cp -r rtl $(WINDOW_BAD)/rtl
	@patch -s -p1 -d $(WINDOW_BAD) < tests/cases/window_bad.patch
	@echo "+test=random +seed=10" > $(WINDOW_BAD)/runs.txt
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(WINDOW_BAD)/bench BENCH_RUNS=$(WINDOW_BAD)/runs.txt \
	    BENCH_RTL="$(addprefix $(WINDOW_BAD)/,$(sort $(wildcard rtl/*.sv)))" > $(WINDOW_BAD)/make.log 2>&1; then \
	  echo "window check passed its bad input"; exit 1; fi
	@grep -m 1 'out of the window' $(WINDOW_BAD)/bench/verilator/*.log || { echo "window check failed its bad input without its message"; exit 1; }
	@echo "window check failed its bad input"

# second testbench, for the load buffer and the ignored inputs through core resets alone, with
# the same checkers bound in
RESET_BENCH_DIR = $(BUILD)/bench_reset
RESET_BENCH_SETTINGS = BENCH_TOP=fma_pipe_reset_tb BENCH_DIR=$(RESET_BENCH_DIR) \
  BENCH_SOURCES=tb/fma_pipe_reset_tb.sv BENCH_RUNS=tb/reset_runs.txt

.PHONY: bench-reset

bench-reset:
	@$(MAKE) --no-print-directory bench $(RESET_BENCH_SETTINGS)
	@$(MAKE) --no-print-directory bench-4state $(RESET_BENCH_SETTINGS)

# testbench of the control-register handshake through core and fabric resets, with
# the same checkers bound in
HANDSHAKE_BENCH_DIR = $(BUILD)/bench_handshake
HANDSHAKE_BENCH_SETTINGS = BENCH_TOP=fma_pipe_handshake_tb BENCH_DIR=$(HANDSHAKE_BENCH_DIR) \
  BENCH_SOURCES=tb/fma_pipe_handshake_tb.sv BENCH_RUNS=tb/handshake_runs.txt

.PHONY: bench-handshake

bench-handshake:
	@$(MAKE) --no-print-directory bench $(HANDSHAKE_BENCH_SETTINGS)
	@$(MAKE) --no-print-directory bench-4state $(HANDSHAKE_BENCH_SETTINGS)

# a copy of the RTL whose core side of the handshake serves requests in and after a core reset,
# on which the handshake testbench must fail
HANDSHAKE_BAD = $(BUILD)/bench_handshake_bad

.PHONY: bench-handshake-bad

bench-handshake-bad:
	@rm -rf $(HANDSHAKE_BAD) && mkdir -p $(HANDSHAKE_BAD) && cp -r rtl $(HANDSHAKE_BAD)/rtl
	@patch -s -p1 -d $(HANDSHAKE_BAD) < tests/cases/handshake_bad.patch
	@grep -e '+test=write_cut +seed=1$$' -e '+test=read_cut' tb/handshake_runs.txt > $(HANDSHAKE_BAD)/runs.txt
	@[ $$(wc -l < $(HANDSHAKE_BAD)/runs.txt) -eq 2 ] || { echo "handshake check: its two runs are not in tb/handshake_runs.txt"; exit 1; }
	@if $(MAKE) --no-print-directory bench $(HANDSHAKE_BENCH_SETTINGS) BENCH_DIR=$(HANDSHAKE_BAD)/bench \
	    BENCH_RUNS=$(HANDSHAKE_BAD)/runs.txt BENCH_RTL="$(addprefix $(HANDSHAKE_BAD)/,$(sort $(wildcard rtl/*.sv)))" \
	    > $(HANDSHAKE_BAD)/make.log 2>&1; then \
	  echo "handshake testbench passed its bad input"; exit 1; fi
	@grep -E '^(pass|FAIL) ' $(HANDSHAKE_BAD)/make.log
	@grep -h -m 1 '^ERROR.*LANE_DISABLE' $(HANDSHAKE_BAD)/bench/verilator/test=write_cut*.log || \
	  { echo "handshake testbench failed its bad input without a LANE_DISABLE error in write_cut"; exit 1; }
	@echo "handshake testbench failed its bad input"

# testbench of the lane tile at its own ports, for the tile's output hold rules and the fill
# stage, with the clock-gate cell model and no bound checkers
LANE_BENCH_DIR = $(BUILD)/bench_lane
LANE_BENCH_RTL = rtl/clk_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/fma_lane.sv
LANE_BENCH_SETTINGS = BENCH_TOP=fma_lane_tb BENCH_DIR=$(LANE_BENCH_DIR) BENCH_RTL="$(LANE_BENCH_RTL)" \
  BENCH_MODELS="$(sort $(wildcard tb/cells/*.sv))" BENCH_SOURCES=tb/fma_lane_tb.sv BENCH_CHECKS= \
  BENCH_RUNS=tb/lane_runs.txt

.PHONY: bench-lane

bench-lane:
	@$(MAKE) --no-print-directory bench $(LANE_BENCH_SETTINGS)
	@$(MAKE) --no-print-directory bench-4state $(LANE_BENCH_SETTINGS)

# surviving clock-gate mutants of the block's draw, each proved equal to the original
# where the block's ports carry meaning, in two parts: two tiles at the outputs that the
# block samples, and two blocks with the tiles replaced by what that part proves. A lane
# patch goes into u_lane0, as in the draw, and the task original of each part covers the
# unchanged tiles or the block around a changed tile. The bad inputs must be told apart.
GATE_PROOFS = $(BUILD)/gate_proofs
GATE_MUTANTS = $(basename $(notdir $(wildcard tests/cases/gate_mutants/*.patch)))
GATE_LANE_FILES = rtl/fma_lane.sv rtl/clk_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/formal/gate_lane_miter.sv \
  tb/formal/gate_stubs.sv tb/formal/free_values.v tb/formal/gate_lanes.sby
GATE_PARTS ?= lane block
GATE_BLOCK_FILES = rtl/fma_pipe.sv rtl/fma_b128.sv rtl/pipe_issue.sv rtl/pipe_feed.sv rtl/pipe_result.sv rtl/lbuf.sv \
  rtl/clk_gate.sv rtl/rst_sync.sv rtl/cdc_sync.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/AO21x1_ASAP7_75t_R.sv \
  tb/formal/gate_miter.sv tb/formal/gate_stubs.sv tb/formal/gate_lane_contract.sv tb/formal/free_values.v \
  tb/formal/gate_mutants.sby

.PHONY: gate-proofs

# A patch changes one module. Its copy is renamed with _mutant, and for the block part so
# is a copy of fma_pipe that instantiates it.
gate-proofs:
	@[ -n "$(strip $(GATE_PARTS))" ] || { echo "gate proofs: GATE_PARTS is empty"; exit 1; }
	@rm -rf $(GATE_PROOFS)
	@mkdir -p $(GATE_PROOFS)/lane/original $(GATE_PROOFS)/block/original
	@cp $(GATE_LANE_FILES) $(GATE_PROOFS)/lane/
	@cp $(GATE_BLOCK_FILES) $(GATE_PROOFS)/block/
	@sed 's/^module fma_lane (/module fma_lane_mutant (/' rtl/fma_lane.sv > $(GATE_PROOFS)/lane/original/mutant.sv
	@sed 's/^module fma_pipe (/module fma_pipe_mutant (/' rtl/fma_pipe.sv > $(GATE_PROOFS)/block/original/mutant.sv
	@for name in $(GATE_MUTANTS); do \
	  patch_file=tests/cases/gate_mutants/$$name.patch; \
	  module=$$(sed -n 's/^+++ b\/rtl\/\([a-z0-9_]*\)\.sv.*/\1/p' $$patch_file); \
	  [ $$(echo $$module | wc -w) -eq 1 ] || { echo "$$name: the patch must change exactly one module"; exit 1; }; \
	  part=block; sby_file=gate_mutants.sby; \
	  [ $$module = fma_lane ] && { part=lane; sby_file=gate_lanes.sby; }; \
	  grep -q "^$$name " tb/formal/$$sby_file || { echo "no proof task for $$name in $$sby_file"; exit 1; }; \
	  work=$(GATE_PROOFS)/$$part/$$name; \
	  mkdir -p $$work/rtl; \
	  cp rtl/$$module.sv $$work/rtl/; \
	  patch -s -p1 -d $$work < $$patch_file || exit 1; \
	  sed "s/^module $$module (/module $${module}_mutant (/" $$work/rtl/$$module.sv > $$work/mutant.sv; \
	  if [ $$part = block ]; then \
	    sed "s/^module fma_pipe (/module fma_pipe_mutant (/; s/^  $$module u_/  $${module}_mutant u_/" \
	      rtl/fma_pipe.sv >> $$work/mutant.sv; \
	    [ $$(grep -c "^  $${module}_mutant u_" $$work/mutant.sv) -eq 1 ] || \
	      { echo "$$name: $$module is not instantiated once in fma_pipe"; exit 1; }; \
	  fi; \
	done
	@failed=0; \
	for part in $(GATE_PARTS); do \
	  dir=$(GATE_PROOFS)/$$part; config=gate_mutants; [ $$part = lane ] && config=gate_lanes; \
	  (cd $$dir && sby -j $(THREADS) $$config.sby > sby.log 2>&1) || failed=1; \
	  for task in $$(sed -n 's/^\([a-z0-9_]*\) \(equivalent\|different\)$$/\1/p' $$dir/$$config.sby); do \
	    printf "%-6s %-30s %-8s %s s\n" $$part $$task \
	      "$$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' $$dir/$${config}_$$task/logfile.txt 2>/dev/null)" \
	      "$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $$dir/$${config}_$$task/logfile.txt 2>/dev/null)"; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gate proofs: a task did not end as expected, see $(GATE_PROOFS)/*/sby.log"; exit 1; fi
	@echo "gate proofs: every task as expected"
