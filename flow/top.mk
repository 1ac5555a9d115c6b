include flow/common/stamp.mk
include flow/top/config.mk

TOP := $(BUILD)/fma_pipe
TOP_RESULTS ?= $(TOP)
TOP_NETLIST ?= $(TOP)/synth/fma_pipe.v
TOP_SDC ?= constraints/fma_pipe.sdc
LANE_LEF ?= $(BUILD)/fma_lane/views/fma_lane.lef
LANE_LIB ?= $(BUILD)/fma_lane/views/fma_lane_ss.lib
TOP_RTL = rtl/fma_pipe.sv $(sort $(wildcard rtl/pipe_*.sv rtl/b128_*.sv)) rtl/fma_b128.sv \
	rtl/lbuf.sv rtl/lbuf_ram.sv rtl/cdc_sync.sv rtl/rst_sync.sv rtl/fma_lane.sv
TOP_COMMON := $(wildcard flow/common/*.tcl) flow/top/read.tcl flow/top/config.mk

export TOP_RESULTS TOP_NETLIST TOP_SDC LANE_LEF LANE_LIB THREADS

.PHONY: top-synth top-floorplan top-place top-groute top-images
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-groute: $(TOP_RESULTS)/4_groute.odb
top-images: $(TOP_RESULTS)/images/top_layout.png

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

# placement, scan stitching and electrical repair
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_COMMON) flow/top/place.tcl

$(TOP_RESULTS)/stamps/place: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/stamps/place
	$(call layout,flow/top/place.tcl,$(TOP_RESULTS)/logs/3_place.log)

# trial global route
TOP_GROUTE_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_COMMON) flow/top/groute.tcl

$(TOP_RESULTS)/stamps/groute: $(TOP_GROUTE_INPUTS) FORCE
	$(call stamp,$@,$(TOP_GROUTE_INPUTS))

$(TOP_RESULTS)/4_groute.odb: $(TOP_RESULTS)/stamps/groute
	$(call layout,flow/top/groute.tcl,$(TOP_RESULTS)/logs/4_groute.log)

# Pictures are drawn by OpenROAD from the DEF, in its window mode without a display, which
# the overflow markers and the heat map need.
$(TOP_RESULTS)/images/top_layout.png: $(TOP_RESULTS)/4_groute.odb flow/top/images.tcl
	@mkdir -p $(TOP_RESULTS)/images $(TOP_RESULTS)/logs
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash flow/top/images.tcl \
		> $(TOP_RESULTS)/logs/images.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/images.log; exit 1; }
