# physical flow through placement: build/<level>/<revision>/<stage>.odb for
# the stages floorplan, pdn, global and place; each stage starts from the one
# before

PNR_LEVELS := are_slice are_sequencer are_top
PNR_LIB := flow/lib/common.tcl flow/lib/plan.tcl flow/lib/scan.tcl
PNR_RUN = LEVEL=$(1) REVISION=$(REVISION) THREADS=$(THREADS) VIEW_STAGE=$(VIEW_STAGE) \
	SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SEQUENCER_VIEW_STAGE=$(SEQUENCER_VIEW_STAGE) openroad -no_init -exit $(or $(3),flow/$(1)/$(2).tcl) \
	> build/$(1)/$(REVISION)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(REVISION)/$(2).log; exit 1; }

# the slice is placed by CI, as the synthesis flow expects
SLICE_PLACED := build/are_slice/$(REVISION)/place.odb

.PHONY: floorplan pdn place place-slice place-sequencer place-top \
	floorplan-slice floorplan-sequencer floorplan-top pdn-slice pdn-sequencer pdn-top \
	global-slice global-sequencer global-top \
	clock-slice clock-sequencer clock-top \
	check-floorplan check-floorplan-all bumps layout-pictures route-pictures \
	pictures-place pictures-route

floorplan: floorplan-slice floorplan-sequencer floorplan-top
pdn: pdn-slice pdn-sequencer pdn-top
place: place-slice place-sequencer place-top

floorplan-slice: build/are_slice/$(REVISION)/floorplan.odb
floorplan-sequencer: build/are_sequencer/$(REVISION)/floorplan.odb
floorplan-top: build/are_top/$(REVISION)/floorplan.odb
pdn-slice: build/are_slice/$(REVISION)/pdn.odb
pdn-sequencer: build/are_sequencer/$(REVISION)/pdn.odb
pdn-top: build/are_top/$(REVISION)/pdn.odb
global-slice: build/are_slice/$(REVISION)/global.odb
global-sequencer: build/are_sequencer/$(REVISION)/global.odb
global-top: build/are_top/$(REVISION)/global.odb
place-slice: build/are_slice/$(REVISION)/place.odb
place-sequencer: build/are_sequencer/$(REVISION)/place.odb
place-top: build/are_top/$(REVISION)/place.odb

build/%/$(REVISION)/floorplan.odb: build/%/synth.v $(call CONTENT,flow/%/setup.tcl flow/%/floorplan.tcl $(PNR_LIB))
	mkdir -p $(@D)
	$(call PNR_RUN,$*,floorplan)

build/%/$(REVISION)/pdn.odb: build/%/$(REVISION)/floorplan.odb $(call CONTENT,flow/%/pdn.tcl)
	$(call PNR_RUN,$*,pdn)

# the slice's grid replaces its vias onto the register files' supply pins
build/are_slice/$(REVISION)/pdn.odb: $(call CONTENT,flow/lib/pin_vias.tcl)

build/%/$(REVISION)/global.odb: build/%/$(REVISION)/pdn.odb $(call CONTENT,flow/lib/global.tcl constraints/%.func.sdc)
	$(call PNR_RUN,$*,global,flow/lib/global.tcl)

# setup repair and legalization start from the global placement
build/%/$(REVISION)/place.odb: build/%/$(REVISION)/global.odb $(call CONTENT,flow/%/place.tcl constraints/%.func.sdc)
	$(call PNR_RUN,$*,place)

# the plan sizes every level from both partitions' synthesis
$(foreach level,$(PNR_LEVELS),build/$(level)/$(REVISION)/floorplan.odb): build/are_slice/synth.v build/are_sequencer/synth.v

# the top is built on the views of the routed partitions (the final stage),
# or on placed views with VIEW_STAGE=place while a partition is open, so that its tree,
# repairs and sign-off all read the partitions as they are. Built on the
# views after the partitions' trees (the shift stage), the top's masters
# differed from the final abstracts in the sequencer's implant obstructions
# (sign-off's macros check), and a view rewritten by a partition's final
# stage could change under a top stage that was running
VIEW_STAGE ?= final
SLICE_VIEW_STAGE ?= $(VIEW_STAGE)
SEQUENCER_VIEW_STAGE ?= $(VIEW_STAGE)
PNR_BACKEND := flow/lib/common.tcl flow/lib/backend.tcl

