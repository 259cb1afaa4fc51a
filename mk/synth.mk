# netlists for the physical flow: build/<level>/synth.v, one per level, with
# the partitions as black boxes in the top and the register files as black
# boxes in the slice; constraints in constraints/<level>.<mode>.sdc

SYN_LEVELS := are_top are_sequencer are_slice
SYN_THREADS ?= 4
SYN_PERIOD_PS := 1066
RTL_FILES := rtl/are_pkg.sv $(filter-out rtl/are_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYN_SCRIPTS := syn/synth.tcl syn/abc_delay.script

# placed slice database and physical checks, from mk/pnr.mk
SLICE_PLACED ?= build/are_slice/$(REVISION)/place.odb
PLACE_SLICE_TARGET ?= place-slice
FLOORPLAN_CHECK_TARGET ?= check-floorplan

SIGNOFF_JOBS ?= 4

.PHONY: synth synth-cells early early-top early-sequencer early-slice ci-bench ci

synth: $(foreach level,$(SYN_LEVELS),build/$(level)/synth.v)

build/%/synth.v: $(call CONTENT,$(RTL_FILES) $(SYN_SCRIPTS))
	mkdir -p build/$*
	TMPDIR=/tmp LEVEL=$* OUT_DIR=build/$* SYN_DIR=syn PERIOD_PS=$(SYN_PERIOD_PS) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l build/$*/synth.log -c syn/synth.tcl

# cell counts for runs/synth/cells.rst
synth-cells: synth
	python3 syn/cell_count.py > runs/synth/cells.rst

# constraints and taps before routing: the slice on its placed database, the
# others on their netlists
early: early-top early-sequencer early-slice

early-top: build/are_top/synth.v
	signoff run signoff/are_top.toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/ci/early-top --early build/are_top/synth.v

early-sequencer: build/are_sequencer/synth.v
	signoff run signoff/are_sequencer.toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/ci/early-sequencer --early build/are_sequencer/synth.v

early-slice: build/are_slice/synth.v
	$(MAKE) $(PLACE_SLICE_TARGET)
	signoff run signoff/are_slice.toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/ci/early-slice --early $(SLICE_PLACED)

ci-bench:
	signoff run signoff/are_top.toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/ci/bench --only lock,design,bench,mutants,coverage

# the bench runs last, so that a bench still being written leaves the
# physical part judged
ci:
	$(MAKE) synth
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)
	$(MAKE) ci-bench
