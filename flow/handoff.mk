HANDOFF := $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP_RESULTS)
HANDOFF_LANE_PINS ?= views/fma_lane/fma_lane_pins.csv
HANDOFF_TOP_PINS ?= views/fma_pipe/fma_pipe_pins.csv

.PHONY: top-views handoff views-commit
top-views: $(addprefix $(TOP_RESULTS)/views/,fma_pipe.lef fma_pipe_ss.lib fma_pipe_tt.lib fma_pipe_ff.lib)

$(LANE)/final.v: $(LANE)/final.def ;

# block abstract and timing views from the routed, extracted block, one corner a session,
# and its constraints by mode as read on the routed layout, one session a mode
# The scripts take the folder as VIEW_RESULTS, since a target-specific TOP_RESULTS would
# reach the prerequisites too.
$(TOP_RESULTS)/stamps/views: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.spef $(TOP_SDC) \
	$(LANE_VIEWS)_ss.lib $(LANE_VIEWS)_tt.lib $(LANE_VIEWS)_ff.lib \
	flow/common/kit.tcl flow/common/views.tcl flow/top/views.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^))

$(TOP_RESULTS)/views/fma_pipe_%.lib: export VIEW_CORNER = $(shell echo $* | tr a-z A-Z)
$(TOP_RESULTS)/views/fma_pipe_%.lib: export VIEW_RESULTS = $(TOP_RESULTS)
$(TOP_RESULTS)/views/fma_pipe_%.lib: $(TOP_RESULTS)/stamps/views
	@mkdir -p $(TOP_RESULTS)/views $(TOP_RESULTS)/logs
	$(call layout,flow/top/views.tcl,$(TOP_RESULTS)/logs/views_$*.log)

# the abstract comes with the SS view
$(TOP_RESULTS)/views/fma_pipe.lef: $(TOP_RESULTS)/views/fma_pipe_ss.lib ;

$(TOP_RESULTS)/final_%.sdc: export MODE_LEVEL = top
$(TOP_RESULTS)/final_%.sdc: export MODE_NAME = $*
$(TOP_RESULTS)/final_%.sdc: export MODE_OUT = $@
$(TOP_RESULTS)/final_%.sdc: export VIEW_RESULTS = $(TOP_RESULTS)
$(TOP_RESULTS)/final_%.sdc: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.spef $(TOP_SDC) $(LANE_LIB) flow/common/mode_sdc.tcl
	$(call layout,flow/common/mode_sdc.tcl,$(TOP_RESULTS)/logs/sdc_$*.log)

# constraints of the tile by mode as read on the routed layout, one session a mode
$(LANE)/final_%.sdc: export MODE_LEVEL = lane
$(LANE)/final_%.sdc: export MODE_NAME = $*
$(LANE)/final_%.sdc: export MODE_OUT = $@
$(LANE)/final_%.sdc: $(LANE)/final.def $(LANE)/final.spef $(LANE_SDC) flow/common/mode_sdc.tcl
	$(call layout,flow/common/mode_sdc.tcl,$(LANE)/logs/sdc_$*.log)

# hand-off folder: one copy of each view under its level's name
# $(call handoff_file,TARGET,SOURCE)
define handoff_file
$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane.gds,$(LANE)/final.gds))
$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane.lef,$(LANE)/views/fma_lane.lef))
$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane.v,$(LANE)/final.v))
$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane_pins.csv,$(HANDOFF_LANE_PINS)))
$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe.gds,$(HANDOFF_TOP)/final.gds))
$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe.lef,$(HANDOFF_TOP)/views/fma_pipe.lef))
$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe.v,$(HANDOFF_TOP)/final.v))
$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe_pins.csv,$(HANDOFF_TOP_PINS)))
$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane_$(corner).lib,$(LANE)/views/fma_lane_$(corner).lib)) \
	$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane_$(corner).spef,$(LANE)/final.spef)) \
	$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe_$(corner).lib,$(HANDOFF_TOP)/views/fma_pipe_$(corner).lib)) \
	$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe_$(corner).spef,$(HANDOFF_TOP)/final.spef)))
$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call handoff_file,$(HANDOFF)/fma_lane/fma_lane_$(mode).sdc,$(LANE)/final_$(mode).sdc)) \
	$(eval $(call handoff_file,$(HANDOFF)/fma_pipe/fma_pipe_$(mode).sdc,$(HANDOFF_TOP)/final_$(mode).sdc)))

