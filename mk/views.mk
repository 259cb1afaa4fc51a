# views of the routed engine for chip integration: build/views/<revision>/
.PHONY: views
VIEWS_DIR = build/views/$(REVISION)
VIEW_CORNERS := SS TT FF
VIEW_RUN = LEVEL=are_top REVISION=$(REVISION) THREADS=$(THREADS) openroad -no_init -exit flow/lib/handoff.tcl

views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/views.done: build/are_top/$(REVISION)/final.odb build/are_top/$(REVISION)/final.gds \
	$(foreach level,$(PNR_LEVELS),$(call SIGNOFF_STATUS,$(level))) \
	$(call CONTENT,flow/lib/handoff.tcl flow/lib/timing_model.tcl flow/lib/view_merge.py constraints/are_top.func.sdc constraints/are_top.shift.sdc)
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  MODEL=1 MODE=func CORNER=$$corner $(VIEW_RUN) > $(VIEWS_DIR)/model_$$corner.log 2>&1 \
	    || { tail -n 30 $(VIEWS_DIR)/model_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    MODE=$$mode CORNER=$$corner $(VIEW_RUN) > $(VIEWS_DIR)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 30 $(VIEWS_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp build/are_top/$(REVISION)/final.gds $(VIEWS_DIR)/are_top.gds
	for level in $(PNR_LEVELS); do \
	  cp build/$$level/$(REVISION)/final.v $(VIEWS_DIR)/$$level.v; \
	  for corner in $(VIEW_CORNERS); do \
	    cp build/signoff/$$level-$(REVISION)/parasitics/$$corner.spef $(VIEWS_DIR)/$$level.$$corner.spef || exit 1; \
	  done; \
	done
	touch $@
