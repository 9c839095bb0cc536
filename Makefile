# Sargasso-HSC build

SHELL := /bin/bash
THREADS ?= 8

.PHONY: all test model signoff-function clean

all: place

include flow/flow.mk
include scripts/checks.mk

# The project's test command: lock, design, bench, coverage and mutants by sign-off
test:
	mkdir -p build
	signoff run signoff/hsc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Murphi models of the protocol and the pipeline, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*

include eco/eco.mk
include flow/hsc_1g/grade.mk
include scripts/spares.mk
include scripts/views.mk