# manifest rows: file, the step that made it, and a note
# The kit has one set of extraction rules, so the three SPEF files of a level hold the same
# extraction.
define HANDOFF_ROWS
fma_lane/fma_lane.gds|make lane-final: stream of the routed tile's DEF merged with the kit's cell layouts (flow/lane.mk)|
fma_lane/fma_lane.lef|make lane-views: flow/lane/views.tcl in the SS session|abstract read by the block's layout; M1 to M6 closed over the tile
fma_lane/fma_lane_ss.lib|make lane-views: flow/lane/views.tcl in the SS session|arcs count from the clock port; derates 0.95 early and 1.05 late in every arc; clock-to-output arcs scaled per output to the derated arrival; written without driving cells and without the scan enable's case analysis
fma_lane/fma_lane_tt.lib|make lane-views: flow/lane/views.tcl in the TT session|as the SS view
fma_lane/fma_lane_ff.lib|make lane-views: flow/lane/views.tcl in the FF session|as the SS view
fma_lane/fma_lane.v|make lane-final: flow/lane/finish.tcl|routed netlist without taps and fill
fma_lane/fma_lane_ss.spef|make lane-final: flow/lane/finish.tcl|one extraction for SS, TT and FF, since the kit has one set of extraction rules
fma_lane/fma_lane_tt.spef|make lane-final: flow/lane/finish.tcl|same extraction as fma_lane_ss.spef
fma_lane/fma_lane_ff.spef|make lane-final: flow/lane/finish.tcl|same extraction as fma_lane_ss.spef
fma_lane/fma_lane_func.sdc|make handoff: flow/common/mode_sdc.tcl|constraints/fma_lane.sdc in mode func as read on the routed tile
fma_lane/fma_lane_shift.sdc|make handoff: flow/common/mode_sdc.tcl|constraints/fma_lane.sdc in mode shift as read on the routed tile
fma_lane/fma_lane_pins.csv|$(HANDOFF_LANE_PINS)|pin order of the tile
fma_pipe/fma_pipe.gds|make top-final: stream of the routed block's DEF merged with the kit's cell layouts and fma_lane.gds (flow/top.mk)|the load-buffer macro has no layout in the kit and stays an empty cell
fma_pipe/fma_pipe.lef|make top-views: flow/top/views.tcl in the SS session|signal pins as placed; VDD and VSS pins on the M8 and M9 straps; M1 to M7 closed over the block
fma_pipe/fma_pipe_ss.lib|make top-views: flow/top/views.tcl in the SS session|arcs count from the clock port; tiles timed by their views of the same corner; derates 0.95 early and 1.05 late, 1.0 on the tiles and 0.9 and 1.1 on the load-buffer macros; clock-to-output arcs scaled per output to the derated arrival; written without driving cells and without the scan enable's case analysis
fma_pipe/fma_pipe_tt.lib|make top-views: flow/top/views.tcl in the TT session|as the SS view
fma_pipe/fma_pipe_ff.lib|make top-views: flow/top/views.tcl in the FF session|as the SS view
fma_pipe/fma_pipe.v|make top-final: flow/top/finish.tcl|routed netlist without taps and fill; fma_lane instances as cells
fma_pipe/fma_pipe_ss.spef|make top-final: flow/top/finish.tcl|block wires only, one extraction for SS, TT and FF, since the kit has one set of extraction rules
fma_pipe/fma_pipe_tt.spef|make top-final: flow/top/finish.tcl|same extraction as fma_pipe_ss.spef
fma_pipe/fma_pipe_ff.spef|make top-final: flow/top/finish.tcl|same extraction as fma_pipe_ss.spef
fma_pipe/fma_pipe_func.sdc|make handoff: flow/common/mode_sdc.tcl|constraints/fma_pipe.sdc in mode func as read on the routed block
fma_pipe/fma_pipe_shift.sdc|make handoff: flow/common/mode_sdc.tcl|constraints/fma_pipe.sdc in mode shift as read on the routed block
fma_pipe/fma_pipe_pins.csv|$(HANDOFF_TOP_PINS)|pin order of the block
endef
export HANDOFF_ROWS

HANDOFF_FILES = $(foreach level,fma_lane fma_pipe,$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v _pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# The commit is marked dirty when the checkout differs from it, untracked files included.
handoff: $(HANDOFF_FILES)
	@commit=$$(git rev-parse HEAD) && status=$$(git status --porcelain) || { echo "handoff: no commit to name"; exit 1; }; \
	if [ -n "$$status" ]; then commit=$$commit-dirty; fi; \
	{ echo "file,bytes,sha256,commit,step,note"; \
	printf '%s\n' "$$HANDOFF_ROWS" | while IFS='|' read -r file step note; do \
		test -f $(HANDOFF)/$$file || { echo "handoff: no $$file" >&2; exit 1; }; \
		bytes=$$(stat -c %s $(HANDOFF)/$$file); \
		hash=$$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1); \
		echo "$$file,$$bytes,$$hash,$$commit,\"$$step\",\"$$note\""; \
	done; } > $(HANDOFF)/manifest.csv.new
	@mv $(HANDOFF)/manifest.csv.new $(HANDOFF)/manifest.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.csv) - 1)) files in $(HANDOFF), manifest $(HANDOFF)/manifest.csv"

# committed views, refreshed from the last build
VIEWS_LANE = fma_lane.lef fma_lane_ss.lib fma_lane_tt.lib fma_lane_ff.lib
VIEWS_TOP = fma_pipe.lef fma_pipe_ss.lib fma_pipe_tt.lib fma_pipe_ff.lib

views-commit: $(addprefix $(LANE)/views/,$(VIEWS_LANE)) $(addprefix $(TOP_RESULTS)/views/,$(VIEWS_TOP))
	@mkdir -p views/fma_lane views/fma_pipe
	cp $(addprefix $(LANE)/views/,$(VIEWS_LANE)) views/fma_lane/
	cp $(addprefix $(TOP_RESULTS)/views/,$(VIEWS_TOP)) views/fma_pipe/
