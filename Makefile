# ============================================================================
# Makefile  Hoorn-TAG build, check and hand-off targets
# ============================================================================

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all rtl bench model synth floorplan place ci signoff clean
.PHONY: signoff-tag_bank signoff-hoorn_tag signoff-hoorn_tag_narrow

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

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels and both top revisions to GDS, the partition's views from its
# final database, the whole sign-off run of each and the project's own
# checks, with the pin lists of the two revisions compared. Every step
# runs even when an earlier one fails, and the summary counts the failures.
# Stage times are in each stage's "done in" line of build/signoff.log.
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPS := tag_bank-final hoorn_tag-final hoorn_tag_narrow-final \
                 signoff-tag_bank signoff-hoorn_tag signoff-hoorn_tag_narrow \
                 check-flat-timing check-flat-timing-hoorn_tag_narrow \
                 check-scan-shift-tag_bank check-scan-shift-hoorn_tag check-scan-shift-hoorn_tag_narrow \
                 check-four-state check-slvt-tag_bank check-slvt-hoorn_tag check-slvt-hoorn_tag_narrow \
                 check-floorplan-tag_bank check-floorplan-hoorn_tag check-floorplan-hoorn_tag_narrow \
                 check-eco-correlation-tag_bank check-eco-correlation-hoorn_tag \
                 check-eco-correlation-hoorn_tag_narrow check-pin-lists

signoff:
	@mkdir -p $(BUILD)
	@failed=0; start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	    step_start=$$(date +%s); \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final \
	           SCAN_DB_STAGE=final SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release; then \
	        echo "=== $$step: pass ($$(( $$(date +%s) - step_start )) s)"; \
	    else \
	        echo "=== $$step: FAIL ($$(( $$(date +%s) - step_start )) s)"; failed=$$((failed + 1)); \
	    fi; \
	done 2>&1 | tee $(BUILD)/signoff.log; \
	failed=$$(grep -c '^=== .*: FAIL' $(BUILD)/signoff.log); \
	echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# The whole sign-off run of one level, into build/signoff/LEVEL where the
# top's levels check and the flat timing script look for it, with
# SIGNOFF_FLAGS. With SIGNOFF_RECORD=1 a run of its own first renews the
# level's figures in runs/signoff.csv, since a release run compares its
# figures with that record and may not write it. make signoff does both,
# the second with the release bars. The step's verdict is the second run's:
# a record run that fails still writes its figures, and the release run
# then runs too.
SIGNOFF_FLAGS  ?=
SIGNOFF_RECORD ?=
signoff-tag_bank signoff-hoorn_tag signoff-hoorn_tag_narrow: signoff-%:
	$(if $(SIGNOFF_RECORD),-$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record \
	    --out $(BUILD)/signoff-record/$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/*
