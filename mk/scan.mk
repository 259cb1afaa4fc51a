# scan shift simulation of every level's stitched netlist at one stage of the
# flow, with the planted fault that it must catch; output in build/scan/

REVISION ?= a0
STAGE ?= final
SCAN_JOBS ?= 4
SCAN_DATABASES = $(foreach level,are_slice are_sequencer are_top,build/$(level)/$(REVISION)/$(STAGE).odb)

.PHONY: scan-sim scan-sim-fault

scan-sim: $(SCAN_DATABASES)
	python3 tests/scan/run.py all --stage $(STAGE) --revision $(REVISION) --jobs $(SCAN_JOBS)

# the planted fault alone
scan-sim-fault: build/are_slice/$(REVISION)/$(STAGE).odb
	python3 tests/scan/run.py fault --stage $(STAGE) --revision $(REVISION) --jobs 1
