SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# procs for the layout tool's own commands, which the flow scripts source
export LAYOUT_HOOKS := tools/layout.tcl

# synthesis of one level: top, output folder, constraints, sources
# The folder gets the netlist, the inner stages for the equivalence check and the reports.
define synthesize
	@mkdir -p $(2)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042' $(2)/synth.log || true
endef

# one layout stage: script, log
define layout
	@mkdir -p $(dir $(2))
	$(PNR) -exit -no_init -no_splash $(1) > $(2) 2>&1 || { grep -v PPL-0070 $(2) | tail -30; exit 1; }
endef

# equivalence of a netlist with the RTL: top, netlist, synthesis folder, work folder,
# clocks parted by commas, sources
define equivalence
	tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6)
endef

# extraction and timing of a finished layout from its DEF: script, log
# OpenROAD stands in for the layout tool here. With the kit's rules the layout tool's own
# extraction gave 8 to 9% more capacitance than OpenROAD's on both levels of
# release_1_2_signoff, and it times an output delay's reference pin by that pin's early
# clock arrival.
define final_timing
	@mkdir -p $(dir $(2))
	openroad -exit -no_init -no_splash $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# a picture of a layout from its DEF: script, log
# The layout tool draws no pictures, so OpenROAD draws them without a display.
define picture
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# four-state simulation: file list, top, log, plusargs, defines
# It compiles and runs in one command and exits non-zero on $error. Gate-level netlists
# run from X with the kit's cell models, without their timing.
simulate = $(SIM) sim -f $(1) --top $(2) $(addprefix +define+,$(5)) $(4) > $(3) 2>&1 < /dev/null
simulate_netlist = $(SIM) sim -nospecify -f $(1) --top $(2) $(addprefix +define+,$(5)) $(4) > $(3) 2>&1 < /dev/null

# the same simulator for the testbench's four-state runs
SIM_FOURSTATE := $(SIM) sim
