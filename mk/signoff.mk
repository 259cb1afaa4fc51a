# sign-off of every level of A0 from the synthesized netlists to GDS, the
# project's own checks, and B0 through placement; each stage is redone only
# when its inputs' content changed

# a run's verdict and exit code are kept beside its report, so that one
# level's failure leaves the others judged. signoff exits 0 on SIGNOFF OPEN
# too, so make signoff passes a level only on the verdict SIGNOFF PASS
SIGNOFF_RUN = mkdir -p build/signoff; \
	signoff run signoff/$(1).toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/signoff/$(1)-$(REVISION) \
	  > build/signoff/$(1)-$(REVISION).log 2>&1; code=$$?; \
	tail -n 2 build/signoff/$(1)-$(REVISION).log; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' build/signoff/$(1)-$(REVISION).log | tail -n 1); \
	echo "$${verdict:-none} $$code" > build/signoff/$(1)-$(REVISION).status

.PHONY: signoff signoff-slice signoff-sequencer signoff-top signoff-partitions revision-b0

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

# B0: the same netlist placed in the narrower outline, with the west and
# north pins held to A0's
revision-b0: check-floorplan-all
	$(MAKE) REVISION=b0 check-floorplan-all
	$(MAKE) REVISION=b0 STAGE=place check-targets

# one make for all of it, so that with -j the own checks and B0 run beside
# the top's sign-off as soon as their databases stand
signoff:
	$(MAKE) -k STAGE=final FLAT_STAGE=signoff signoff-top check-targets check-targets-faults check-ir check-ir-fault \
	  flat-timing scan-sim scan-sim-fault revision-b0; status=$$?; \
	for level in are_slice are_sequencer are_top; do \
	  verdict=$$(cat build/signoff/$$level-$(REVISION).status 2>/dev/null || echo missing); \
	  echo "$$level: SIGNOFF verdict and exit code: $$verdict"; \
	  [ "$$verdict" = "PASS 0" ] || status=1; \
	done; \
	exit $$status
