# ============================================================================
# handoff.mk  Hand-off views of the delivered top revisions
# ============================================================================

# The delivered revisions. The released revisions without the ECO are its
# start databases and are no longer handed off.
HANDOFF_LEVELS  := hoorn_tag_eco2 hoorn_tag_narrow_eco2
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES   := func shift
HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%)

# ----------------------------------------------------------------------------
# Every revision with a final database
# ----------------------------------------------------------------------------

handoff:
	@ready=""; \
	for level in $(HANDOFF_LEVELS); do \
	    if [ -f $(BUILD)/$$level/final.odb ]; then \
	        ready="$$ready handoff-$$level"; \
	    else \
	        echo "handoff: $$level left out, there is no $(BUILD)/$$level/final.odb"; \
	    fi; \
	done; \
	if [ -z "$$ready" ]; then echo "handoff: no revision has a final database"; exit 1; fi; \
	$(MAKE) --no-print-directory $$ready

# ----------------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------------

# Views come from the final database as it stands; make does not rebuild it.
# The parasitics are the sign-off run's own extraction when that run judged
# this same database (its report names the database's sha256), else the
# flow's extraction of the stage that the final stage read (the ECO, or the
# routing repair after it, flow/flow.mk). Each corner takes five sessions: the
# timing model, and for each mode the written constraints and the check that
# they read back alone.
$(HANDOFF_LEVELS:%=handoff-%): handoff-%:
	@for file in $(BUILD)/$*/final.odb $(BUILD)/$*/final.gds; do \
	    if [ ! -f $$file ]; then echo "handoff-$*: missing $$file (make $*-final)"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$* && mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	@start=$$(date +%s); \
	out=$(HANDOFF_DIR)/$*; \
	logs=$(HANDOFF_DIR)/logs/$*; \
	signoff=$(HANDOFF_SIGNOFF)/$*; \
	database_sum=$$(sha256sum < $(BUILD)/$*/final.odb | cut -c1-64); \
	origin=flow; \
	if grep -Eqs "\"[^\"]*/$*/final\.odb\": *\"$$database_sum\"" $$signoff/report.json && \
	   ls $(HANDOFF_CORNERS:%=$$signoff/parasitics/%.spef) > /dev/null 2>&1; then \
	    origin=signoff; \
	fi; \
	echo "handoff-$*: parasitics from the $$origin extraction"; \
	cp $(BUILD)/$*/final.gds $$out/$*.gds || exit 1; \
	for corner in $(HANDOFF_CORNERS); do \
	    if [ $$origin = signoff ]; then spef=$$signoff/parasitics/$$corner.spef; \
	    else spef=$(BUILD)/$*/$(or $(HANDOFF_FLOW_SPEF_$*),$(call FINAL_FROM,$*)).spef; fi; \
	    cp $$spef $$out/$*_$$corner.spef || exit 1; \
	    for session in model:func $(HANDOFF_MODES:%=constraints:%) $(HANDOFF_MODES:%=reread:%); do \
	        step=$${session%:*}; mode=$${session#*:}; \
	        log=$$logs/$${corner}_$${step}_$$mode.log; \
	        echo "handoff-$*: $$corner $$step $$mode, log $$log"; \
	        LEVEL=$* CORNER=$$corner MODE=$$mode STEP=$$step SPEF=$$spef \
	        HANDOFF_DIR=$$out CHECK_DIR=$$logs \
	            $(OPENROAD_RUN) flow/handoff/views.tcl > $$log 2>&1 || \
	            { tail -n 20 $$log; echo "handoff-$*: $$corner $$step $$mode FAILED"; exit 1; }; \
	    done; \
	done; \
	log=$$logs/pins.log; \
	DESIGN_DB=$(BUILD)/$*/final.odb PIN_LIST=$$out/$*.pins.txt \
	    $(OPENROAD) -no_splash -exit scripts/pin_list.tcl > $$log 2>&1 || \
	    { tail -n 20 $$log; echo "handoff-$*: pin list FAILED"; exit 1; }; \
	LEVEL=$* BUILD=$(BUILD) ORIGIN=$$origin SIGNOFF_DIR=$$signoff HANDOFF_DIR=$$out CHECK_DIR=$$logs \
	FLOW_SPEF=$(BUILD)/$*/$(or $(HANDOFF_FLOW_SPEF_$*),$(call FINAL_FROM,$*)).spef \
	    sh flow/handoff/manifest.sh || exit 1; \
	echo "handoff-$*: written to $$out in $$(( $$(date +%s) - start )) s"
