# Back-end targets: clock tree, routing, final layout, ECO and hand-off views. Each stage is a database, rebuilt
# when the content of its inputs changes.

# Runs are pinned to six threads, one big run at a time, each under /usr/bin/time for its peak memory
export BACKEND_THREADS ?= 6
backend_openroad = THREADS=$(BACKEND_THREADS) /usr/bin/time -v -o $(1).time openroad -exit -no_init -threads $(BACKEND_THREADS)
peak_memory = @grep -E "Elapsed|Maximum resident" $(1).time
BACKEND_OPENROAD = $(call backend_openroad,$@)
PEAK_MEMORY = $(call peak_memory,$@)

# Clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaf clusters of 20 flops within 50 um left the channel FIFOs' clock pins at 110 ps of slew at SS, over the
# 60 ps limit; 16 within 30 um brought the worst flop pin to 69 ps.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER_UM = 30
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# Repair after the tree and at global route. While the RTL is re-pipelined, setup repair is bounded to the
# worst endpoint and a few passes, and hold repair to a share of the cell count (an open hold repair added
# 19,194 buffers in 14 minutes and left the placement illegal).
export CTS_REPAIR_TNS_PERCENT ?= 0
export CTS_SETUP_PASSES ?= 10
export GRT_REPAIR_TNS_PERCENT ?= 0
export GRT_SETUP_PASSES ?= 5
export HOLD_MARGIN_PS = 15
export HOLD_BUFFER_PERCENT ?= 5

# Routing
# The frozen design's global route showed no overflow at M2 0.2, M3 0.1 and 0.05 above, and its detailed route
# then left 99,760 violations, so those capacities were not routable. A quarter of every layer is held back, and
# more of M2, which carries the pin access and the rails' vias.
export GRT_LAYER_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export GRT_CONGESTION_ITERATIONS ?= 20
export GRT_OVERFLOW_LIMIT ?= 0
# Repair after global route is off while setup misses by over a nanosecond, since its incremental routes cost
# more time than it gains there. The detailed router stops after pass DRT_END_ITERATION, counted from 0, so 1
# gives two passes. It stays at that while the frozen design's route does not converge: its first pass at 14
# threads took 65 minutes and 46 GB and left 135,952 violations, and the second was still near 125,000 half way
# through.
export GRT_REPAIR ?= 0
export DRT_END_ITERATION ?= 1
# Fill and decap of every Vt, since the filler placer matches each gap's implant (DPL-0050 with the RVT ones
# alone)
export FILL_CELLS = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Extraction and GDS
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_ALLOW_EMPTY = fake.*
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef $(PLATFORM_DIR)/lef/$(SHADOW_MASTER).lef
# A stage's stamp holds its scripts, the constraints and the settings that it reads. The reports in
# flow/backend.tcl change no database, so they are left out.
BACKEND_TCL = flow/setup.tcl flow/config.mk constraints/func.sdc

# Clock tree
CTS_INPUTS = $(RESULTS)/3_place.sha1 $(BACKEND_TCL) flow/clock.tcl
CTS_SETTINGS = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(MACRO_CLOCK_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER_UM) $(CTS_REPAIR_TNS_PERCENT) \
  $(CTS_SETUP_PASSES) $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PERCENT)

$(RESULTS)/4_cts.sha1: $(RESULTS)/3_place.odb FORCE
	$(call stamp,cts $(CTS_SETTINGS),$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.sha1 $(RESULTS)/3_place.odb | $(LIB_FILES)
	INPUT_DB=$(RESULTS_DIR)/3_place.odb $(BACKEND_OPENROAD) flow/clock.tcl > $(RESULTS)/4_cts.log 2>&1 || { tail -20 $(RESULTS)/4_cts.log; exit 1; }
	grep -E "^cts:" $(RESULTS)/4_cts.log
	$(PEAK_MEMORY)

cts: $(RESULTS)/4_cts.odb

# Routing
ROUTE_INPUTS = $(RESULTS)/4_cts.sha1 $(BACKEND_TCL) flow/route.tcl
ROUTE_SETTINGS = $(GRT_LAYER_ADJUSTMENTS) $(GRT_CONGESTION_ITERATIONS) $(GRT_OVERFLOW_LIMIT) $(GRT_REPAIR) $(GRT_REPAIR_TNS_PERCENT) $(GRT_SETUP_PASSES) $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PERCENT) \
  $(DRT_END_ITERATION) $(FILL_CELLS)

