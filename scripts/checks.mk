CHECKS := $(BUILD)/checks

FLOORPLAN_KIT_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
FLOORPLAN_CHECK = openroad -python scripts/check_floorplan.py --targets scripts/check_floorplan.toml \
	--kit-lef $(FLOORPLAN_KIT_LEF)
FLOORPLAN_BAD = tests/cases/floorplan_bad

# The bad input breaks these targets on purpose; each must come out as a miss.
FLOORPLAN_BAD_MISSES = tile.outline_um top.outline_um tile.fill_pins_off_track tile.routing_top_layer top.orientation.u_lane3 \
	top.sram_orientations_off top.keepout_intrusions top.pins_off_side \
	top.operand_result_pins_off_column top.ldw_pins_off_strip_m4_m6 top.fill_pins_off_track \
	top.routing_top_layer tile.pins_missing tile.pins_off_table top.pins_extra top.pins_off_table \
	top.pins_out_of_order tile.spare_groups top.spare_groups

.PHONY: check-floorplan check-floorplan-bad

# floorplan and scan targets of the placed tile and top
check-floorplan: $(BUILD)/fma_lane/place.odb $(BUILD)/fma_lane/views/fma_lane_ss.lib $(BUILD)/fma_pipe/3_place.odb
	@mkdir -p $(CHECKS)
	$(FLOORPLAN_CHECK) --lane-lef $(BUILD)/fma_lane/views/fma_lane.lef \
		--tile-def $(BUILD)/fma_lane/place.def --tile-settings flow/lane/place.tcl \
		--tile-pins views/fma_lane/fma_lane_pins.csv \
		--top-def $(BUILD)/fma_pipe/3_place.def --top-settings flow/top/config.mk \
		--top-pins views/fma_pipe/fma_pipe_pins.csv \
		> $(CHECKS)/floorplan.txt 2>&1 || { grep -v '^\[INFO' $(CHECKS)/floorplan.txt; exit 1; }
	@grep -o 'strip_utilization_one_macro_high_pct .*' $(CHECKS)/floorplan.txt || { echo 'floorplan: no strip bound in the report'; exit 1; }
	@sed -n '/^listed miss/,$$p' $(CHECKS)/floorplan.txt

# the same check on a bad input, which it must fail for the planted faults alone
check-floorplan-bad:
	@mkdir -p $(CHECKS)
	@if $(FLOORPLAN_CHECK) --lane-lef $(FLOORPLAN_BAD)/lane.lef \
		--tile-def $(FLOORPLAN_BAD)/tile.def --tile-settings $(FLOORPLAN_BAD)/place.tcl \
		--tile-pins $(FLOORPLAN_BAD)/tile_pins.csv \
		--top-def $(FLOORPLAN_BAD)/top.def --top-settings $(FLOORPLAN_BAD)/config.mk \
		--top-pins $(FLOORPLAN_BAD)/top_pins.csv \
		> $(CHECKS)/floorplan_bad.txt 2>&1; then \
		echo "floorplan check passed its bad input"; exit 1; fi
	@if grep -q 'could not run' $(CHECKS)/floorplan_bad.txt; then \
		grep 'could not run' $(CHECKS)/floorplan_bad.txt; exit 1; fi
	@for key in $(FLOORPLAN_BAD_MISSES); do \
		grep -q "^MISS $$key:" $(CHECKS)/floorplan_bad.txt || { echo "floorplan check let $$key pass"; exit 1; }; \
	done
	@echo "floorplan check failed its bad input on all $(words $(FLOORPLAN_BAD_MISSES)) planted faults"

