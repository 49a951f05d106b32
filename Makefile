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
# final database, ECO 2 on each revision's final database, the whole
# sign-off run of each and the project's own checks, with the pin lists of
# the two revisions compared. Every step
# runs even when an earlier one fails, and the summary counts the failures.
# A step waits only for the steps whose results it reads (SIGNOFF_AFTER_STEP
# below), and up to SIGNOFF_PARALLEL steps run side by side: the two top
# revisions are built at the same time, and each is signed off as soon as
# it and the partition's sign-off are done. Each step's output goes to
# build/signoff-steps/STEP.log, where the stage times are in the "done in"
# lines, and the summary with each step's time to build/signoff.log.
SIGNOFF_JOBS     ?= 4
SIGNOFF_PARALLEL ?= 4
SIGNOFF_STEPS := tag_bank-final hoorn_tag-floorplan hoorn_tag-final hoorn_tag_narrow-final \
                 signoff-tag_bank signoff-hoorn_tag signoff-hoorn_tag_narrow \
                 check-flat-timing check-flat-timing-hoorn_tag_narrow \
                 check-scan-shift-tag_bank check-scan-shift-hoorn_tag check-scan-shift-hoorn_tag_narrow \
                 check-four-state check-slvt-tag_bank check-slvt-hoorn_tag check-slvt-hoorn_tag_narrow \
                 check-floorplan-tag_bank check-floorplan-hoorn_tag check-floorplan-hoorn_tag_narrow \
                 check-eco-correlation-tag_bank check-eco-correlation-hoorn_tag \
                 check-eco-correlation-hoorn_tag_narrow check-pin-lists \
                 hoorn_tag_eco2-final hoorn_tag_narrow_eco2-final \
                 signoff-hoorn_tag_eco2 signoff-hoorn_tag_narrow_eco2 \
                 check-flat-timing-hoorn_tag_eco2 check-flat-timing-hoorn_tag_narrow_eco2 \
                 check-scan-shift-hoorn_tag_eco2 check-scan-shift-hoorn_tag_narrow_eco2 \
                 check-slvt-hoorn_tag_eco2 check-slvt-hoorn_tag_narrow_eco2 \
                 check-floorplan-hoorn_tag_eco2 check-floorplan-hoorn_tag_narrow_eco2 \
                 check-eco-correlation-hoorn_tag_eco2 check-eco-correlation-hoorn_tag_narrow_eco2 \
                 check-pin-lists-eco2
SIGNOFF_STEP_VARS := ABSTRACT_STAGE=final SLVT_STAGE=final CHECK_STAGE=final SCAN_DB_STAGE=final \
                     SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release

# What each step reads. The narrow floorplan takes its pins from the wide
# floorplan's, so both revisions' stages start once that is made. A top's
# sign-off reads the partition's sign-off folder, and flat timing and the
# ECO correlation read the sign-off folders of their level.
SIGNOFF_AFTER_hoorn_tag-floorplan              := tag_bank-final
SIGNOFF_AFTER_hoorn_tag-final                  := hoorn_tag-floorplan
SIGNOFF_AFTER_hoorn_tag_narrow-final           := hoorn_tag-floorplan
SIGNOFF_AFTER_signoff-tag_bank                 := tag_bank-final
SIGNOFF_AFTER_signoff-hoorn_tag                := hoorn_tag-final signoff-tag_bank
SIGNOFF_AFTER_signoff-hoorn_tag_narrow         := hoorn_tag_narrow-final signoff-tag_bank
SIGNOFF_AFTER_check-flat-timing                := signoff-hoorn_tag
SIGNOFF_AFTER_check-flat-timing-hoorn_tag_narrow := signoff-hoorn_tag_narrow
SIGNOFF_AFTER_check-scan-shift-tag_bank        := tag_bank-final
SIGNOFF_AFTER_check-scan-shift-hoorn_tag       := hoorn_tag-final
SIGNOFF_AFTER_check-scan-shift-hoorn_tag_narrow := hoorn_tag_narrow-final
SIGNOFF_AFTER_check-four-state                 :=
SIGNOFF_AFTER_check-slvt-tag_bank              := tag_bank-final
SIGNOFF_AFTER_check-slvt-hoorn_tag             := hoorn_tag-final
SIGNOFF_AFTER_check-slvt-hoorn_tag_narrow      := hoorn_tag_narrow-final
SIGNOFF_AFTER_check-floorplan-tag_bank         := tag_bank-final
SIGNOFF_AFTER_check-floorplan-hoorn_tag        := hoorn_tag-final
SIGNOFF_AFTER_check-floorplan-hoorn_tag_narrow := hoorn_tag_narrow-final
SIGNOFF_AFTER_check-eco-correlation-tag_bank   := signoff-tag_bank
SIGNOFF_AFTER_check-eco-correlation-hoorn_tag  := signoff-hoorn_tag
SIGNOFF_AFTER_check-eco-correlation-hoorn_tag_narrow := signoff-hoorn_tag_narrow
SIGNOFF_AFTER_check-pin-lists                  := hoorn_tag-final hoorn_tag_narrow-final

