# sign-off of every level of both revisions from the synthesized netlists to
# GDS, the project's own checks and the hand-off views; each stage is redone
# only when its inputs' content changed

# a run's verdict and exit code are kept beside its report, so that one
# level's failure leaves the others judged. signoff exits 0 on SIGNOFF OPEN
# too, so make signoff passes a level only on the verdict SIGNOFF PASS
SIGNOFF_RUN = mkdir -p build/signoff; \
	signoff run signoff/$(1).toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/signoff/$(1)-$(REVISION) \
	  > build/signoff/$(1)-$(REVISION).log 2>&1; code=$$?; \
	tail -n 2 build/signoff/$(1)-$(REVISION).log; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' build/signoff/$(1)-$(REVISION).log | tail -n 1); \
	echo "$${verdict:-none} $$code" > build/signoff/$(1)-$(REVISION).status

.PHONY: signoff signoff-slice signoff-sequencer signoff-top signoff-partitions

# a run is redone only when the content of what it reads changed: the
# layout, the RTL and bench, the constraints and the configuration
SIGNOFF_STATUS = build/signoff/$(1)-$(REVISION).status
SIGNOFF_INPUTS = build/$(1)/$(REVISION)/final.gds build/$(1)/$(REVISION)/final.odb build/$(1)/synth.v \
	$(call CONTENT,$(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json $(wildcard designs/*.json) \
	$(wildcard constraints/$(1).*.sdc) signoff/$(1).toml signoff/$(1).limits.toml)

$(call SIGNOFF_STATUS,are_slice): $(call SIGNOFF_INPUTS,are_slice)
	$(call SIGNOFF_RUN,are_slice)

$(call SIGNOFF_STATUS,are_sequencer): $(call SIGNOFF_INPUTS,are_sequencer)
	$(call SIGNOFF_RUN,are_sequencer)

# the top judges the partitions by their own runs and views, so they go first
$(call SIGNOFF_STATUS,are_top): $(call SIGNOFF_INPUTS,are_top) build/are_top/$(REVISION)/power_sources.toml \
		$(call CONTENT,signoff/are_top.power_$(REVISION).toml) \
		$(call SIGNOFF_STATUS,are_slice) $(call SIGNOFF_STATUS,are_sequencer) \
		build/are_slice/$(REVISION)/views.final.done build/are_sequencer/$(REVISION)/views.final.done
	$(call SIGNOFF_RUN,are_top)

signoff-slice: $(call SIGNOFF_STATUS,are_slice)
signoff-sequencer: $(call SIGNOFF_STATUS,are_sequencer)
signoff-partitions: signoff-slice signoff-sequencer
signoff-top: $(call SIGNOFF_STATUS,are_top)

# the pins of B0 against A0's on the final databases: every west and north
# pin in the same position, on the same layer and in the same order
PIN_CHECK = LEVEL=are_top REVISION=$(1) THREADS=$(THREADS) CHECK_DB=build/are_top/$(1)/final.odb \
	openroad -no_init -exit scripts/check_floorplan.tcl > build/signoff/pins-$(1).log 2>&1; \
	code=$$?; grep -E "^(PASS|FAIL) pins" build/signoff/pins-$(1).log; [ $$code -eq 0 ] || status=1

.PHONY: signoff-revision pins-a0-b0

pins-a0-b0:
	mkdir -p build/signoff
	status=0; $(call PIN_CHECK,a0); $(call PIN_CHECK,b0); exit $$status

# one revision: every level to GDS and sign-off, the own checks, and the
# views; with -j the own checks run beside the top's sign-off as soon as
# their databases stand
signoff-revision:
	$(MAKE) -k STAGE=final FLAT_STAGE=signoff signoff-top check-targets check-targets-faults check-ir check-ir-fault \
	  flat-timing scan-sim scan-sim-fault check-floorplan-all views; status=$$?; \
	for level in are_slice are_sequencer are_top; do \
	  verdict=$$(cat build/signoff/$$level-$(REVISION).status 2>/dev/null || echo missing); \
	  echo "$(REVISION) $$level: SIGNOFF verdict and exit code: $$verdict"; \
	  [ "$$verdict" = "PASS 0" ] || status=1; \
	done; \
	exit $$status

# both revisions from one checkout, side by side, then the pin check on
# their final databases; the netlists are built once, before either starts
signoff:
	$(MAKE) synth
	mkdir -p build/signoff
	$(MAKE) REVISION=a0 signoff-revision > build/signoff/revision-a0.log 2>&1 & a0=$$!; \
	$(MAKE) REVISION=b0 signoff-revision > build/signoff/revision-b0.log 2>&1 & b0=$$!; \
	status=0; wait $$a0 || status=1; wait $$b0 || status=1; \
	tail -n 4 build/signoff/revision-a0.log build/signoff/revision-b0.log; \
	$(MAKE) pins-a0-b0 || status=1; \
	exit $$status