$(RESULTS)/5_route.sha1: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,route $(ROUTE_SETTINGS),$(ROUTE_INPUTS))

$(RESULTS)/5_route.odb: $(RESULTS)/5_route.sha1 $(RESULTS)/4_cts.odb | $(LIB_FILES)
	INPUT_DB=$(RESULTS_DIR)/4_cts.odb $(BACKEND_OPENROAD) flow/route.tcl > $(RESULTS)/5_route.log 2>&1 || { tail -20 $(RESULTS)/5_route.log; exit 1; }
	grep -E "^route:" $(RESULTS)/5_route.log
	$(PEAK_MEMORY)

route: $(RESULTS)/5_route.odb

# Detailed route from the guides that a global route saved (5_1_grt_guides.odb, or 5_1_grt_congested.odb
# after a stop on overflow, which is then left to the detailed router), without repair after global route
GUIDES_DB ?= $(RESULTS_DIR)/5_1_grt_guides.odb
# It renews the route stamp first, so that the database it writes is current for the final stage.
route-from-guides: $(RESULTS)/5_route.sha1 | $(LIB_FILES)
	test -f $(GUIDES_DB)
	ROUTE_FROM_GUIDES=1 INPUT_DB=$(GUIDES_DB) $(call backend_openroad,$(RESULTS)/5_route.odb) flow/route.tcl > $(RESULTS)/5_route.log 2>&1 \
	  || { tail -20 $(RESULTS)/5_route.log; exit 1; }
	grep -E "^route:" $(RESULTS)/5_route.log
	$(call peak_memory,$(RESULTS)/5_route.odb)

# Global route alone, on the tree's database, to judge layer adjustments and congestion
$(RESULTS)/5_1_grt.odb: $(RESULTS)/5_route.sha1 $(RESULTS)/4_cts.odb | $(LIB_FILES)
	STOP_AFTER_GLOBAL=1 INPUT_DB=$(RESULTS_DIR)/4_cts.odb $(BACKEND_OPENROAD) flow/route.tcl > $(RESULTS)/5_1_grt.log 2>&1 || { tail -20 $(RESULTS)/5_1_grt.log; exit 1; }
	grep -E "^route:" $(RESULTS)/5_1_grt.log
	$(PEAK_MEMORY)

global-route: $(RESULTS)/5_1_grt.odb

# Congestion map of a global route that overflowed, over the macros
CONGESTION_PICTURE ?= $(RESULTS)/congestion.png
congestion-map:
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR)/5_1_grt_congested.odb $(RESULTS_DIR)/5_1_grt_congested.def | openroad -exit -no_init > $(RESULTS)/congestion_map.log 2>&1
	klayout -zz -r flow/congestion.py -rd def=$(RESULTS_DIR)/5_1_grt_congested.def -rd report=$(RESULTS_DIR)/congestion.rpt \
	  -rd png=$(abspath $(CONGESTION_PICTURE)) | grep "^congestion:"

# Map of the detailed router's violations, over the macros of the final DEF
DRC_PICTURE ?= $(RESULTS)/route_drc.png
drc-map: $(RESULTS)/final.odb
	klayout -zz -r flow/drc_map.py -rd def=$(RESULTS_DIR)/final.def -rd report=$(RESULTS_DIR)/route_drc.rpt \
	  -rd png=$(abspath $(DRC_PICTURE)) | grep "^drc_map:"

# Final layout: database and DEF, then the netlist, parasitics and timing, then the GDS
# FINAL_SOURCE is 5_route, or 6_eco once an ECO round has written one.
FINAL_SOURCE ?= $(if $(wildcard $(RESULTS)/6_eco.odb),6_eco,5_route)
FINAL_INPUTS = $(RESULTS)/5_route.sha1 $(BACKEND_TCL) flow/final.tcl

$(RESULTS)/final.sha1: $(RESULTS)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,final $(FINAL_SOURCE) $(RCX_RULES),$(FINAL_INPUTS) $(RESULTS)/$(FINAL_SOURCE).odb)

$(RESULTS)/final.odb: $(RESULTS)/final.sha1 $(RESULTS)/$(FINAL_SOURCE).odb | $(LIB_FILES)
	INPUT_DB=$(RESULTS_DIR)/$(FINAL_SOURCE).odb $(BACKEND_OPENROAD) flow/final.tcl > $(RESULTS)/final.log 2>&1 || { tail -20 $(RESULTS)/final.log; exit 1; }
	grep -E "^final:" $(RESULTS)/final.log
	$(PEAK_MEMORY)