# a partition's abstract and timing views, one session a corner
define VIEW_RULE
build/%/$$(REVISION)/views.$(1).done: build/%/$$(REVISION)/$(1).odb $$(call CONTENT,flow/lib/view.tcl flow/lib/timing_model.tcl flow/lib/view_merge.py constraints/%.func.sdc)
	for corner in SS TT FF; do \
	  LEVEL=$$* REVISION=$$(REVISION) THREADS=$$(THREADS) CORNER=$$$$corner VIEW_STAGE=$(1) \
	    openroad -no_init -exit flow/lib/view.tcl > build/$$*/$$(REVISION)/view_$(1)_$$$$corner.log 2>&1 \
	    || { tail -n 30 build/$$*/$$(REVISION)/view_$(1)_$$$$corner.log; exit 1; }; \
	done
	touch $$@
endef
$(foreach stage,place shift final,$(eval $(call VIEW_RULE,$(stage))))

# the top places the partitions by their abstracts
build/are_top/$(REVISION)/floorplan.odb: build/are_slice/$(REVISION)/views.$(SLICE_VIEW_STAGE).done \
	build/are_sequencer/$(REVISION)/views.$(SEQUENCER_VIEW_STAGE).done

# clock tree, scan hold, global and detailed route, fill
.PHONY: clock route final gds $(foreach stage,shift groute route final gds,$(addprefix $(stage)-,slice sequencer top))
clock: clock-slice clock-sequencer clock-top
route: route-slice route-sequencer route-top
final: final-slice final-sequencer final-top
gds: gds-slice gds-sequencer gds-top
clock-slice: build/are_slice/$(REVISION)/clock.odb
clock-sequencer: build/are_sequencer/$(REVISION)/clock.odb
clock-top: build/are_top/$(REVISION)/clock.odb
$(foreach stage,shift groute route final,$(eval $(stage)-slice: build/are_slice/$(REVISION)/$(stage).odb))
$(foreach stage,shift groute route final,$(eval $(stage)-sequencer: build/are_sequencer/$(REVISION)/$(stage).odb))
$(foreach stage,shift groute route final,$(eval $(stage)-top: build/are_top/$(REVISION)/$(stage).odb))
gds-slice: build/are_slice/$(REVISION)/final.gds
gds-sequencer: build/are_sequencer/$(REVISION)/final.gds
gds-top: build/are_top/$(REVISION)/final.gds

build/%/$(REVISION)/clock.odb: build/%/$(REVISION)/place.odb $(call CONTENT,flow/%/clock.tcl $(PNR_BACKEND))
	$(call PNR_RUN,$*,clock)

build/%/$(REVISION)/shift.odb: build/%/$(REVISION)/clock.odb $(call CONTENT,flow/lib/shift.tcl constraints/%.shift.sdc)
	$(call PNR_RUN,$*,shift,flow/lib/shift.tcl)

build/%/$(REVISION)/groute.odb: build/%/$(REVISION)/shift.odb $(call CONTENT,flow/lib/groute.tcl)
	$(call PNR_RUN,$*,groute,flow/lib/groute.tcl)

build/%/$(REVISION)/route.odb: build/%/$(REVISION)/groute.odb $(call CONTENT,flow/lib/route.tcl)
	$(call PNR_RUN,$*,route,flow/lib/route.tcl)

