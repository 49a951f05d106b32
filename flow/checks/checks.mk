# ============================================================================
# checks.mk  Four-state reset simulation and SLVT share checks
# ============================================================================

CHECK_DIR := $(BUILD)/checks

.PHONY: check-four-state check-four-state-selftest check-slvt-selftest
.PHONY: $(LEVELS:%=check-slvt-%)

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------

check-four-state:
	@BUILD=$(BUILD) bash scripts/four_state_sim.sh --work $(CHECK_DIR)/four_state

# Both cases must fail in the group named: a top whose lane 0 response valid
# is unknown, and a core reset held for one cycle against the minimum of 12
check-four-state-selftest:
	@mkdir -p $(CHECK_DIR)
	@BUILD=$(BUILD) bash scripts/four_state_sim.sh --work $(CHECK_DIR)/four_state_x_response \
	    -DFOUR_STATE_DUT=hoorn_tag_x_response tests/cases/hoorn_tag_x_response.v \
	    > $(CHECK_DIR)/four_state_x_response.log 2>&1; \
	status=$$?; \
	cat $(CHECK_DIR)/four_state_x_response.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL rsp_valid ' $(CHECK_DIR)/four_state_x_response.log; then \
	    echo "check-four-state-selftest: unknown rsp_valid caught"; \
	else \
	    echo "check-four-state-selftest: unknown rsp_valid missed"; exit 1; \
	fi
	@BUILD=$(BUILD) bash scripts/four_state_sim.sh --work $(CHECK_DIR)/four_state_short_reset \
	    -Pfour_state_tb.CORE_RESET_CYCLES=1 \
	    > $(CHECK_DIR)/four_state_short_reset.log 2>&1; \
	status=$$?; \
	cat $(CHECK_DIR)/four_state_short_reset.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL req_ready ' $(CHECK_DIR)/four_state_short_reset.log; then \
	    echo "check-four-state-selftest: one-cycle core reset caught"; \
	else \
	    echo "check-four-state-selftest: one-cycle core reset missed"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Another stage or database can be given with SLVT_STAGE or SLVT_DB
SLVT_STAGE ?= place

$(LEVELS:%=check-slvt-%): check-slvt-%:
	@mkdir -p $(CHECK_DIR)
	@DESIGN_DB=$(or $(SLVT_DB),$(BUILD)/$*/$(SLVT_STAGE).odb) BUILD=$(BUILD) \
	    $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl > $(CHECK_DIR)/slvt_$*.log 2>&1; \
	status=$$?; \
	grep -vE '^\[(INFO|WARNING) ' $(CHECK_DIR)/slvt_$*.log; \
	[ $$status -eq 0 ] && grep -q '^PASS slvt_share ' $(CHECK_DIR)/slvt_$*.log

# Six of eight logic cells are SLVT, and the taps and decap must be left out
check-slvt-selftest:
	@mkdir -p $(CHECK_DIR)
	@DESIGN_DB=tests/cases/slvt_heavy.def BUILD=$(BUILD) \
	    $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl > $(CHECK_DIR)/slvt_selftest.log 2>&1; \
	status=$$?; \
	grep -vE '^\[(INFO|WARNING) ' $(CHECK_DIR)/slvt_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL slvt_share ' $(CHECK_DIR)/slvt_selftest.log \
	        && grep -qE '^counted +8$$' $(CHECK_DIR)/slvt_selftest.log; then \
	    echo "check-slvt-selftest: SLVT-heavy design caught"; \
	else \
	    echo "check-slvt-selftest: SLVT-heavy design missed"; exit 1; \
	fi
