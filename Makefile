# revision of the floorplan: a0 or b0
REVISION ?= a0
THREADS ?= 8

.PHONY: all clean xprop model-check view-merge-check

all: place

include $(sort $(wildcard mk/*.mk))
include model/murphi/model.mk

clean:
	rm -rf build/*

# four-state check of the control outputs after reset (Icarus)
xprop:
	sh tests/xprop/run.sh

# the reference model against numpy, and its vectors against the committed ones
model-check:
	python3 model/test_are_model.py

# the join of the partitions' timing views (flow/lib/view_merge.py) on small
# views, and the inputs it must refuse
view-merge-check:
	python3 tests/view/test_view_merge.py

ci: xprop model-check view-merge-check
