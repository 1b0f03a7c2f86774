# Upwell-GRD build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/upwell_grd.toml
THREADS ?= 6

.PHONY: all model cases bench mutants ci signoff clean

all: bench

# Reference model
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/buffer_stats.py

cases:
	$(PYTHON) model/cases.py

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

include flow/flow.mk

ci:
	bash .ci/run

clean:
	rm -rf build/flow build/signoff