# The .lyt names its LEFs relative to the DEF's folder, so it is generated next to final.def
$(RESULTS)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --reference-dir $(RESULTS_DIR)

$(RESULTS)/final.gds: $(RESULTS)/final.odb $(RESULTS)/klayout.lyt
	cd $(RESULTS_DIR) && /usr/bin/time -v -o $(RESULTS_DIR)/final.gds.time klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=final.part.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > final_gds.log 2>&1 || { tail -20 final_gds.log; exit 1; }
	grep -E "ERROR|WARNING|All LEF cells|orphan" $(RESULTS)/final_gds.log | sort | uniq -c | head -20
	mv $(RESULTS)/final.part.gds $@
	$(PEAK_MEMORY)

final: $(RESULTS)/final.odb $(RESULTS)/final.gds

# ECO round on the routed layout, from the final parasitics. It writes 6_eco.odb only when it changed
# something, and the final views are then made again from it.
eco: $(RESULTS)/final.odb
	INPUT_DB=$(RESULTS_DIR)/final.odb SPEF_DIR=$(RESULTS_DIR)/spef $(BACKEND_OPENROAD) flow/eco.tcl > $(RESULTS)/6_eco.log 2>&1 || { tail -20 $(RESULTS)/6_eco.log; exit 1; }
	grep -E "^eco:" $(RESULTS)/6_eco.log
	@grep -E "Elapsed|Maximum resident" eco.time; rm -f eco.time
	if [ $(RESULTS)/6_eco.odb -nt $(RESULTS)/final.odb ]; then $(MAKE) final FINAL_SOURCE=6_eco; fi

# Hand-off views, one corner a session: LEF, Liberty, SPEF, netlist, SDC and GDS
VIEW_CORNERS = ss tt ff
VIEWS = $(RESULTS)/views
TT_LIBS = $(foreach vt,LVT RVT SLVT,$(BUILD)/lib/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib \
  $(BUILD)/lib/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib $(BUILD)/lib/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib \
  $(BUILD)/lib/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib)

$(VIEWS)/$(DESIGN_NAME).lef: $(RESULTS)/final.odb
	mkdir -p $(VIEWS)
	INPUT_DB=$(RESULTS_DIR)/final.odb VIEW=abstract $(BACKEND_OPENROAD) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	grep -E "^views:" $(VIEWS)/abstract.log
	$(PEAK_MEMORY)

# The views' constraints drop set_driving_cell, and nothing else
$(VIEWS)/func_views.sdc: constraints/func.sdc
	mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $< > $@
	test $$(diff $< $@ | grep -c "^<") -eq 1

# ASAP7 has one set of extraction rules, so each corner's SPEF is the final extraction
$(VIEWS)/$(DESIGN_NAME)_%.spef: $(RESULTS)/final.odb
	mkdir -p $(VIEWS)
	cp $(RESULTS)/spef/$(DESIGN_NAME).spef $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(RESULTS)/final.odb $(VIEWS)/func_views.sdc $(VIEWS)/$(DESIGN_NAME)_%.spef | $(LIB_FILES) $(TT_LIBS)
	INPUT_DB=$(RESULTS_DIR)/final.odb VIEW=timing VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEWS)/func_views.sdc) \
	  VIEW_SPEF=$(abspath $(VIEWS)/$(DESIGN_NAME)_$*.spef) $(BACKEND_OPENROAD) flow/views.tcl > $(VIEWS)/timing_$*.log 2>&1 || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	grep -E "^views:|^worst slack" $(VIEWS)/timing_$*.log
	$(PEAK_MEMORY)

$(VIEWS)/$(DESIGN_NAME).gds: $(RESULTS)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# The Liberty views run one after the other, one session a corner
views: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).gds
	for corner in $(VIEW_CORNERS); do $(MAKE) $(VIEWS)/$(DESIGN_NAME)_$$corner.lib || exit 1; done

# Layout picture of the routed design
route-picture: $(RESULTS)/final.odb
	klayout -zz -r flow/picture.py -rd def=$(RESULTS_DIR)/final.def -rd png=$(abspath $(PICTURE))
	ls -l $(PICTURE)

.PHONY: route-from-guides cts route global-route congestion-map drc-map final eco views route-picture
