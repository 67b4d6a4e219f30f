# Power grid targets: the notch check of the floorplan's grid and bump sites, and the static drop of a placed
# or routed database

# Bump squares are the M9 strap width
export BUMP_SIZE_UM ?= 1.6
BUMPS_TOML := $(abspath signoff/bumps.toml)

check-grid-notch: $(RESULTS)/2_floorplan.odb
	INPUT_DB=$(RESULTS_DIR)/2_floorplan.odb BUMPS_FILE=$(BUMPS_TOML) $(OPENROAD) flow/grid_notch.tcl > $(RESULTS)/grid_notch.log 2>&1; status=$$?; \
	  grep "^grid_notch:" $(RESULTS)/grid_notch.log; exit $$status

.PHONY: check-grid-notch
