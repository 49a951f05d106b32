# ============================================================================
# Makefile  Hoorn-TAG build, check and hand-off targets
# ============================================================================

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all rtl bench model synth floorplan place ci signoff clean

all: place

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------

rtl bench:
	$(SIGNOFF) run signoff/hoorn_tag.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Model check, flow stages and sign-off
# ----------------------------------------------------------------------------

include model/model.mk
include flow/flow.mk

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
