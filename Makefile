# Kerrera-BMRX build
#
# Every result is rebuilt from committed files. Stage stamps hold the
# sha256 of their inputs and change only when that content changes, so
# a stage reruns on a content change and never on a date alone.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
NUM_WINDOWS ?= 4
THREADS ?= 4

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.sv))
SDC_FUNC := constraints/bmrx_func.sdc
SDC_SHIFT := constraints/bmrx_shift.sdc

# content stamp: $(call stamp,NAME,FILES,SETTINGS)
stamp = $(shell mkdir -p $(BUILD)/stamp; \
  h=$$( (echo "$(3)"; cat $(2) /dev/null) | sha256sum | cut -c1-64); \
  f=$(BUILD)/stamp/$(1).sha; \
  if [ ! -f $$f ] || [ "$$(cat $$f)" != "$$h" ]; then echo $$h > $$f; fi; \
  echo $$f)

.PHONY: all cases model-test bench ci signoff clean

all: place

include tools/tools.mk
include Makefile.flow

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

bench:
	signoff run signoff/bmrx.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
