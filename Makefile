# Bimini-SPU build

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all
all: model sim

include mk/model.mk
include mk/sim.mk
include mk/lane.mk
include mk/top.mk