# ECO 2 starts from each revision's final database and is signed off beside
# the released revisions
SIGNOFF_AFTER_hoorn_tag_eco2-final                       := hoorn_tag-final
SIGNOFF_AFTER_hoorn_tag_narrow_eco2-final                := hoorn_tag_narrow-final
SIGNOFF_AFTER_signoff-hoorn_tag_eco2                     := hoorn_tag_eco2-final signoff-tag_bank
SIGNOFF_AFTER_signoff-hoorn_tag_narrow_eco2              := hoorn_tag_narrow_eco2-final signoff-tag_bank
SIGNOFF_AFTER_check-flat-timing-hoorn_tag_eco2           := signoff-hoorn_tag_eco2
SIGNOFF_AFTER_check-flat-timing-hoorn_tag_narrow_eco2    := signoff-hoorn_tag_narrow_eco2
SIGNOFF_AFTER_check-scan-shift-hoorn_tag_eco2            := hoorn_tag_eco2-final
SIGNOFF_AFTER_check-scan-shift-hoorn_tag_narrow_eco2     := hoorn_tag_narrow_eco2-final
SIGNOFF_AFTER_check-slvt-hoorn_tag_eco2                  := hoorn_tag_eco2-final
SIGNOFF_AFTER_check-slvt-hoorn_tag_narrow_eco2           := hoorn_tag_narrow_eco2-final
SIGNOFF_AFTER_check-floorplan-hoorn_tag_eco2             := hoorn_tag_eco2-final
SIGNOFF_AFTER_check-floorplan-hoorn_tag_narrow_eco2      := hoorn_tag_narrow_eco2-final
SIGNOFF_AFTER_check-eco-correlation-hoorn_tag_eco2       := signoff-hoorn_tag_eco2
SIGNOFF_AFTER_check-eco-correlation-hoorn_tag_narrow_eco2 := signoff-hoorn_tag_narrow_eco2
SIGNOFF_AFTER_check-pin-lists-eco2                       := hoorn_tag_eco2-final hoorn_tag_narrow_eco2-final

SIGNOFF_STEP_DIR = $(BUILD)/signoff-steps

signoff:
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@rm -f $(SIGNOFF_STEP_DIR)/*.log
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(SIGNOFF_STEPS:%=signoff-step-%) 2>&1 \
	    | tee $(BUILD)/signoff.log; \
	failed=$$(grep -c '^=== .*: FAIL' $(BUILD)/signoff.log); \
	ran=$$(grep -c '^=== .*: \(pass\|FAIL\)' $(BUILD)/signoff.log); \
	echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed, $$ran ran, in $$(( $$(date +%s) - start )) s" \
	    | tee -a $(BUILD)/signoff.log; \
	[ $$failed -eq 0 ] && [ $$ran -eq $(words $(SIGNOFF_STEPS)) ]

# One step. Its verdict is written and the step itself always succeeds, so
# that the steps after it run too.
.PHONY: $(SIGNOFF_STEPS:%=signoff-step-%)
$(foreach step,$(SIGNOFF_STEPS),$(eval signoff-step-$(step): $(SIGNOFF_AFTER_$(step):%=signoff-step-%)))
$(SIGNOFF_STEPS:%=signoff-step-%): signoff-step-%:
	@step_start=$$(date +%s); \
	echo "=== $* started"; \
	if $(MAKE) --no-print-directory $* $(SIGNOFF_STEP_VARS) > $(SIGNOFF_STEP_DIR)/$*.log 2>&1; then \
	    echo "=== $*: pass ($$(( $$(date +%s) - step_start )) s)"; \
	else \
	    tail -n 15 $(SIGNOFF_STEP_DIR)/$*.log; \
	    echo "=== $*: FAIL ($$(( $$(date +%s) - step_start )) s)"; \
	fi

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
