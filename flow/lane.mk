include flow/common/stamp.mk

LANE := build/fma_lane
LANE_RTL = rtl/fma_lane.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/clk_gate.sv
LANE_SDC := constraints/fma_lane.sdc
LANE_COMMON := flow/common/kit.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/reports.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-groute lane-route lane-final lane-views \
	lane-picture lane-ci
lane-synth: $(LANE)/synth/fma_lane.v
lane-floorplan: $(LANE)/floorplan.odb
lane-place: $(LANE)/place.odb
lane-cts: $(LANE)/cts.odb
lane-groute: $(LANE)/groute.odb
lane-route: $(LANE)/route.odb
lane-final: $(LANE)/final.def $(LANE)/final.spef $(LANE)/final.gds lane-views lane-clock
lane-views: $(LANE)/views/fma_lane.lef $(LANE)/views/fma_lane_ss.lib $(LANE)/views/fma_lane_tt.lib \
	$(LANE)/views/fma_lane_ff.lib
lane-picture: $(LANE)/reports/place.png $(LANE)/reports/final.png

# synthesis
$(LANE)/stamps/synth: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl)

$(LANE)/synth/fma_lane.v: $(LANE)/stamps/synth
	$(call synthesize,fma_lane,$(LANE)/synth,$(LANE_SDC),$(LANE_RTL))

# floorplan, power grid, pins and scan swap
LANE_FLOORPLAN_INPUTS = $(LANE)/synth/fma_lane.v $(LANE_SDC) $(LANE_COMMON) \
	flow/lane/floorplan.tcl flow/lane/power.tcl flow/lane/pins.tcl

$(LANE)/stamps/floorplan: $(LANE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(LANE_FLOORPLAN_INPUTS))

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan
	$(call layout,flow/lane/floorplan.tcl,$(LANE)/logs/floorplan.log)

# placement, scan stitching and electrical repair
LANE_PLACE_INPUTS = $(LANE)/floorplan.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/place.tcl

$(LANE)/stamps/place: $(LANE_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(LANE_PLACE_INPUTS))

$(LANE)/place.odb: $(LANE)/stamps/place
	$(call layout,flow/lane/place.tcl,$(LANE)/logs/place.log)

# abstract and timing views for the top from the routed, extracted tile, one corner a
# session
LANE_VIEW_INPUTS = $(LANE)/final.def $(LANE)/final.spef $(LANE_SDC) flow/common/kit.tcl flow/common/views.tcl \
	flow/lane/views.tcl

$(LANE)/stamps/views: $(LANE_VIEW_INPUTS) FORCE
	$(call stamp,$@,$(LANE_VIEW_INPUTS))

$(LANE)/views/fma_lane_%.lib: export VIEW_CORNER = $(shell echo $* | tr a-z A-Z)
$(LANE)/views/fma_lane_%.lib: $(LANE)/stamps/views
	$(call layout,flow/lane/views.tcl,$(LANE)/logs/views_$*.log)

# the abstract comes with the SS view
$(LANE)/views/fma_lane.lef: $(LANE)/views/fma_lane_ss.lib ;

$(LANE)/reports/%.png: export PICTURE_STAGE = $*
$(LANE)/reports/%.png: $(LANE)/%.def flow/lane/picture.tcl
	$(call picture,flow/lane/picture.tcl,$(LANE)/logs/picture_$*.log)

# continuous integration: constraints, macros and supplies of the placed tile, then its
# netlist against the RTL
lane-ci: $(LANE)/place.odb
	$(call layout,flow/lane/checks.tcl,$(LANE)/logs/checks.log)
	$(call layout,flow/lane/equivalence.tcl,$(LANE)/logs/equivalence_netlist.log)
	$(call equivalence,fma_lane,$(LANE)/place_equivalence.v,$(LANE)/synth,$(LANE)/equivalence,core_clk,$(LANE_RTL))

# clock tree, port budgets from the tree, repair at SS and FF
LANE_CTS_INPUTS = $(LANE)/place.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/corners.tcl \
	flow/lane/cts.tcl $(LAYOUT_HOOKS)

$(LANE)/stamps/cts: $(LANE_CTS_INPUTS) FORCE
	$(call stamp,$@,$(LANE_CTS_INPUTS))

$(LANE)/cts.odb: $(LANE)/stamps/cts
	$(call layout,flow/lane/cts.tcl,$(LANE)/logs/cts.log)

# global route and repair on its wires
LANE_GROUTE_INPUTS = $(LANE)/cts.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/corners.tcl \
	flow/lane/groute.tcl

$(LANE)/stamps/groute: $(LANE_GROUTE_INPUTS) FORCE
	$(call stamp,$@,$(LANE_GROUTE_INPUTS))

$(LANE)/groute.odb: $(LANE)/stamps/groute
	$(call layout,flow/lane/groute.tcl,$(LANE)/logs/groute.log)

# detailed route and fill
LANE_ROUTE_INPUTS = $(LANE)/groute.odb $(LANE_SDC) flow/common/kit.tcl flow/lane/corners.tcl flow/lane/route.tcl \
	$(LAYOUT_HOOKS)

