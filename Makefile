# revision of the floorplan: a0 or b0
REVISION ?= a0
THREADS ?= 8

.PHONY: all clean

all: place

include $(sort $(wildcard mk/*.mk))
include model/murphi/model.mk

clean:
	rm -rf build/*