# scan shift through every chain
# The block runs flat, with the tile's netlist in all eight instances and, until it is
# routed, the placed top. Lengths are those that the stitching logged.
SCAN := $(CHECKS)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/fma_lane/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/fma_pipe/3_place.v
SCAN_TILE_LOG ?= $(BUILD)/fma_lane/logs/place.log
SCAN_TOP_LOG ?= $(BUILD)/fma_pipe/logs/3_place.log
SCAN_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# $(call scan_files,RUN,NETLISTS)
# The kit ships cell models for RVT alone, so the netlists are copied with every cell
# renamed to its RVT twin, which has the same function. Each copy is named after its whole
# path, since both levels' routed netlists are called final.v.
define scan_files
	@mkdir -p $(SCAN)/$(1)
	@for netlist in $(2); do \
		test -f $$netlist || { echo "scan: could not run, no netlist $$netlist"; exit 1; }; \
		sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $$netlist > $(SCAN)/$(1)/$$(echo $$netlist | tr / _); \
	done
	@printf "%s\n" $(SCAN_CELL_MODELS) tb/fakeregfile_64x64.sv $(addprefix $(SCAN)/$(1)/,$(subst /,_,$(2))) \
		scripts/scan_shift_tb.sv > $(SCAN)/$(1)/files.f
endef

# $(call scan_shift,RUN,LOGS,DEFINES), which leaves the run's exit in status
scan_shift = lengths=$$(tclsh scripts/scan_lengths.tcl $(2)) || exit 1; \
	$(call simulate_netlist,$(SCAN)/$(1)/files.f,scan_shift_tb,$(SCAN)/$(1)/shift.log,$$lengths,$(3)); \
	status=$$?; \
	grep -q '^scan_chain_misses' $(SCAN)/$(1)/shift.log || { tail -20 $(SCAN)/$(1)/shift.log; status=1; }; \
	sed -n 's/^scan/$(1).scan/p' $(SCAN)/$(1)/shift.log

