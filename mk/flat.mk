# flat timing of the engine: the top linked with both partitions' netlists,
# every level with its own parasitics, one sta session for each mode and corner

FLAT_STAGE ?= place
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_DIR ?= build/flat/$(REVISION)/$(FLAT_STAGE)

# inputs by stage: the sign-off runs' final netlists and extracted parasitics,
# or the flow's own final or placed netlists
ifeq ($(FLAT_STAGE),signoff)
FLAT_TOP ?= build/signoff/are_top-$(REVISION)
FLAT_SEQUENCER ?= build/signoff/are_sequencer-$(REVISION)
FLAT_SLICE ?= build/signoff/are_slice-$(REVISION)
FLAT_NETLIST ?= layout/final.v
FLAT_SPEF ?= parasitics/CORNER.spef
# the runs that write those files go first
FLAT_RUNS := $(foreach level,are_top are_sequencer are_slice,build/signoff/$(level)-$(REVISION).status)
else
FLAT_TOP ?= build/are_top/$(REVISION)
FLAT_SEQUENCER ?= build/are_sequencer/$(REVISION)
FLAT_SLICE ?= build/are_slice/$(REVISION)
FLAT_NETLIST ?= $(FLAT_STAGE).v
FLAT_SPEF ?= $(FLAT_STAGE).spef
endif

# placed netlists have no clock tree
FLAT_CLOCKS ?= $(if $(filter place,$(FLAT_STAGE)),ideal,propagated)

FLAT_LEVELS := $(FLAT_TOP) $(FLAT_SEQUENCER) $(FLAT_SLICE)
FLAT_INPUTS := $(wildcard $(foreach dir,$(FLAT_LEVELS),$(dir)/$(FLAT_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(dir)/$(subst CORNER,$(corner),$(FLAT_SPEF)))))
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).rpt))

.PHONY: flat-timing

# every report is kept whatever its verdict; the target fails on any FAIL
flat-timing: $(FLAT_REPORTS)
	@grep -h '^verdict' $^
	@! grep -q '^verdict.*: FAIL' $^

# a session that ends without a verdict has not run, and leaves no report
$(FLAT_DIR)/%.rpt: $(call CONTENT,scripts/flat_timing.tcl constraints/are_top.func.sdc constraints/are_top.shift.sdc) $(FLAT_INPUTS) $(FLAT_RUNS)
	mkdir -p $(@D)
	REVISION=$(REVISION) FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$@ FLAT_TOP=$(FLAT_TOP) FLAT_SEQUENCER=$(FLAT_SEQUENCER) \
	FLAT_SLICE=$(FLAT_SLICE) FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(subst CORNER,$(word 2,$(subst ., ,$*)),$(FLAT_SPEF)) \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	grep -q '^verdict.*: \(PASS\|FAIL\)' $@ 2>/dev/null || { tail -n 20 $(FLAT_DIR)/$*.log; rm -f $@; exit 1; }