# engineering changes on the routed database, where a level has any
build/%/$(REVISION)/eco.odb: build/%/$(REVISION)/route.odb $(call CONTENT,flow/%/eco.tcl flow/lib/eco_route.tcl) $$(call CONTENT,$$(wildcard eco/$$*/*.tcl))
	$(call PNR_RUN,$*,eco)

# the top's routed change runs the slice's electrical fix as well
build/are_top/$(REVISION)/eco.odb: $(call CONTENT,eco/are_slice/20_slew.tcl)

# a second round of changes on the first round's database, where a level
# has one (flow/lib/eco_route.tcl)
build/%/$(REVISION)/eco2.odb: build/%/$(REVISION)/eco.odb $$(call CONTENT,$$(wildcard eco/$$*/round2/*.tcl))
	ECO_ROUND=2 $(call PNR_RUN,$*,eco2,flow/$*/eco.tcl)

FINAL_FROM = $(if $(wildcard eco/$(1)/round2/*.tcl),eco2,$(if $(wildcard eco/$(1)/*.tcl),eco,route))
build/%/$(REVISION)/final.odb: build/%/$(REVISION)/$$(call FINAL_FROM,$$*).odb $(call CONTENT,flow/lib/final.tcl)
	FINAL_FROM=$(call FINAL_FROM,$*) $(call PNR_RUN,$*,final,flow/lib/final.tcl)

# layout: the kit's cells and, at the top, the partitions' own layouts
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_LEFS := $(foreach part,are_slice are_sequencer,build/$(part)/$(REVISION)/$(part).lef)
PART_GDS := $(foreach part,are_slice are_sequencer,build/$(part)/$(REVISION)/$(part).gds)

build/%/$(REVISION)/final.gds: build/%/$(REVISION)/final.odb $(call CONTENT,flow/lib/stream.py) $$(if $$(filter are_top,$$*),$(PART_GDS))
	klayout -zz -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top=$* \
	  -rd def_file=build/$*/$(REVISION)/final.def -rd out_file=$@ \
	  -rd lef_files="$(abspath $(KIT_LEFS) $(if $(filter are_top,$*),$(PART_LEFS)))" \
	  -rd gds_files="$(abspath $(KIT_GDS) $(if $(filter are_top,$*),$(PART_GDS)))" \
	  -r flow/lib/stream.py > build/$*/$(REVISION)/gds.log 2>&1 || { tail -n 20 build/$*/$(REVISION)/gds.log; exit 1; }

# a partition's layout under its own name, for the top
build/are_slice/$(REVISION)/are_slice.gds: build/are_slice/$(REVISION)/final.gds
	cp $< $@

build/are_sequencer/$(REVISION)/are_sequencer.gds: build/are_sequencer/$(REVISION)/final.gds
	cp $< $@

# bump feed points for the top's drop analysis
bumps: build/are_top/$(REVISION)/power_sources.toml

build/are_top/$(REVISION)/power_sources.toml: build/are_top/$(REVISION)/pdn.odb $(call CONTENT,flow/are_top/bumps.tcl)
	$(call PNR_RUN,are_top,bumps)

# the committed bump sources of both revisions, each from its own grid, so
# that neither is left behind when the grid or the die changes; the top's
# grid does not read the partitions' stage, so placed views serve
# (VIEW_STAGE=place)
.PHONY: power-sources
power-sources:
	$(MAKE) bumps REVISION=a0
	$(MAKE) bumps REVISION=b0
	cp build/are_top/a0/power_sources.toml signoff/are_top.power_a0.toml
	cp build/are_top/b0/power_sources.toml signoff/are_top.power_b0.toml

# floorplan and scan targets: CI checks the placed slice, the rest on demand
check-floorplan: $(SLICE_PLACED)
	LEVEL=are_slice REVISION=$(REVISION) THREADS=$(THREADS) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-all: place
	for level in $(PNR_LEVELS); do \
	  LEVEL=$$level REVISION=$(REVISION) THREADS=$(THREADS) openroad -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

# layout pictures: each level's cells by unit with macros, pins and clock
# tree, the global route usage of the routed levels, and the whole engine,
# drawn into build/pictures and copied to runs/place and runs/route.
# PICTURE_FROM names another build tree to draw, whose stages are then
# taken as they are.
PICTURE_FROM ?= build
PICTURE_RUN ?= $(if $(shell git rev-parse --short HEAD 2>/dev/null),commit $(shell git rev-parse --short HEAD))
PICTURE_DIR := build/pictures/$(REVISION)
PICTURE_INPUTS = $(if $(filter build,$(PICTURE_FROM)),$(foreach level,$(PNR_LEVELS),$(foreach stage,$(1),build/$(level)/$(REVISION)/$(stage).odb)))
PICTURE = LEVEL=$(1) REVISION=$(REVISION) STAGE=$(2) PICTURE_FROM=$(PICTURE_FROM) PICTURE_DIR=$(PICTURE_DIR) PICTURE_RUN="$(PICTURE_RUN)" \
	openroad -python -no_init -exit flow/lib/picture.py > $(PICTURE_DIR)/$(1)-$(2).log 2>&1 || { tail -n 20 $(PICTURE_DIR)/$(1)-$(2).log; exit 1; }

pictures-place: $(call PICTURE_INPUTS,place)
	mkdir -p $(PICTURE_DIR)
	for level in $(PNR_LEVELS); do $(call PICTURE,$$level,place); done

pictures-route: $(call PICTURE_INPUTS,groute final)
	mkdir -p $(PICTURE_DIR)
	for level in $(PNR_LEVELS); do $(call PICTURE,$$level,final); done

layout-pictures: pictures-place
	for level in $(PNR_LEVELS); do cp $(PICTURE_DIR)/$$level-place.png runs/place/$$level-$(REVISION).png; done
	cp $(PICTURE_DIR)/engine-place.png runs/place/engine-$(REVISION).png

route-pictures: pictures-route
	for level in $(PNR_LEVELS); do \
	  cp $(PICTURE_DIR)/$$level-final.png runs/route/$$level-$(REVISION).png; \
	  cp $(PICTURE_DIR)/$$level-congestion.png runs/route/$$level-$(REVISION)-congestion.png; \
	done
	cp $(PICTURE_DIR)/engine-final.png runs/route/engine-$(REVISION).png
