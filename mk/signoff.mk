# sign-off of every level of A0 from the synthesized netlists to GDS, the
# project's own checks, and B0 through placement; each stage is redone only
# when its inputs' content changed

# a run's verdict is kept beside its report, so that one level's failure
# leaves the others judged; make signoff fails at the end if any failed
SIGNOFF_RUN = mkdir -p build/signoff; \
	signoff run signoff/$(1).toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/signoff/$(1)-$(REVISION); \
	echo $$? > build/signoff/$(1)-$(REVISION).status

.PHONY: signoff signoff-slice signoff-sequencer signoff-top signoff-partitions revision-b0

signoff-slice: build/are_slice/$(REVISION)/final.gds
	$(call SIGNOFF_RUN,are_slice)

signoff-sequencer: build/are_sequencer/$(REVISION)/final.gds
	$(call SIGNOFF_RUN,are_sequencer)

signoff-partitions: signoff-slice signoff-sequencer

# the top judges the partitions by their own runs, so they go first
signoff-top: build/are_top/$(REVISION)/final.gds build/are_top/$(REVISION)/power_sources.toml signoff-partitions \
		build/are_slice/$(REVISION)/views.final.done build/are_sequencer/$(REVISION)/views.final.done
	$(call SIGNOFF_RUN,are_top)

# B0: the same netlist placed in the narrower outline, with the west and
# north pins held to A0's
revision-b0: check-floorplan-all
	$(MAKE) REVISION=b0 check-floorplan-all
	$(MAKE) REVISION=b0 STAGE=place check-targets

signoff:
	$(MAKE) -k signoff-top; status=$$?; \
	$(MAKE) -k STAGE=final FLAT_STAGE=signoff check-targets check-targets-faults flat-timing scan-sim scan-sim-fault revision-b0 || status=1; \
	for level in are_slice are_sequencer are_top; do \
	  echo "$$level: signoff exit $$(cat build/signoff/$$level-$(REVISION).status 2>/dev/null || echo missing)"; \
	  [ "$$(cat build/signoff/$$level-$(REVISION).status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status
