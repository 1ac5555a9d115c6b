include flow/common/stamp.mk

LANE := build/fma_lane
LANE_RTL = rtl/fma_lane.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/clk_gate.sv
LANE_SDC := constraints/fma_lane.sdc
LANE_COMMON := flow/common/kit.tcl flow/common/scan.tcl flow/common/reports.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-picture lane-ci
lane-synth: $(LANE)/synth/fma_lane.v
lane-floorplan: $(LANE)/floorplan.odb
lane-place: $(LANE)/place.odb
lane-views: $(LANE)/views/fma_lane_ss.lib $(LANE)/views/fma_lane_tt.lib $(LANE)/views/fma_lane_ff.lib
lane-picture: $(LANE)/reports/place.png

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

# abstract and timing views for the top, one corner a session
LANE_VIEW_INPUTS = $(LANE)/place.odb $(LANE_SDC) flow/common/kit.tcl flow/lane/views.tcl

$(LANE)/stamps/views: $(LANE_VIEW_INPUTS) FORCE
	$(call stamp,$@,$(LANE_VIEW_INPUTS))

$(LANE)/views/fma_lane_%.lib: export VIEW_CORNER = $(shell echo $* | tr a-z A-Z)
$(LANE)/views/fma_lane_%.lib: $(LANE)/stamps/views
	$(call layout,flow/lane/views.tcl,$(LANE)/logs/views_$*.log)

$(LANE)/reports/place.png: $(LANE)/place.odb flow/lane/picture.tcl
	$(call picture,flow/lane/picture.tcl,$(LANE)/logs/picture.log)

# continuous integration: constraints, macros and supplies of the placed tile, then its
# netlist against the RTL
lane-ci: $(LANE)/place.odb
	$(call layout,flow/lane/checks.tcl,$(LANE)/logs/checks.log)
	$(call layout,flow/lane/equivalence.tcl,$(LANE)/logs/equivalence_netlist.log)
	$(call equivalence,fma_lane,$(LANE)/place_equivalence.v,$(LANE)/synth,$(LANE)/equivalence,core_clk,$(LANE_RTL))
