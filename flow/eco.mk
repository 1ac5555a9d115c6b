# metal-only ECO of the top: STATUS bit 1 (RESERVED_OP) on the base layout's spare cells
ECO_RESULTS := $(BUILD)/fma_pipe_eco

.PHONY: top-eco-reserved-op top-eco-synth
top-eco-reserved-op: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds
top-eco-synth: $(ECO_RESULTS)/synth/fma_pipe.v

# the changed RTL, synthesized alone for the equivalence check
# eco/eco.mk writes the patched copy under ECO_SRC.
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_RESULTS)/stamps/synth: $(ECO_SRC)/bench.f $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl)

$(ECO_RESULTS)/synth/fma_pipe.v: $(ECO_RESULTS)/stamps/synth
	$(call synthesize,fma_pipe,$(ECO_RESULTS)/synth,$(TOP_SDC),$(ECO_TOP_RTL))

# the change on the base's final database
# The base's last stage writes final.odb with final.def, so the DEF stands for both.
ECO_LAYOUT_INPUTS = $(TOP_RESULTS)/final.def $(TOP_COMMON) flow/lane/corners.tcl flow/top/reserved_op_eco.tcl \
	$(LANE_VIEWS)_ss.lib $(LANE_VIEWS)_ff.lib

$(ECO_RESULTS)/stamps/eco: $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$@,$(ECO_LAYOUT_INPUTS))

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef &: export ECO_BASE = $(TOP_RESULTS)
$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef &: export ECO_RESULTS = $(BUILD)/fma_pipe_eco
$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef &: $(ECO_RESULTS)/stamps/eco
	@mkdir -p $(ECO_RESULTS)/logs
	$(call layout,flow/top/reserved_op_eco.tcl,$(ECO_RESULTS)/logs/eco.log)
	@grep '^eco:' $(ECO_RESULTS)/logs/eco.log

# layout stream, merged with the tile's layout as for the base
$(ECO_RESULTS)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(LANE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_KIT_LEFS) --reference-dir $(ECO_RESULTS)

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/klayout.lyt $(BUILD)/fma_lane/final.gds
	GDS_ALLOW_EMPTY=fakeregfile_64x64 klayout -zz -rd design_name=fma_pipe -rd in_def=$(ECO_RESULTS)/final.def \
		-rd in_files="$(TOP_LAYOUTS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARN' $(ECO_RESULTS)/logs/gds.log || true

# pictures of the spares and of the ECO's part of the strip, drawn in OpenROAD's window mode
# without a display, which highlighting needs
.PHONY: top-eco-picture
top-eco-picture: $(ECO_RESULTS)/images/eco_spares.png

$(ECO_RESULTS)/images/eco_spares.png: export ECO_RESULTS = $(BUILD)/fma_pipe_eco
$(ECO_RESULTS)/images/eco_spares.png: $(ECO_RESULTS)/final.def flow/top/eco_picture.tcl
	@mkdir -p $(ECO_RESULTS)/images $(ECO_RESULTS)/logs
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash flow/top/eco_picture.tcl \
		> $(ECO_RESULTS)/logs/picture.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/picture.log; exit 1; }