.PHONY: check-scan check-scan-bad
check-scan:
	$(call scan_files,tile,$(SCAN_TILE_NETLIST))
	$(call scan_files,flat,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	@$(call scan_shift,tile,$(SCAN_TILE_LOG),); tile=$$status; \
	$(call scan_shift,flat,$(SCAN_TILE_LOG) $(SCAN_TOP_LOG),SCAN_PIPE); \
	[ $$tile -eq 0 ] && [ $$status -eq 0 ]

# the tile with one chain cut and two scan inputs swapped, which must fail
check-scan-bad:
	$(call scan_files,bad,$(SCAN_TILE_NETLIST))
	@tclsh tests/cases/scan_bad.tcl $(SCAN)/bad/$(subst /,_,$(SCAN_TILE_NETLIST)) $(SCAN)/bad/broken.v
	@mv $(SCAN)/bad/broken.v $(SCAN)/bad/$(subst /,_,$(SCAN_TILE_NETLIST))
	@$(call scan_shift,bad,$(SCAN_TILE_LOG),) > $(SCAN)/bad/figures.txt; \
	cat $(SCAN)/bad/figures.txt; \
	if [ $$status -eq 0 ]; then echo "scan check passed its bad input"; exit 1; fi; \
	if grep -q 'could not run' $(SCAN)/bad/figures.txt; then exit 1; fi; \
	grep -q ': MISS' $(SCAN)/bad/figures.txt || { echo "scan check failed its bad input without a miss"; exit 1; }; \
	echo "scan check failed its bad input with $$(grep -c ": MISS" $(SCAN)/bad/figures.txt) misses"

# control outputs after reset, four-state from all-X
XRESET := $(CHECKS)/xreset
XRESET_MODELS = tb/fakeregfile_64x64.sv $(sort $(wildcard tb/cells/*.sv))

# $(call xreset,RUN,RTL_DIR)
xreset = mkdir -p $(XRESET)/$(1); \
	printf "%s\n" $(sort $(wildcard rtl/*.sv)) $(XRESET_MODELS) scripts/xreset_tb.sv | sed 's|^rtl/|$(2)/|' \
		> $(XRESET)/$(1)/files.f; \
	$(call simulate,$(XRESET)/$(1)/files.f,xreset_tb,$(XRESET)/$(1)/run.log,,); \
	status=$$?; \
	grep -q '^xreset_unknown_control_samples' $(XRESET)/$(1)/run.log || { tail -20 $(XRESET)/$(1)/run.log; status=1; }; \
	grep -E '^xreset' $(XRESET)/$(1)/run.log

.PHONY: check-xreset check-xreset-bad
check-xreset:
	@$(call xreset,rtl,rtl); exit $$status

# a copy of the RTL whose lane-disable register has lost its power-on clear, which must fail
check-xreset-bad:
	@rm -rf $(XRESET)/bad && mkdir -p $(XRESET)/bad && cp -r rtl $(XRESET)/bad/rtl
	@cd $(XRESET)/bad && patch -p1 --quiet < $(CURDIR)/tests/cases/xreset_bad.patch
	@$(call xreset,bad,$(XRESET)/bad/rtl); \
	if [ $$status -eq 0 ]; then echo "reset check passed its bad input"; exit 1; fi; \
	grep -q '^xreset_unknown_control_samples [1-9].*: MISS' $(XRESET)/bad/run.log || { echo "reset check failed its bad input without unknown outputs"; exit 1; }; \
	echo "reset check failed its bad input"

# SLVT share of each level
VT_LIMIT_PCT := 35
VT_NETLISTS ?= fma_lane.synth $(BUILD)/fma_lane/synth/fma_lane.v fma_lane.place $(BUILD)/fma_lane/place.v \
	fma_lane.final $(BUILD)/fma_lane/final.v \
	fma_pipe.synth $(BUILD)/fma_pipe/synth/fma_pipe.v fma_pipe.place $(BUILD)/fma_pipe/3_place.v \
	fma_pipe.final $(BUILD)/fma_pipe/final.v

.PHONY: check-vt check-vt-bad
check-vt:
	@tclsh scripts/check_vt.tcl $(VT_LIMIT_PCT) $(VT_NETLISTS)

# the placed tile with its RVT cells renamed to SLVT, which must fail
check-vt-bad:
	@mkdir -p $(CHECKS)/vt
	@test -f $(BUILD)/fma_lane/place.v || { echo "vt: could not run, no netlist $(BUILD)/fma_lane/place.v"; exit 1; }
	@sed -f tests/cases/vt_bad.sed $(BUILD)/fma_lane/place.v > $(CHECKS)/vt/bad.v
	@if tclsh scripts/check_vt.tcl $(VT_LIMIT_PCT) fma_lane.bad $(CHECKS)/vt/bad.v > $(CHECKS)/vt/bad.txt; then \
		cat $(CHECKS)/vt/bad.txt; echo "vt check passed its bad input"; exit 1; fi
	@cat $(CHECKS)/vt/bad.txt
	@grep -q '^fma_lane.bad.slvt_pct .*: MISS' $(CHECKS)/vt/bad.txt || { echo "vt check failed its bad input without a miss"; exit 1; }
	@echo "vt check failed its bad input"

# flat timing against the tile views
FLAT := $(CHECKS)/flat
FLAT_TOLERANCE_PS := 10
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
FLAT_LANE_NETLIST ?= $(BUILD)/fma_lane/final.v
FLAT_LANE_SPEF ?= $(BUILD)/fma_lane/final.spef
FLAT_LANE_VIEWS ?= $(BUILD)/fma_lane/views/fma_lane

# Until the top is routed, its parasitics are estimated from the placement and its clock
# nets are timed as ideal, since it has no tree yet.
FLAT_STAGE ?= placed
ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_NETLIST ?= $(BUILD)/fma_pipe/3_place.v
FLAT_TOP_SPEF ?= $(FLAT)/top_placed.spef
FLAT_TOP_CLOCK := ideal
FLAT_TOP_PARASITICS := $(FLAT_TOP_SPEF)
else
FLAT_TOP_NETLIST ?= $(BUILD)/fma_pipe/final.v
FLAT_TOP_SPEF ?= $(BUILD)/fma_pipe/final.spef
FLAT_TOP_CLOCK := propagated
FLAT_TOP_PARASITICS :=
endif

$(FLAT)/top_placed.spef: export FLAT_TOP_DB = $(BUILD)/fma_pipe/3_place.odb
$(FLAT)/top_placed.spef: export FLAT_TOP_SPEF = $@
$(FLAT)/top_placed.spef: FORCE
	$(call layout,scripts/flat_top_parasitics.tcl,$(FLAT)/logs/top_parasitics.log)

# one table a run and kind, such as func_ss_flat, shift_ff_views or func_ss_scaled (the
# bad input below)
$(FLAT)/%.txt: export SIGNOFF_MODE = $(word 1,$(subst _, ,$*))
$(FLAT)/%.txt: export FLAT_CORNER = $(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z)
$(FLAT)/%.txt: export FLAT_KIND = $(word 3,$(subst _, ,$*))
$(FLAT)/%.txt: export FLAT_TABLE = $@
$(FLAT)/%.txt: export FLAT_SDC = $(TOP_SDC)
$(FLAT)/%.txt: export FLAT_TOP_NETLIST := $(FLAT_TOP_NETLIST)
$(FLAT)/%.txt: export FLAT_TOP_SPEF := $(FLAT_TOP_SPEF)
$(FLAT)/%.txt: export FLAT_TOP_CLOCK := $(FLAT_TOP_CLOCK)
$(FLAT)/%.txt: export FLAT_LANE_NETLIST := $(FLAT_LANE_NETLIST)
$(FLAT)/%.txt: export FLAT_LANE_SPEF := $(FLAT_LANE_SPEF)
$(FLAT)/%.txt: export FLAT_LANE_VIEW = $(if $(filter scaled,$(word 3,$(subst _, ,$*))),$(FLAT)/scaled,$(FLAT_LANE_VIEWS))_$(word 2,$(subst _, ,$*)).lib
$(FLAT)/%.txt: $(FLAT_TOP_PARASITICS) FORCE
	$(call layout,scripts/tile_port_slack.tcl,$(FLAT)/logs/$*.log)

FLAT_TABLES = $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)_flat.txt $(FLAT)/$(run)_views.txt)

.PHONY: check-flat check-flat-bad
check-flat: $(FLAT_TABLES)
	@echo "flat: top $(FLAT_STAGE), parasitics $(FLAT_TOP_SPEF), clock $(FLAT_TOP_CLOCK)"
	@tclsh scripts/check_flat.tcl $(FLAT_TOLERANCE_PS) $(FLAT)/detail \
		$(foreach run,$(FLAT_RUNS),$(run) $(FLAT)/$(run)_flat.txt $(FLAT)/$(run)_views.txt)

# the SS view with every delay scaled by 1.2, against the flat table, which must fail
$(FLAT)/scaled_ss.lib: FORCE
	@mkdir -p $(FLAT)
	@test -f $(FLAT_LANE_VIEWS)_ss.lib || { echo "flat: could not run, no view $(FLAT_LANE_VIEWS)_ss.lib"; exit 1; }
	@tclsh tests/cases/flat_bad.tcl $(FLAT_LANE_VIEWS)_ss.lib $@

$(FLAT)/func_ss_scaled.txt: $(FLAT)/scaled_ss.lib

check-flat-bad: $(FLAT)/func_ss_flat.txt $(FLAT)/func_ss_scaled.txt
	@if tclsh scripts/check_flat.tcl $(FLAT_TOLERANCE_PS) $(FLAT)/detail \
		func_ss_scaled $(FLAT)/func_ss_flat.txt $(FLAT)/func_ss_scaled.txt > $(FLAT)/bad.txt; then \
		cat $(FLAT)/bad.txt; echo "flat check passed its bad input"; exit 1; fi
	@cat $(FLAT)/bad.txt
	@if grep -q 'could not run' $(FLAT)/bad.txt; then exit 1; fi
	@grep -q '^func_ss_scaled.pins_over_tolerance [1-9].*: MISS' $(FLAT)/bad.txt || { echo "flat check failed its bad input without a miss"; exit 1; }
	@echo "flat check failed its bad input"

# tile port budgets against what the routed top needs at SS, with the specification's margin
BUDGETS := $(CHECKS)/budgets
BUDGET_MARGIN_PS := 25
$(BUDGETS)/%.txt: export BUDGET_KIND = $*
$(BUDGETS)/%.txt: export BUDGET_TABLE = $@
$(BUDGETS)/%.txt: export BUDGET_LANE_NETLIST = $(BUILD)/fma_lane/final.v
$(BUDGETS)/%.txt: export BUDGET_LANE_SPEF = $(BUILD)/fma_lane/final.spef
$(BUDGETS)/%.txt: export BUDGET_LANE_VIEW = $(BUILD)/fma_lane/views/fma_lane_ss.lib
$(BUDGETS)/%.txt: export BUDGET_TOP_NETLIST = $(BUILD)/fma_pipe/final.v
$(BUDGETS)/%.txt: export BUDGET_TOP_SPEF = $(BUILD)/fma_pipe/final.spef
$(BUDGETS)/%.txt: FORCE
	$(call layout,scripts/port_slack.tcl,$(BUDGETS)/logs/$*.log)

.PHONY: check-budgets check-budgets-bad
check-budgets: $(BUDGETS)/tile.txt $(BUDGETS)/top.txt
	@tclsh scripts/check_budgets.tcl $(BUDGET_MARGIN_PS) $^

# the tile's slacks raised by 300 ps, as if every budget were 300 ps tighter, which must
# miss; with the top held to the budgets the margins reach about 300 ps, so a smaller
# step would leave every group passing
check-budgets-bad: $(BUDGETS)/tile.txt $(BUDGETS)/top.txt
	@awk '{ $$3 += 300; print }' $(BUDGETS)/tile.txt > $(BUDGETS)/tile_bad.txt
	@if tclsh scripts/check_budgets.tcl $(BUDGET_MARGIN_PS) $(BUDGETS)/tile_bad.txt $(BUDGETS)/top.txt \
		> $(BUDGETS)/bad.txt; then cat $(BUDGETS)/bad.txt; echo "budget check passed its bad input"; exit 1; fi
	@cat $(BUDGETS)/bad.txt
	@if grep -q 'could not run' $(BUDGETS)/bad.txt; then exit 1; fi
	@grep -q ': MISS$$' $(BUDGETS)/bad.txt || { echo "budget check failed its bad input without a miss"; exit 1; }
	@echo "budget check failed its bad input"

# Liberty views against each level's own timing on the routed, extracted layout, the
# block with the tiles by their views
LIBERTY := $(CHECKS)/liberty
LIBERTY_TOLERANCE_PS := 10
LIBERTY_RUNS := pipe_ss pipe_ff lane_ss lane_ff
LIBERTY_KIT_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# one table a level, corner and kind, such as pipe_ss_layout, lane_ff_model or
# pipe_ss_moved (the bad input below)
$(LIBERTY)/%.txt: export LIBERTY_TOP = fma_$(word 1,$(subst _, ,$*))
$(LIBERTY)/%.txt: export LIBERTY_CORNER = $(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z)
$(LIBERTY)/%.txt: export LIBERTY_KIND = $(if $(filter layout,$(word 3,$(subst _, ,$*))),layout,model)
$(LIBERTY)/%.txt: export LIBERTY_TABLE = $@
$(LIBERTY)/%.txt: export LIBERTY_NETLIST = $(BUILD)/$(LIBERTY_TOP)/final.v
$(LIBERTY)/%.txt: export LIBERTY_SPEF = $(BUILD)/$(LIBERTY_TOP)/final.spef
$(LIBERTY)/%.txt: export LIBERTY_SDC = $(BUILD)/$(LIBERTY_TOP)/views/$(LIBERTY_TOP)_views_$(word 2,$(subst _, ,$*)).sdc
$(LIBERTY)/%.txt: export LIBERTY_LIBS = $(if $(filter pipe,$(word 1,$(subst _, ,$*))),$(LIBERTY_KIT_DIR)/fakeregfile_64x64.lib \
	$(BUILD)/fma_lane/views/fma_lane_$(word 2,$(subst _, ,$*)).lib)
$(LIBERTY)/%.txt: export LIBERTY_MODEL = $(if $(filter moved,$(word 3,$(subst _, ,$*))),$(LIBERTY)/moved,$(BUILD)/$(LIBERTY_TOP)/views/$(LIBERTY_TOP))_$(word 2,$(subst _, ,$*)).lib
$(LIBERTY)/%.txt: FORCE
	$(call layout,scripts/liberty_port_slack.tcl,$(LIBERTY)/logs/$*.log)

LIBERTY_VIEWS = $(foreach corner,ss ff,$(BUILD)/fma_pipe/views/fma_pipe_$(corner).lib $(BUILD)/fma_lane/views/fma_lane_$(corner).lib)
LIBERTY_TABLES = $(foreach run,$(LIBERTY_RUNS),$(LIBERTY)/$(run)_layout.txt $(LIBERTY)/$(run)_model.txt)

.PHONY: check-liberty check-liberty-bad
check-liberty: $(LIBERTY_VIEWS)
	@$(MAKE) --no-print-directory $(LIBERTY_TABLES)
	@tclsh scripts/check_liberty.tcl $(LIBERTY_TOLERANCE_PS) $(LIBERTY)/detail \
		$(foreach run,$(LIBERTY_RUNS),fma_$(run) $(LIBERTY)/$(run)_layout.txt $(LIBERTY)/$(run)_model.txt)

# the block's SS view with the late clock-to-output arcs of res_data[36] 20 ps later,
# which must fail at that port
$(LIBERTY)/moved_ss.lib: FORCE
	@mkdir -p $(LIBERTY)
	@tclsh tests/cases/liberty_bad.tcl $(BUILD)/fma_pipe/views/fma_pipe_ss.lib $@ 'res_data[36]' 20

$(LIBERTY)/pipe_ss_moved.txt: $(LIBERTY)/moved_ss.lib

check-liberty-bad: $(BUILD)/fma_pipe/views/fma_pipe_ss.lib
	@$(MAKE) --no-print-directory $(LIBERTY)/pipe_ss_layout.txt $(LIBERTY)/pipe_ss_moved.txt
	@if tclsh scripts/check_liberty.tcl $(LIBERTY_TOLERANCE_PS) $(LIBERTY)/detail \
		fma_pipe_ss_moved $(LIBERTY)/pipe_ss_layout.txt $(LIBERTY)/pipe_ss_moved.txt > $(LIBERTY)/bad.txt; then \
		cat $(LIBERTY)/bad.txt; echo "liberty check passed its bad input"; exit 1; fi
	@cat $(LIBERTY)/bad.txt
	@if grep -q 'could not run' $(LIBERTY)/bad.txt; then exit 1; fi
	@grep -q '^fma_pipe_ss_moved worst -[12][0-9]\.[0-9] ps at res_data\[36\], late clock-to-output .*: MISS' $(LIBERTY)/bad.txt || \
		{ echo "liberty check failed its bad input without a miss at res_data[36]"; exit 1; }
	@echo "liberty check failed its bad input"

# abstracts against the frozen outlines and the pin order tables
LEF_TECH := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
LEF_LANE_PINS ?= views/fma_lane/fma_lane_pins.csv
LEF_TOP_PINS ?= views/fma_pipe/fma_pipe_pins.csv
LEF_CHECK = openroad -exit -no_init -no_splash scripts/check_lef.tcl

# $(call lef_check,MACRO,VIEW,PINS,OUTLINE,OBSTRUCTED,SUPPLY,REPORT)
lef_check = LEF_TECH=$(LEF_TECH) LEF_MACRO=$(1) LEF_VIEW=$(2) LEF_PINS=$(3) LEF_OUTLINE_UM="$(4)" \
	LEF_OBSTRUCTED_LAYERS="$(5)" LEF_SUPPLY_LAYERS="$(6)" $(LEF_CHECK) > $(7) 2>&1; \
	status=$$?; grep -v '^\[INFO' $(7)

.PHONY: check-lef check-lef-bad
check-lef: $(BUILD)/fma_lane/views/fma_lane.lef $(BUILD)/fma_pipe/views/fma_pipe.lef
	@mkdir -p $(CHECKS)/lef
	@$(call lef_check,fma_lane,$(BUILD)/fma_lane/views/fma_lane.lef,$(LEF_LANE_PINS),71.388 71.550,M1 M2 M3 M4 M5 M6,M6,$(CHECKS)/lef/fma_lane.txt); \
	lane=$$status; \
	$(call lef_check,fma_pipe,$(BUILD)/fma_pipe/views/fma_pipe.lef,$(LEF_TOP_PINS),609.984 117.720,M1 M2 M3 M4 M5 M6 M7,M8 M9,$(CHECKS)/lef/fma_pipe.txt); \
	[ $$lane -eq 0 ] && [ $$status -eq 0 ]

# the block's abstract 1 um shorter and with one south pin on the west edge, which must fail
check-lef-bad: $(BUILD)/fma_pipe/views/fma_pipe.lef
	@mkdir -p $(CHECKS)/lef
	@tclsh tests/cases/lef_bad.tcl $(BUILD)/fma_pipe/views/fma_pipe.lef $(CHECKS)/lef/bad.lef
	@$(call lef_check,fma_pipe,$(CHECKS)/lef/bad.lef,$(LEF_TOP_PINS),609.984 117.720,M1 M2 M3 M4 M5 M6 M7,M8 M9,$(CHECKS)/lef/bad.txt); \
	if [ $$status -eq 0 ]; then echo "lef check passed its bad input"; exit 1; fi
	@if grep -q 'could not run' $(CHECKS)/lef/bad.txt; then exit 1; fi
	@for key in outline_um pin_sides pin_order; do \
		grep -q "^fma_pipe.$$key .*: MISS" $(CHECKS)/lef/bad.txt || { echo "lef check let $$key pass"; exit 1; }; \
	done
	@echo "lef check failed its bad input"

# the routed top's five worst setup paths at SS and its worst hold path at FF in mode func,
# with logic depth, wire share and place on the floorplan (a report, not a check)
PATHS := $(CHECKS)/paths
.PHONY: report-paths
report-paths: $(PATHS)/setup_ss.txt $(PATHS)/hold_ff.txt
	@cat $^

$(PATHS)/setup_ss.txt: export PATHS_COUNT = 5
$(PATHS)/setup_ss.txt: export PATHS_CORNER = SS
$(PATHS)/setup_ss.txt: export PATHS_CHECK = max
$(PATHS)/hold_ff.txt: export PATHS_COUNT = 1
$(PATHS)/hold_ff.txt: export PATHS_CORNER = FF
$(PATHS)/hold_ff.txt: export PATHS_CHECK = min
$(PATHS)/%.txt: export PATHS_TABLE = $@
$(PATHS)/%.txt: export TOP_RESULTS = $(BUILD)/fma_pipe
$(PATHS)/%.txt: FORCE
	@mkdir -p $(PATHS)
	$(call layout,scripts/worst_paths.tcl,$(PATHS)/$*.log)

# the table of spare groups in the integration notes
.PHONY: spare-table
spare-table: $(BUILD)/fma_lane/place.odb $(BUILD)/fma_pipe/3_place.odb
	@python3 scripts/spare_table.py $(BUILD)/fma_lane/reports/spare_cells.csv $(BUILD)/fma_pipe/reports/spare_cells.csv

# power by unit and kind from the sign-off runs' instance tables, with the macro views that
# the power runs read; sums only, checks nothing
POWER_RUNS ?= $(BUILD)/signoff
POWER_UNITS ?= $(BUILD)/power_units
POWER_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,RVT LVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_*.lib*)))

.PHONY: power-units
power-units:
	@mkdir -p $(POWER_UNITS)
	python3 scripts/power_units.py $(POWER_RUNS)/fma_lane/power/instances.tsv \
		--netlist $(POWER_RUNS)/fma_lane/layout/final.v --design tile \
		$(addprefix --liberty ,$(POWER_LIBERTY)) --title "fma_lane, whole workload" \
		-o $(POWER_UNITS)/fma_lane.rst
	python3 scripts/power_units.py $(POWER_RUNS)/fma_pipe/power/instances.tsv \
		--netlist $(POWER_RUNS)/fma_pipe/layout/final.v --design top \
		$(addprefix --liberty ,$(POWER_LIBERTY) $(wildcard $(POWER_RUNS)/fma_pipe/power/macro*.lib)) \
		--macro fma_lane=$$(python3 -c "import json; print(json.load(open('$(POWER_RUNS)/fma_lane/report.json'))['figures']['power_mw'])"):"lane tiles" \
		--macro "fakeregfile_64x64=3.0:load-buffer SRAMs" --title "fma_pipe, whole workload" \
		-o $(POWER_UNITS)/fma_pipe.rst
