# revision of the floorplan: a0 or b0
REVISION ?= a0
THREADS ?= 8

.PHONY: all clean xprop model-check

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

ci: xprop model-check
