# ============================================================================
# checks.mk  Reset simulation, SLVT share and flat timing checks
# ============================================================================

CHECK_DIR := $(BUILD)/checks

.PHONY: check-four-state check-four-state-selftest check-slvt-selftest
.PHONY: check-flat-timing check-flat-timing-selftest check-flat-timing-hoorn_tag_narrow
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

# ----------------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------------

# Netlists and parasitics default to where signoff writes them. CORNER and
# MODE in a path are replaced by each corner's and mode's name. NO_SPEF=1
# times the netlists without parasitics while they are being brought up,
# which always fails.
STA                    ?= sta
FLAT_TOP_OUT           ?= build/signoff/hoorn_tag
FLAT_PARTITION_OUT     ?= build/signoff/tag_bank
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_OUT)/layout/final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_OUT)/parasitics/CORNER.spef
FLAT_PARTITION_SPEF    ?= $(FLAT_PARTITION_OUT)/parasitics/CORNER.spef
FLAT_SDC               ?= constraints/hoorn_tag.MODE.sdc
FLAT_CORNERS           ?= SS FF
FLAT_MODES             ?= func shift
FLAT_JOBS              ?= 2
NO_SPEF                ?= 0

# Every session runs on one thread, and FLAT_JOBS of them run at a time
FLAT_RUN = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) STA=$(STA) FLAT_JOBS=$(FLAT_JOBS) \
           $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl

check-flat-timing: asap7-libs
	@FLAT_DIR=$(CHECK_DIR)/flat_timing NO_SPEF=$(NO_SPEF) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	    FLAT_SDC=$(FLAT_SDC) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" $(FLAT_RUN)

# The narrow revision against the same partition
check-flat-timing-hoorn_tag_narrow: asap7-libs
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_OUT=build/signoff/hoorn_tag_narrow \
	    CHECK_DIR=$(CHECK_DIR)/narrow

# Four copies of a two-flop partition, the last clocked through four delay
# cells: skew and the setup of its output path must fail at SS, on
# parasitics that annotate every net of both levels. The same partition
# with one net left out of its SPEF must fail its annotation, four times.
FLAT_CASE := tests/cases/flat_timing
FLAT_CASE_RUN = FLAT_TOP_NETLIST=$(FLAT_CASE)_skew_top.v FLAT_PARTITION_NETLIST=$(FLAT_CASE)_skew_bank.v \
                FLAT_TOP_SPEF=$(FLAT_CASE)_skew_top.spef FLAT_SDC=$(FLAT_CASE)_skew.MODE.sdc NO_SPEF=0 $(FLAT_RUN)

check-flat-timing-selftest: asap7-libs
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/flat_timing_skew.log; \
	FLAT_DIR=$(CHECK_DIR)/flat_timing_skew FLAT_PARTITION_SPEF=$(FLAT_CASE)_skew_bank.spef \
	    FLAT_CORNERS="SS FF" FLAT_MODES="func shift" $(FLAT_CASE_RUN) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|INFO) ' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL setup func SS ' $$log \
	        && grep -q '^FAIL skew clk_core func SS ' $$log \
	        && grep -q '^PASS parasitics func SS 0 nets unannotated' $$log; then \
	    echo "check-flat-timing-selftest: late partition clock caught"; \
	else \
	    echo "check-flat-timing-selftest: late partition clock missed"; exit 1; \
	fi
	@log=$(CHECK_DIR)/flat_timing_unannotated.log; \
	FLAT_DIR=$(CHECK_DIR)/flat_timing_unannotated FLAT_PARTITION_SPEF=$(FLAT_CASE)_unannotated_bank.spef \
	    FLAT_CORNERS=SS FLAT_MODES=func $(FLAT_CASE_RUN) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|OPEN) ' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL parasitics func SS 4 nets unannotated' $$log; then \
	    echo "check-flat-timing-selftest: unannotated partition net caught"; \
	else \
	    echo "check-flat-timing-selftest: unannotated partition net missed"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ECO stage timing against sign-off
# ----------------------------------------------------------------------------

# The worst setup and hold path of each corner in the ECO stage's report
# lies within 5 ps of the sign-off run's on the same database
.PHONY: check-eco-correlation-selftest check-eco-correlation-tag_bank check-eco-correlation-hoorn_tag \
        check-eco-correlation-hoorn_tag_narrow

# The flow's last timing report of the routed database: the ECO's, or where
# the level has a routing repair after it, that stage's last round's, which
# times the rerouted database on its extracted wires in the same way
CORRELATION_REPORT = $(if $(filter $(1),$(DRC_LEVELS)),\
                       $(lastword $(sort $(wildcard $(BUILD)/$(1)/reports/drc*_slack.txt))),\
                       $(BUILD)/$(1)/reports/eco_slack.txt)

check-eco-correlation-tag_bank check-eco-correlation-hoorn_tag check-eco-correlation-hoorn_tag_narrow: check-eco-correlation-%:
	@python3 scripts/eco_correlation.py --flow $(or $(strip $(call CORRELATION_REPORT,$*)),$(BUILD)/$*/reports/drc_slack.txt) \
	    --signoff $(BUILD)/signoff/$*/report.json --limit 5

# The ECO report of the first wide top read 63 ps more setup slack at SS
# than sign-off did on the same layout
check-eco-correlation-selftest:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/eco_correlation.py --flow tests/cases/eco_correlation/eco_slack.txt \
	    --signoff tests/cases/eco_correlation/report.json --limit 5 \
	    > $(CHECK_DIR)/eco_correlation_selftest.log 2>&1; \
	status=$$?; \
	cat $(CHECK_DIR)/eco_correlation_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL eco_correlation: .*SS setup differs by 62.9 ps' \
	        $(CHECK_DIR)/eco_correlation_selftest.log; then \
	    echo "check-eco-correlation-selftest: 63 ps difference caught"; \
	else \
	    echo "check-eco-correlation-selftest: 63 ps difference missed"; exit 1; \
	fi
