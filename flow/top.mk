include flow/common/stamp.mk
include flow/top/config.mk

TOP := $(BUILD)/fma_pipe
TOP_RESULTS ?= $(TOP)
TOP_NETLIST ?= $(TOP)/synth/fma_pipe.v
TOP_SDC ?= constraints/fma_pipe.sdc
LANE_LEF ?= $(BUILD)/fma_lane/views/fma_lane.lef
LANE_LIB ?= $(BUILD)/fma_lane/views/fma_lane_ss.lib
LANE_VIEWS ?= $(BUILD)/fma_lane/views/fma_lane
LANE_BUDGET_VIEW ?= $(TOP_RESULTS)/budget/fma_lane_budget_ss.lib
TOP_RTL = rtl/fma_pipe.sv $(sort $(wildcard rtl/pipe_*.sv rtl/b128_*.sv)) rtl/fma_b128.sv \
	rtl/lbuf.sv rtl/lbuf_ram.sv rtl/cdc_sync.sv rtl/rst_sync.sv rtl/clk_gate.sv rtl/fma_lane.sv
# The view procs and the mode constraints serve the hand-off alone, so the layout stages
# leave them out.
# Every stage reads the constraints, so they are an input of each.
TOP_COMMON := $(filter-out flow/common/views.tcl flow/common/mode_sdc.tcl,$(wildcard flow/common/*.tcl)) flow/top/read.tcl flow/top/config.mk \
	$(TOP_SDC)

export TOP_RESULTS TOP_NETLIST TOP_SDC LANE_LEF LANE_LIB LANE_VIEWS LANE_BUDGET_VIEW THREADS

.PHONY: top-synth top-budget-view top-floorplan top-place top-cts top-groute top-route top-eco top-shift top-final top-images top-picture top-drop-map
top-synth: $(TOP_NETLIST)
top-budget-view: $(LANE_BUDGET_VIEW)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-groute: $(TOP_RESULTS)/5_groute.odb
top-route: $(TOP_RESULTS)/6_route.odb
top-eco: $(TOP_RESULTS)/7_eco.odb
top-shift: $(TOP_RESULTS)/8_shift.odb
top-final: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.spef $(TOP_RESULTS)/final.gds
top-images: $(TOP_RESULTS)/images/top_layout.png
top-picture: $(TOP_RESULTS)/images/top_final.png
top-drop-map: $(TOP_RESULTS)/images/top_drop.png

# synthesis, with the lane as a black box
$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(TOP)/synth/fma_pipe.v: $(TOP)/stamps/synth
	$(call synthesize,fma_pipe,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL))

# floorplan: tile row, macros, scan swap, back-end region, taps, power grid and pins
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB) $(TOP_COMMON) \
	flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl

# The lane's abstract is written with its SS view, so the view's rule stands for both.
$(TOP_RESULTS)/stamps/floorplan: $(filter-out $(LANE_LEF),$(TOP_FLOORPLAN_INPUTS)) FORCE
	$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/stamps/floorplan
	$(call layout,flow/top/floorplan.tcl,$(TOP_RESULTS)/logs/2_floorplan.log)

# the tile's SS view for the repairs, moved to the port budgets less their margin
TOP_BUDGET_VIEW_INPUTS = $(LANE_VIEWS)_ss.lib $(BUILD)/fma_lane/final.v $(BUILD)/fma_lane/final.spef \
	constraints/fma_lane.sdc flow/common/kit.tcl flow/common/views.tcl flow/top/budget_view.tcl \
	flow/top/config.mk

$(TOP_RESULTS)/stamps/budget_view: $(TOP_BUDGET_VIEW_INPUTS) FORCE
	$(call stamp,$@,$(TOP_BUDGET_VIEW_INPUTS))

$(LANE_BUDGET_VIEW): export BUDGET_LANE_NETLIST = $(BUILD)/fma_lane/final.v
$(LANE_BUDGET_VIEW): export BUDGET_LANE_SPEF = $(BUILD)/fma_lane/final.spef
$(LANE_BUDGET_VIEW): $(TOP_RESULTS)/stamps/budget_view
	@mkdir -p $(dir $@)
	$(call layout,flow/top/budget_view.tcl,$(TOP_RESULTS)/logs/budget_view.log)

# placement, scan stitching and electrical repair
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_COMMON) flow/top/place.tcl $(LANE_LIB) \
	$(LANE_BUDGET_VIEW)

$(TOP_RESULTS)/stamps/place: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/stamps/place
	$(call layout,flow/top/place.tcl,$(TOP_RESULTS)/logs/3_place.log)

# clock trunk and trees, port budgets from the tree, repair at SS and FF
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_COMMON) flow/lane/corners.tcl flow/top/cts.tcl \
	$(LANE_VIEWS)_ss.lib $(LANE_VIEWS)_ff.lib $(LANE_BUDGET_VIEW) $(LAYOUT_HOOKS)

$(TOP_RESULTS)/stamps/cts: $(TOP_CTS_INPUTS) FORCE
	$(call stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/stamps/cts
	$(call layout,flow/top/cts.tcl,$(TOP_RESULTS)/logs/4_cts.log)

# global route and repair on its wires
TOP_GROUTE_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_COMMON) flow/lane/corners.tcl flow/top/groute.tcl \
	$(LANE_VIEWS)_ss.lib $(LANE_VIEWS)_ff.lib $(LANE_BUDGET_VIEW) $(LAYOUT_HOOKS)

$(TOP_RESULTS)/stamps/groute: $(TOP_GROUTE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_GROUTE_INPUTS))

$(TOP_RESULTS)/5_groute.odb: $(TOP_RESULTS)/stamps/groute
	$(call layout,flow/top/groute.tcl,$(TOP_RESULTS)/logs/5_groute.log)

# detailed route
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_groute.odb $(TOP_COMMON) flow/lane/corners.tcl flow/top/route.tcl \
	$(LANE_VIEWS)_ff.lib $(LANE_BUDGET_VIEW) $(LAYOUT_HOOKS)

$(TOP_RESULTS)/stamps/route: $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/6_route.odb: $(TOP_RESULTS)/stamps/route
	$(call layout,flow/top/route.tcl,$(TOP_RESULTS)/logs/6_route.log)

# repair on extracted wires of the routed database, then fill
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_route.odb $(TOP_COMMON) flow/lane/corners.tcl flow/top/eco.tcl \
	$(LANE_VIEWS)_ff.lib $(LANE_BUDGET_VIEW) $(LAYOUT_HOOKS)

$(TOP_RESULTS)/stamps/eco: $(TOP_ECO_INPUTS) FORCE
	$(call stamp,$@,$(TOP_ECO_INPUTS))

$(TOP_RESULTS)/7_eco.odb: $(TOP_RESULTS)/stamps/eco
	$(call layout,flow/top/eco.tcl,$(TOP_RESULTS)/logs/7_eco.log)

# repair in mode shift on the routed database, then fill
TOP_SHIFT_INPUTS = $(TOP_RESULTS)/7_eco.odb $(TOP_COMMON) flow/lane/corners.tcl flow/top/shift.tcl \
	$(LANE_VIEWS)_ff.lib $(LANE_BUDGET_VIEW) $(LAYOUT_HOOKS)

$(TOP_RESULTS)/stamps/shift: $(TOP_SHIFT_INPUTS) FORCE
	$(call stamp,$@,$(TOP_SHIFT_INPUTS))

$(TOP_RESULTS)/8_shift.odb: $(TOP_RESULTS)/stamps/shift
	$(call layout,flow/top/shift.tcl,$(TOP_RESULTS)/logs/8_shift.log)

# final database, layout, netlist, parasitics and constraints
TOP_FINISH_INPUTS = $(TOP_RESULTS)/8_shift.odb $(TOP_COMMON) flow/lane/corners.tcl flow/top/finish.tcl \
	$(LANE_VIEWS)_tt.lib

$(TOP_RESULTS)/stamps/finish: $(TOP_FINISH_INPUTS) FORCE
	$(call stamp,$@,$(TOP_FINISH_INPUTS))

$(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.v &: $(TOP_RESULTS)/stamps/finish
	$(call layout,flow/top/finish.tcl,$(TOP_RESULTS)/logs/final.log)

# parasitics and final timing
TOP_TIMING_INPUTS = $(TOP_RESULTS)/final.def $(TOP_COMMON) flow/lane/corners.tcl flow/top/final_timing.tcl \
	$(LANE_VIEWS)_ss.lib $(LANE_VIEWS)_tt.lib $(LANE_VIEWS)_ff.lib

$(TOP_RESULTS)/stamps/final_timing: $(TOP_TIMING_INPUTS) FORCE
	$(call stamp,$@,$(TOP_TIMING_INPUTS))

$(TOP_RESULTS)/final.spef: $(TOP_RESULTS)/stamps/final_timing
	$(call final_timing,flow/top/final_timing.tcl,$(TOP_RESULTS)/logs/final_timing.log)

# layout stream, merged with the tile's own layout
# The merge reads the LEFs through a technology file whose paths count from the DEF's
# folder. The load-buffer macro has no layout in the kit, so its cell is allowed empty.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(TOP_KIT)/lef/fakeregfile_64x64.lef $(abspath $(LANE_LEF))
TOP_LAYOUTS = $(foreach flavor,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	$(abspath $(BUILD)/fma_lane/final.gds)

$(TOP_RESULTS)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(LANE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_KIT_LEFS) --reference-dir $(TOP_RESULTS)

$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/klayout.lyt $(BUILD)/fma_lane/final.gds
	GDS_ALLOW_EMPTY=fakeregfile_64x64 klayout -zz -rd design_name=fma_pipe -rd in_def=$(TOP_RESULTS)/final.def \
		-rd in_files="$(TOP_LAYOUTS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_RESULTS)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARN' $(TOP_RESULTS)/logs/gds.log || true

# Pictures are drawn by OpenROAD from the DEF, in its window mode without a display, which
# the overflow markers and the heat map need.
$(TOP_RESULTS)/images/top_layout.png: $(TOP_RESULTS)/5_groute.odb flow/top/images.tcl
	@mkdir -p $(TOP_RESULTS)/images $(TOP_RESULTS)/logs
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash flow/top/images.tcl \
		> $(TOP_RESULTS)/logs/images.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/images.log; exit 1; }

$(TOP_RESULTS)/images/top_final.png: $(TOP_RESULTS)/final.def flow/top/picture.tcl
	@mkdir -p $(TOP_RESULTS)/images $(TOP_RESULTS)/logs
	$(call picture,flow/top/picture.tcl,$(TOP_RESULTS)/logs/picture.log)

# static drop map, drawn from the pin voltages of the top's sign-off in SIGNOFF_TOP
# Sign-off's drop check runs at the typical corner, whose supply is 0.7 V.
SIGNOFF_TOP ?= $(BUILD)/signoff/fma_pipe
$(TOP_RESULTS)/images/top_drop.png: $(SIGNOFF_TOP)/ir/VDD.voltage.csv $(SIGNOFF_TOP)/ir/VSS.voltage.csv \
		$(TOP_RESULTS)/final.def signoff/fma_pipe.common.toml scripts/drop_map.py
	@mkdir -p $(TOP_RESULTS)/images
	python3 scripts/drop_map.py --ir $(SIGNOFF_TOP)/ir --def $(TOP_RESULTS)/final.def \
		--lef $(TOP_KIT)/lef/fakeregfile_64x64.lef $(LANE_LEF) --config signoff/fma_pipe.common.toml \
		--limits signoff/fma_pipe.limits.toml --volts 0.7 -o $@

# clock insertion and skew of the routed block at every corner, flat with the routed tile's
# netlist and parasitics in all eight instances, against the specification's 595 ps from the
# block port to any register and 100 ps of skew across the block, and the mean arrival at the
# port registers against the latency from which the port budgets count
TOP_CLOCK_CORNERS := ss tt ff
TOP_CLOCK_REPORTS = $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_RESULTS)/reports/clock_$(corner).txt)
TOP_CLOCK_SPEF = $(TOP_RESULTS)/final.spef \
	$(foreach lane,0 1 2 3 4 5 6 7,$(BUILD)/fma_lane/final.spef@u_lane$(lane))
TOP_CLOCK_WINDOW := constraints/port_clock_latency.csv
TOP_CLOCK_INPUTS = $(TOP_RESULTS)/final.v $(TOP_RESULTS)/final.spef $(BUILD)/fma_lane/final.v \
	$(BUILD)/fma_lane/final.spef $(TOP_SDC) scripts/clock_insertion.tcl

.PHONY: top-clock top-clock-bad
top-clock: $(TOP_CLOCK_REPORTS)
	@sed -s -n '/^clock [a-z_]* at/,$$p' $^
	@grep -h 'tile pins' $(TOP_RESULTS)/reports/final_clock_pins.txt

$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_DESIGN = $(TOP_RESULTS)/final.v $(BUILD)/fma_lane/final.v
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_SPEF = $(TOP_CLOCK_SPEF)
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_TOP = fma_pipe
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_SDC = $(TOP_SDC)
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_NAME = core_clk fabric_clk
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_LIMIT_PS = 595
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_SKEW_LIMIT_PS = 100
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_CORNER = $(shell echo $* | tr a-z A-Z)
$(TOP_RESULTS)/reports/clock_%.txt: export CLOCK_WINDOW = $(TOP_CLOCK_WINDOW)
$(TOP_RESULTS)/reports/clock_%.txt: $(TOP_CLOCK_INPUTS) $(TOP_CLOCK_WINDOW)
	$(call layout,scripts/clock_insertion.tcl,$@.log)
	@mv $@.log $@

# The same block against the stated latencies moved 60 ps later, twice the tolerance, which
# the port registers of both clocks must miss.
top-clock-bad: export CLOCK_CORNER = SS
top-clock-bad: export CLOCK_DESIGN = $(TOP_RESULTS)/final.v $(BUILD)/fma_lane/final.v
top-clock-bad: export CLOCK_SPEF = $(TOP_CLOCK_SPEF)
top-clock-bad: export CLOCK_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
top-clock-bad: export CLOCK_TOP = fma_pipe
top-clock-bad: export CLOCK_SDC = $(TOP_SDC)
top-clock-bad: export CLOCK_NAME = core_clk fabric_clk
top-clock-bad: export CLOCK_LIMIT_PS = 595
top-clock-bad: export CLOCK_SKEW_LIMIT_PS = 100
top-clock-bad: export CLOCK_WINDOW = $(TOP_RESULTS)/reports/port_clock_latency_bad.csv
top-clock-bad: $(TOP_CLOCK_INPUTS) $(TOP_CLOCK_WINDOW)
	@mkdir -p $(TOP_RESULTS)/reports
	@awk -F, -v OFS=, 'NR > 1 { $$3 += 60 } { print }' $(TOP_CLOCK_WINDOW) > $(CLOCK_WINDOW)
	@if $(PNR) -exit -no_init -no_splash scripts/clock_insertion.tcl > $(TOP_RESULTS)/reports/clock_bad.txt 2>&1; then \
		echo "clock check passed latencies moved by 60 ps"; exit 1; fi
	@for clock in core_clk fabric_clk; do \
		grep -q "^clock: MISS at SS: .*$$clock port registers' mean" $(TOP_RESULTS)/reports/clock_bad.txt || \
			{ tail -5 $(TOP_RESULTS)/reports/clock_bad.txt; echo "clock check let $$clock pass"; exit 1; }; \
	done
	@grep '^clock: MISS' $(TOP_RESULTS)/reports/clock_bad.txt
