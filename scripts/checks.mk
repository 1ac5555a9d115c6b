FLOORPLAN_KIT_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
FLOORPLAN_CHECK = openroad -python scripts/check_floorplan.py --targets scripts/check_floorplan.toml \
	--kit-lef $(FLOORPLAN_KIT_LEF)
FLOORPLAN_BAD = tests/cases/floorplan_bad

# The bad input breaks these targets on purpose; each must come out as a miss.
FLOORPLAN_BAD_MISSES = tile.fill_pins_off_track tile.routing_top_layer top.orientation.u_lane3 \
	top.sram_orientations_off top.keepout_intrusions top.pins_off_side \
	top.operand_result_pins_off_column top.ldw_pins_off_strip_m4_m6 top.fill_pins_off_track \
	top.routing_top_layer

.PHONY: check-floorplan check-floorplan-bad

# floorplan and scan targets of the placed tile and top
check-floorplan: $(BUILD)/fma_lane/place.odb $(BUILD)/fma_pipe/3_place.odb
	@mkdir -p $(BUILD)/checks
	$(FLOORPLAN_CHECK) --lane-lef $(BUILD)/fma_lane/views/fma_lane.lef \
		--tile-def $(BUILD)/fma_lane/place.def --tile-settings flow/lane/place.tcl \
		--top-def $(BUILD)/fma_pipe/3_place.def --top-settings flow/top/config.mk \
		> $(BUILD)/checks/floorplan.txt 2>&1 || { grep -v '^\[INFO' $(BUILD)/checks/floorplan.txt; exit 1; }
	@sed -n '/^listed miss/,$$p' $(BUILD)/checks/floorplan.txt

# the same check on a bad input, which it must fail for the planted faults alone
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@if $(FLOORPLAN_CHECK) --lane-lef $(FLOORPLAN_BAD)/lane.lef \
		--tile-def $(FLOORPLAN_BAD)/tile.def --tile-settings $(FLOORPLAN_BAD)/place.tcl \
		--top-def $(FLOORPLAN_BAD)/top.def --top-settings $(FLOORPLAN_BAD)/config.mk \
		> $(BUILD)/checks/floorplan_bad.txt 2>&1; then \
		echo "floorplan check passed its bad input"; exit 1; fi
	@if grep -q 'could not run' $(BUILD)/checks/floorplan_bad.txt; then \
		grep 'could not run' $(BUILD)/checks/floorplan_bad.txt; exit 1; fi
	@for key in $(FLOORPLAN_BAD_MISSES); do \
		grep -q "^MISS $$key:" $(BUILD)/checks/floorplan_bad.txt || { echo "floorplan check let $$key pass"; exit 1; }; \
	done
	@echo "floorplan check failed its bad input on all $(words $(FLOORPLAN_BAD_MISSES)) planted faults"
