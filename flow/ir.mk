# Power grid targets: the notch check of the floorplan's grid and bump sites, and the static drop of a placed
# or routed database

# Bump squares are the M9 strap width
export BUMP_SIZE_UM ?= 1.6
BUMPS_TOML := $(abspath signoff/bumps.toml)

check-grid-notch: $(RESULTS)/2_floorplan.odb
	INPUT_DB=$(RESULTS_DIR)/2_floorplan.odb BUMPS_FILE=$(BUMPS_TOML) $(OPENROAD) flow/grid_notch.tcl > $(RESULTS)/grid_notch.log 2>&1; status=$$?; \
	  grep "^grid_notch:" $(RESULTS)/grid_notch.log; exit $$status

.PHONY: check-grid-notch

# Static drop of a placed or routed database (default: placement) at the workload's power
IR_DB ?= $(RESULTS)/3_place.odb
export POWER_TSV ?= $(abspath $(BUILD)/signoff/$(DESIGN_NAME)/power/instances.tsv)
export IR_POWER_MW ?= 196.4
export BANK_MW ?= 3.0
export SHADOW_MW ?= 1.2
export IR_SUPPLY_V ?= 0.7
ir:
	test -f $(IR_DB)
	INPUT_DB=$(abspath $(IR_DB)) BUMPS_FILE=$(BUMPS_TOML) IR_DIR=$(abspath $(RESULTS)/ir) $(OPENROAD) flow/ir.tcl > $(RESULTS)/ir.log 2>&1 || { tail -20 $(RESULTS)/ir.log; exit 1; }
	grep "^ir:" $(RESULTS)/ir.log
	$(PYTHON) flow/pdn_budget.py --pdn flow/pdn.tcl --instances $(RESULTS)/ir/instances.csv

.PHONY: ir
