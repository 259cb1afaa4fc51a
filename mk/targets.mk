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
