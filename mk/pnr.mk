# physical flow through placement: build/<level>/<revision>/<stage>.odb for
# the stages floorplan, pdn, global and place; each stage starts from the one
# before

PNR_LEVELS := are_slice are_sequencer are_top
PNR_LIB := flow/lib/common.tcl flow/lib/plan.tcl flow/lib/scan.tcl
PNR_RUN = LEVEL=$(1) REVISION=$(REVISION) THREADS=$(THREADS) openroad -no_init -exit $(or $(3),flow/$(1)/$(2).tcl) \
	> build/$(1)/$(REVISION)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(REVISION)/$(2).log; exit 1; }

# the slice is placed by CI, as the synthesis flow expects
SLICE_PLACED := build/are_slice/$(REVISION)/place.odb

.PHONY: floorplan pdn place place-slice place-sequencer place-top \
	floorplan-slice floorplan-sequencer floorplan-top pdn-slice pdn-sequencer pdn-top \
	global-slice global-sequencer global-top \
	clock-slice clock-sequencer clock-top \
	check-floorplan check-floorplan-all bumps layout-pictures flat-timing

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

build/%/$(REVISION)/floorplan.odb: build/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl $(PNR_LIB)
	mkdir -p $(@D)
	$(call PNR_RUN,$*,floorplan)

build/%/$(REVISION)/pdn.odb: build/%/$(REVISION)/floorplan.odb flow/%/pdn.tcl
	$(call PNR_RUN,$*,pdn)

build/%/$(REVISION)/global.odb: build/%/$(REVISION)/pdn.odb flow/lib/global.tcl constraints/%.func.sdc
	$(call PNR_RUN,$*,global,flow/lib/global.tcl)

# setup repair and legalization start from the global placement
build/%/$(REVISION)/place.odb: build/%/$(REVISION)/global.odb flow/%/place.tcl constraints/%.func.sdc
	$(call PNR_RUN,$*,place)

# the plan sizes every level from both partitions' synthesis
$(foreach level,$(PNR_LEVELS),build/$(level)/$(REVISION)/floorplan.odb): build/are_slice/synth.v build/are_sequencer/synth.v

# a partition's abstract and timing view for the top
build/%/$(REVISION)/view.done: build/%/$(REVISION)/place.odb flow/lib/view.tcl constraints/%.func.sdc
	$(call PNR_RUN,$*,view,flow/lib/view.tcl)
	touch $@

# first clock tree, outside CI
clock-slice: build/are_slice/$(REVISION)/clock.odb
clock-sequencer: build/are_sequencer/$(REVISION)/clock.odb
clock-top: build/are_top/$(REVISION)/clock.odb

build/%/$(REVISION)/clock.odb: build/%/$(REVISION)/place.odb flow/%/clock.tcl
	$(call PNR_RUN,$*,clock)

# the top places the partitions by their abstracts
build/are_top/$(REVISION)/floorplan.odb: build/are_slice/$(REVISION)/view.done build/are_sequencer/$(REVISION)/view.done

# bump feed points for the top's drop analysis
bumps: build/are_top/$(REVISION)/power_sources.toml

build/are_top/$(REVISION)/power_sources.toml: build/are_top/$(REVISION)/pdn.odb flow/are_top/bumps.tcl
	$(call PNR_RUN,are_top,bumps)

# floorplan and scan targets: CI checks the placed slice, the rest on demand
check-floorplan: $(SLICE_PLACED)
	LEVEL=are_slice REVISION=$(REVISION) THREADS=$(THREADS) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-all: place
	for level in $(PNR_LEVELS); do \
	  LEVEL=$$level REVISION=$(REVISION) THREADS=$(THREADS) openroad -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

# layout pictures of the placed levels for runs/place
layout-pictures: place
	for level in $(PNR_LEVELS); do \
	  LEVEL=$$level REVISION=$(REVISION) openroad -python -no_init -exit flow/lib/picture.py || exit 1; \
	done

# flat timing of the accept-or-hold path and the sequencer's boundary, top
# and sequencer placed
flat-timing: build/are_top/$(REVISION)/flat.timing.rpt

build/are_top/$(REVISION)/flat.timing.rpt: build/are_top/$(REVISION)/place.odb build/are_sequencer/$(REVISION)/place.odb \
		scripts/flat_timing.tcl constraints/are_top.func.sdc
	REVISION=$(REVISION) FLAT_OUT=$@ sta -no_init -exit scripts/flat_timing.tcl > build/are_top/$(REVISION)/flat.log 2>&1 \
	  || { tail -n 30 build/are_top/$(REVISION)/flat.log; exit 1; }
	tail -n 12 build/are_top/$(REVISION)/flat.log
