# targets that sign-off does not measure, on every level of one revision at
# one stage of the flow, and the planted faults that each of them must fail

REVISION ?= a0
STAGE ?= final
TARGET_DATABASES = $(foreach level,$(PNR_LEVELS),build/$(level)/$(REVISION)/$(STAGE).odb) \
	$(foreach level,are_slice are_sequencer,build/$(level)/$(REVISION)/floorplan.odb)

.PHONY: check-targets check-targets-faults

check-targets: $(TARGET_DATABASES)
	REVISION=$(REVISION) STAGE=$(STAGE) openroad -no_init -exit scripts/check_targets.tcl

# copies with faults go to build/targets/<revision>-<stage>/
check-targets-faults: $(TARGET_DATABASES)
	REVISION=$(REVISION) STAGE=$(STAGE) sh tests/targets/run.sh

# the static drop of the levels with hard blocks (the top's partitions, the
# slice's register files) with each block's current drawn along its power
# pins, which sign-off's analysis draws at one node of each pin; the loads
# are those of the levels' sign-off runs
.PHONY: check-ir check-ir-fault
IR_INPUTS = $(foreach level,are_top are_slice,build/$(level)/$(REVISION)/$(STAGE).odb) \
	build/are_top/$(REVISION)/power_sources.toml \
	$(foreach level,are_slice are_sequencer are_top,$(call SIGNOFF_STATUS,$(level)))

check-ir: $(IR_INPUTS)
	status=0; for level in are_top are_slice; do \
	  LEVEL=$$level REVISION=$(REVISION) STAGE=$(STAGE) openroad -no_init -exit scripts/check_ir.tcl < /dev/null \
	    > build/ir-$$level-$(REVISION)-$(STAGE).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) |^ir of|Error" build/ir-$$level-$(REVISION)-$(STAGE).log; \
	done; exit $$status

check-ir-fault: $(IR_INPUTS)
	REVISION=$(REVISION) STAGE=$(STAGE) sh tests/ir/run.sh

# standard cells of each level by origin (synthesis, tree, hold, ports,
# repair); runs/route/cell_composition.rst is a copy of the table
.PHONY: cell-composition
CELLS_DIR = build/cells/$(REVISION)-$(STAGE)

cell-composition: $(foreach level,$(PNR_LEVELS),build/$(level)/$(REVISION)/$(STAGE).odb)
	mkdir -p $(CELLS_DIR)
	for level in $(PNR_LEVELS); do \
	  LEVEL=$$level REVISION=$(REVISION) STAGE=$(STAGE) OUT=$(CELLS_DIR)/$$level.txt \
	    openroad -no_init -exit scripts/cell_composition.tcl > $(CELLS_DIR)/$$level.log 2>&1 \
	    || { tail -n 20 $(CELLS_DIR)/$$level.log; exit 1; }; \
	done
	REVISION=$(REVISION) STAGE=$(STAGE) OUT=$(CELLS_DIR)/composition.rst tclsh scripts/cell_composition.tcl
