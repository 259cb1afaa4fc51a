# revision of the floorplan: a0 or b0
REVISION ?= a0
THREADS ?= 8

.PHONY: all ci signoff model clean

all: place

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*