$(LANE)/stamps/route: $(LANE_ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(LANE_ROUTE_INPUTS))

$(LANE)/route.odb: $(LANE)/stamps/route
	$(call layout,flow/lane/route.tcl,$(LANE)/logs/route.log)

# final database, layout and netlist
LANE_FINISH_INPUTS = $(LANE)/route.odb flow/common/kit.tcl flow/common/reports.tcl \
	flow/lane/corners.tcl flow/lane/finish.tcl

$(LANE)/stamps/finish: $(LANE_FINISH_INPUTS) FORCE
	$(call stamp,$@,$(LANE_FINISH_INPUTS))

$(LANE)/final.def: $(LANE)/stamps/finish
	$(call layout,flow/lane/finish.tcl,$(LANE)/logs/finish.log)

# parasitics and final timing
LANE_TIMING_INPUTS = $(LANE)/final.def $(LANE_SDC) flow/common/kit.tcl flow/common/reports.tcl \
	flow/lane/corners.tcl flow/lane/final_timing.tcl

$(LANE)/stamps/final_timing: $(LANE_TIMING_INPUTS) FORCE
	$(call stamp,$@,$(LANE_TIMING_INPUTS))

$(LANE)/final.spef: $(LANE)/stamps/final_timing
	$(call final_timing,flow/lane/final_timing.tcl,$(LANE)/logs/final_timing.log)

# layout stream
# The merge reads the kit's LEFs through a technology file whose paths count from the
# DEF's folder, so a copy of the kit's file is written there with the paths filled in.
KIT := $(FLOW_HOME)/platforms/asap7
LANE_KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
LANE_KIT_GDS = $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LANE)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LANE_KIT_LEFS) --reference-dir $(LANE)

$(LANE)/final.gds: $(LANE)/final.def $(LANE)/klayout.lyt
	klayout -zz -rd design_name=fma_lane -rd in_def=$(LANE)/final.def \
		-rd in_files="$(LANE_KIT_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(LANE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LANE)/logs/gds.log 2>&1 || { tail -20 $(LANE)/logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARN' $(LANE)/logs/gds.log || true

# clock insertion and skew of the routed tile at every corner, against the specification's
# 350 ps inside a tile and 100 ps of skew across the block
LANE_CLOCK_CORNERS := ss tt ff
LANE_CLOCK_REPORTS = $(foreach corner,$(LANE_CLOCK_CORNERS),$(LANE)/reports/clock_$(corner).txt)

.PHONY: lane-clock lane-clock-bad
lane-clock: $(LANE_CLOCK_REPORTS)
	@grep -h -A4 '^clock core_clk' $^

$(LANE)/reports/clock_%.txt: export CLOCK_CORNER = $(shell echo $* | tr a-z A-Z)
$(LANE)/reports/clock_%.txt: export CLOCK_DESIGN = $(LANE)/final.def
$(LANE)/reports/clock_%.txt: export CLOCK_SPEF = $(LANE)/final.spef
$(LANE)/reports/clock_%.txt: export CLOCK_TOP = fma_lane
$(LANE)/reports/clock_%.txt: export CLOCK_SDC = $(LANE_SDC)
$(LANE)/reports/clock_%.txt: export CLOCK_NAME = core_clk
$(LANE)/reports/clock_%.txt: export CLOCK_LIMIT_PS = 350
$(LANE)/reports/clock_%.txt: export CLOCK_SKEW_LIMIT_PS = 100
$(LANE)/reports/clock_%.txt: $(LANE)/final.def $(LANE)/final.spef $(LANE_SDC) scripts/clock_insertion.tcl
	$(call layout,scripts/clock_insertion.tcl,$@.log)
	@mv $@.log $@

# The same tile held to a limit of 100 ps, which its tree must miss.
lane-clock-bad: export CLOCK_CORNER = SS
lane-clock-bad: export CLOCK_DESIGN = $(LANE)/final.def
lane-clock-bad: export CLOCK_SPEF = $(LANE)/final.spef
lane-clock-bad: export CLOCK_TOP = fma_lane
lane-clock-bad: export CLOCK_SDC = $(LANE_SDC)
lane-clock-bad: export CLOCK_NAME = core_clk
lane-clock-bad: export CLOCK_LIMIT_PS = 100
lane-clock-bad: $(LANE)/final.def $(LANE)/final.spef
	@mkdir -p $(LANE)/reports
	@if $(PNR) -exit -no_init -no_splash scripts/clock_insertion.tcl > $(LANE)/reports/clock_bad.txt 2>&1; then \
		echo "clock check passed a limit of 100 ps"; exit 1; fi
	@grep -q '^clock: MISS at SS: core_clk insertion' $(LANE)/reports/clock_bad.txt || { tail -5 $(LANE)/reports/clock_bad.txt; exit 1; }
	@grep '^clock: MISS' $(LANE)/reports/clock_bad.txt
