# Flow targets: synthesis, floorplan and placement. Each stage is rebuilt when the content of its inputs changes.
include flow/config.mk

export LIB_DIR := $(abspath $(BUILD)/lib)
export RESULTS_DIR := $(abspath $(BUILD)/$(DESIGN_NAME))
export SYNTH_NETLIST := $(RESULTS_DIR)/synth.v
export SDC_FILE := $(abspath constraints/func.sdc)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
RESULTS := $(BUILD)/$(DESIGN_NAME)

# Kit Liberty, unzipped at run time
KIT_LIBS := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT, \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib))
LIB_FILES := $(addprefix $(BUILD)/lib/,$(KIT_LIBS))

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	zcat $< > $@.part
	mv $@.part $@

# Content stamps: the stamp keeps its date while the hash of its inputs is unchanged
define stamp
	@mkdir -p $(@D)
	@{ echo $(1); cat $(2) | sha1sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
export SYNTH_FILES = $(SYNTH_SOURCES)
SYNTH_SOURCES ?= $(filter-out rtl/clock_gate.sv,$(RTL_FILES)) flow/cells/clock_gate.v
SYNTH_INPUTS = $(SYNTH_SOURCES) flow/synth.tcl flow/config.mk

$(RESULTS)/synth.sha1: FORCE
	$(call stamp,$(SYNTH_SOURCES),$(SYNTH_INPUTS))

$(RESULTS)/synth.v: $(RESULTS)/synth.sha1 | $(LIB_FILES)
	yosys -c flow/synth.tcl > $(RESULTS)/synth.log 2>&1 || { tail -20 $(RESULTS)/synth.log; exit 1; }
	tail -3 $(RESULTS)/synth.log

synth: $(RESULTS)/synth.v

# Floorplan
FLOORPLAN_INPUTS = $(RESULTS)/synth.v flow/setup.tcl flow/libraries.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
  flow/config.mk constraints/func.sdc

$(RESULTS)/2_floorplan.sha1: $(RESULTS)/synth.v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.sha1 | $(LIB_FILES)
	$(OPENROAD) flow/floorplan.tcl > $(RESULTS)/2_floorplan.log 2>&1 || { tail -20 $(RESULTS)/2_floorplan.log; exit 1; }
	grep -E "^floorplan:|^macros:" $(RESULTS)/2_floorplan.log

floorplan: $(RESULTS)/2_floorplan.odb

# Placement
PLACE_INPUTS = $(RESULTS)/2_floorplan.sha1 flow/setup.tcl flow/libraries.tcl flow/place.tcl flow/config.mk constraints/func.sdc

$(RESULTS)/3_place.sha1: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(RESULTS)/3_place.sha1 $(RESULTS)/2_floorplan.odb | $(LIB_FILES)
	INPUT_DB=$(RESULTS_DIR)/2_floorplan.odb $(OPENROAD) flow/place.tcl > $(RESULTS)/3_place.log 2>&1 || { tail -20 $(RESULTS)/3_place.log; exit 1; }
	grep -E "^place:" $(RESULTS)/3_place.log

place: $(RESULTS)/3_place.odb

# Global placement with the chains stitched, the stage that CI stops at
$(RESULTS)/3_1_global.odb: $(RESULTS)/3_place.sha1 $(RESULTS)/2_floorplan.odb | $(LIB_FILES)
	STOP_AFTER_GLOBAL=1 INPUT_DB=$(RESULTS_DIR)/2_floorplan.odb $(OPENROAD) flow/place.tcl > $(RESULTS)/3_1_global.log 2>&1 || { tail -20 $(RESULTS)/3_1_global.log; exit 1; }
	grep -E "^place:" $(RESULTS)/3_1_global.log

global-place: $(RESULTS)/3_1_global.odb

# CI: the flow through global placement, held to its constraints, macros and supplies in both modes
ci-flow: $(RESULTS)/3_1_global.odb
	for mode in func shift; do \
	  INPUT_DB=$(RESULTS_DIR)/3_1_global.odb CHECK_STAGE=global CHECK_MODE=$$mode SDC_FILE=$(abspath constraints/$$mode.sdc) \
	    $(OPENROAD) flow/checks.tcl > $(RESULTS)/checks_$$mode.log 2>&1; status=$$?; \
	  grep -E "^check:" $(RESULTS)/checks_$$mode.log; \
	  if grep -E "STA-0[0-9]{3}.*not found" $(RESULTS)/checks_$$mode.log ; then echo "check: FAIL $$mode: a constraint matches nothing"; status=1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Floorplan and scan targets of the placed design
check-floorplan: $(RESULTS)/3_1_global.odb
	CHECK_STAGE=global DESIGN_FILE=$(RESULTS_DIR)/3_1_global.odb START_DB=$(RESULTS_DIR)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(RESULTS)/check_floorplan.log 2>&1; status=$$?; \
	  grep "^check_floorplan:" $(RESULTS)/check_floorplan.log; exit $$status

# Timing report of a stage's database as it stands (default: placement); it rebuilds nothing. A database
# after placement (any but 3_*.odb) is timed with its propagated clock; SCAN_HELD=1 holds scan_en at 0.
REPORT_DB ?= $(RESULTS)/3_place.odb
REPORT_PROPAGATED ?= $(if $(filter 3_%,$(notdir $(REPORT_DB))),0,1)
REPORT_LOG ?= $(RESULTS)/report.log
report: | $(LIB_FILES)
	test -f $(REPORT_DB)
	INPUT_DB=$(abspath $(REPORT_DB)) REPORT_PROPAGATED=$(REPORT_PROPAGATED) $(OPENROAD) flow/report.tcl > $(REPORT_LOG) 2>&1 || { tail -20 $(REPORT_LOG); exit 1; }
	grep -A40 "^failing groups" $(REPORT_LOG) | head -40

.PHONY: synth floorplan global-place place report ci-flow check-floorplan check-floorplan-bad FORCE
FORCE:

# The floorplan check must fail on a copy of the placed design with one pin on the wrong edge and one bank
# turned the wrong way
check-floorplan-bad: $(RESULTS)/3_1_global.odb
	rm -rf $(BUILD)/flow/bad
	mkdir -p $(BUILD)/flow/bad
	INPUT_DB=$(RESULTS_DIR)/3_1_global.odb BAD_DEF=$(abspath $(BUILD)/flow/bad/3_place.def) \
	  $(OPENROAD) tests/flow/move_pin.tcl > $(BUILD)/flow/bad/move_pin.log 2>&1 || { tail -5 $(BUILD)/flow/bad/move_pin.log; exit 1; }
	if CHECK_STAGE=global DESIGN_FILE=$(abspath $(BUILD)/flow/bad/3_place.def) START_DB=$(RESULTS_DIR)/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/flow/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; fi
	grep -E "FAIL pin_sides .*reg_ack" $(BUILD)/flow/bad/check.log
	grep -E "FAIL pairs_$(BANK_MASTER) .*1 wrong" $(BUILD)/flow/bad/check.log

# Layout picture of the placed design, drawn by flow/picture.py from a DEF
PICTURE ?= $(RESULTS)/3_place.png
picture: $(RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def | $(OPENROAD) > $(RESULTS)/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd def=$(RESULTS_DIR)/3_place.def -rd png=$(abspath $(PICTURE))
	ls -l $(PICTURE)

.PHONY: picture

# Bump sites for the drop analysis, from the power grid of the floorplan (committed with this generator)
bumps: $(RESULTS)/2_floorplan.odb
	INPUT_DB=$(RESULTS_DIR)/2_floorplan.odb BUMPS_FILE=$(abspath signoff/bumps.toml) $(OPENROAD) flow/bumps.tcl > $(RESULTS)/bumps.log 2>&1 || { tail -5 $(RESULTS)/bumps.log; exit 1; }
	grep "^bumps:" $(RESULTS)/bumps.log

.PHONY: bumps

include flow/backend.mk
