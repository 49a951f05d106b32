# ============================================================================
# hoorn_tag_eco1.mk  Functional ECO 1: patched sources, netlist, wide layout
# ============================================================================

# The ECO levels are never placed from scratch. Their stages run on the
# released final databases, so they leave the list of levels and get the
# rules below.
ECO1_LEVELS := hoorn_tag_eco1 hoorn_tag_narrow_eco1
LEVELS      := $(filter-out $(ECO1_LEVELS),$(LEVELS))

.PHONY: eco1 hoorn_tag_eco1-sources hoorn_tag_eco1-synth

eco1: hoorn_tag_eco1-final hoorn_tag_narrow_eco1-final

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The patches in eco/ are applied, in name order, to a copy of rtl/ and tb/.
# The frozen sources stay as they are, so the released revisions still
# rebuild from them.
ECO1_DIR     := $(BUILD)/hoorn_tag_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL     := $(patsubst %,$(ECO1_SRC)/%,$(wildcard rtl/*.v))

hoorn_tag_eco1-sources:
	$(call run_stage,hoorn_tag_eco1,sources,$(ECO1_SRC)/rtl/ahb_bridge.v,\
	    $(wildcard rtl/*.v rtl/models/*.v tb/*.sv) $(ECO1_PATCHES),\
	    rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
	    for patch in $(ECO1_PATCHES); do \
	        echo "applying $$patch"; \
	        patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The top's own synthesis script runs unchanged in the patched copy, with
# the flow scripts linked in beside it, and writes to a build folder of its
# own. Run on an unpatched copy, it writes the released synth.v again.
ECO1_SYNTH_BUILD := $(abspath $(ECO1_DIR))/synth_build

hoorn_tag_eco1-synth: hoorn_tag_eco1-sources asap7-libs
	$(call run_stage,hoorn_tag_eco1,synth,$(ECO1_DIR)/synth.v,\
	    $(ECO1_RTL) flow/common/platform.tcl flow/common/synth.tcl flow/hoorn_tag/setup.tcl,\
	    rm -rf $(ECO1_SYNTH_BUILD) && mkdir -p $(ECO1_SYNTH_BUILD)/hoorn_tag/reports && \
	    ln -s $(abspath $(BUILD))/asap7 $(ECO1_SYNTH_BUILD)/asap7 && \
	    ln -sfn $(CURDIR)/flow $(ECO1_SRC)/flow && \
	    (cd $(ECO1_SRC) && LEVEL=hoorn_tag BUILD=$(ECO1_SYNTH_BUILD) $(YOSYS) -c flow/common/synth.tcl) && \
	    cp $(ECO1_SYNTH_BUILD)/hoorn_tag/synth.v $(ECO1_DIR)/synth.v && \
	    cp $(ECO1_SYNTH_BUILD)/hoorn_tag/reports/synth_*.txt $(ECO1_DIR)/reports/)

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------

# registers.txt names the registers whose next state the patch changes
ECO1_CONES := $(ECO1_DIR)/cones.tcl

hoorn_tag_eco1-cones: hoorn_tag_eco1-synth
	$(call run_stage,hoorn_tag_eco1,cones,$(ECO1_CONES),\
	    $(ECO1_DIR)/synth.v flow/hoorn_tag_eco1/registers.txt flow/hoorn_tag_eco1/cones.py,\
	    python3 flow/hoorn_tag_eco1/cones.py tcl $(ECO1_DIR)/synth.v flow/hoorn_tag_eco1/registers.txt $(ECO1_CONES))

# ----------------------------------------------------------------------------
# Layout ECO and final database of each revision
# ----------------------------------------------------------------------------

# The ECO starts from the revision's released final database, which is
# built first where it is missing. A run whose router stops on a kept net's
# pin without an access point lists that net in reports/eco1_stranded.txt,
# and one that leaves a violation against a kept net that it could not move
# lists that net in reports/eco1_unlocked.txt. The stage then runs again
# with those nets free too, at most ECO1_ATTEMPTS times.
ECO1_ATTEMPTS := 3
ECO1_BASE_hoorn_tag_eco1        := hoorn_tag
ECO1_BASE_hoorn_tag_narrow_eco1 := hoorn_tag_narrow

ECO1_INPUTS = $(BUILD)/$(ECO1_BASE_$(1))/final.odb $(ECO1_CONES) $(COMMON) flow/common/checks.tcl \
              flow/common/corners.tcl flow/common/names.tcl flow/hoorn_tag_eco1/functional_eco.tcl \
              flow/$(1)/setup.tcl flow/$(ECO1_BASE_$(1))/setup.tcl flow/hoorn_tag/setup.tcl \
              $(wildcard flow/$(ECO1_BASE_$(1))/router.tcl) $(wildcard constraints/hoorn_tag.*.sdc) \
              $(hoorn_tag_STAGE_INPUTS)
ECO1_FINAL_INPUTS = $(BUILD)/$(1)/eco1.odb $(BUILD)/$(ECO1_BASE_$(1))/reports/scan_chains.txt \
                    $(BUILD)/$(ECO1_BASE_$(1))/reports/scan_order.txt $(COMMON) flow/common/checks.tcl flow/common/final.tcl \
                    flow/common/names.tcl flow/common/corners.tcl flow/hoorn_tag_eco1/eco_report.tcl \
                    flow/$(1)/setup.tcl flow/$(ECO1_BASE_$(1))/setup.tcl flow/hoorn_tag/setup.tcl \
                    flow/$(ECO1_BASE_$(1))/clock.tcl flow/hoorn_tag/clock.tcl $(wildcard constraints/hoorn_tag.*.sdc) \
                    $(hoorn_tag_STAGE_INPUTS) $(hoorn_tag_GDS_INPUTS)

.PHONY: $(ECO1_LEVELS:%=%-eco1) $(ECO1_LEVELS:%=%-final) $(ECO1_LEVELS:%=%-plan)

$(BUILD)/hoorn_tag/final.odb:
	$(MAKE) --no-print-directory hoorn_tag-final
$(BUILD)/hoorn_tag_narrow/final.odb:
	$(MAKE) --no-print-directory hoorn_tag_narrow-final

hoorn_tag_eco1-eco1: | $(BUILD)/hoorn_tag/final.odb
hoorn_tag_narrow_eco1-eco1: | $(BUILD)/hoorn_tag_narrow/final.odb

$(ECO1_LEVELS:%=%-eco1): %-eco1: hoorn_tag_eco1-cones
	$(call run_stage,$*,eco1,$(BUILD)/$*/eco1.odb,$(call ECO1_INPUTS,$*),\
	    rm -f $(BUILD)/$*/reports/eco1_*; \
	    lists="$(BUILD)/$*/reports/eco1_stranded.txt $(BUILD)/$*/reports/eco1_unlocked.txt"; \
	    for attempt in $$(seq 1 $(ECO1_ATTEMPTS)); do \
	        listed=$$(cat $$lists 2>/dev/null | wc -l); \
	        ECO_CONES=$(ECO1_CONES) $(OPENROAD_RUN) flow/hoorn_tag_eco1/functional_eco.tcl && break; \
	        [ $$attempt -lt $(ECO1_ATTEMPTS) ] && [ $$(cat $$lists 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
	        echo "ECO 1: attempt $$attempt listed kept nets to route again; running it again"; \
	    done)

# The final stage also extracts the wires and reports timing as the ECO
# stages of the released revisions do, for the correlation with sign-off.
# The ECO leaves the scan chains as they are, so the revision's chain
# reports serve the ECO revision too.
$(ECO1_LEVELS:%=%-final): %-final: %-eco1
	$(call run_stage,$*,final,$(BUILD)/$*/final.gds,$(call ECO1_FINAL_INPUTS,$*),\
	    cp $(BUILD)/$(ECO1_BASE_$*)/reports/scan_chains.txt $(BUILD)/$(ECO1_BASE_$*)/reports/scan_order.txt \
	        $(BUILD)/$*/reports/ && \
	    FINAL_INPUT=eco1 $(OPENROAD_RUN) flow/common/final.tcl && \
	    ECO_REPORT_STEP=extract $(OPENROAD_RUN) flow/hoorn_tag_eco1/eco_report.tcl && \
	    ECO_REPORT_STEP=report $(OPENROAD_RUN) flow/hoorn_tag_eco1/eco_report.tcl)

# What the ECO adds, removes and changes, from the cones and the released
# database, before any layout is changed
$(ECO1_LEVELS:%=%-plan): %-plan: hoorn_tag_eco1-cones
	@mkdir -p $(BUILD)/$*/reports
	LEVEL=$* ECO_PLAN=1 ECO_CONES=$(ECO1_CONES) $(OPENROAD_RUN) flow/hoorn_tag_eco1/functional_eco.tcl

# ----------------------------------------------------------------------------
# Own checks of the ECO revisions
# ----------------------------------------------------------------------------

# Each runs the released revision's check on the ECO database, with that
# revision's settings and chain reports, which the ECO leaves as they are
.PHONY: $(foreach check,floorplan flat-timing eco-correlation,$(ECO1_LEVELS:%=check-$(check)-%))
.PHONY: check-pin-lists-eco1 signoff-hoorn_tag_eco1 signoff-hoorn_tag_narrow_eco1

$(ECO1_LEVELS:%=check-floorplan-%): check-floorplan-%:
	LEVEL=$(ECO1_BASE_$*) DESIGN_DB=$(BUILD)/$*/final.odb SCAN_STAGE=stitched \
	    PARTITION_LEF=$(BUILD)/tag_bank/views/tag_bank.lef \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The generic scan shift and SLVT targets serve the ECO levels with
# SCAN_DB_STAGE=final and SLVT_STAGE=final.
shift_clocks_hoorn_tag_eco1        = $(shift_clocks_hoorn_tag)
shift_high_hoorn_tag_eco1          = $(shift_high_hoorn_tag)
shift_blocks_hoorn_tag_eco1        = $(shift_blocks_hoorn_tag)
shift_module_hoorn_tag_eco1        = hoorn_tag
shift_clocks_hoorn_tag_narrow_eco1 = $(shift_clocks_hoorn_tag)
shift_high_hoorn_tag_narrow_eco1   = $(shift_high_hoorn_tag)
shift_blocks_hoorn_tag_narrow_eco1 = $(shift_blocks_hoorn_tag)
shift_module_hoorn_tag_narrow_eco1 = hoorn_tag

$(ECO1_LEVELS:%=check-flat-timing-%): check-flat-timing-%:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_OUT=build/signoff/$* CHECK_DIR=$(BUILD)/checks/$*

$(ECO1_LEVELS:%=check-eco-correlation-%): check-eco-correlation-%:
	@python3 scripts/eco_correlation.py --flow $(BUILD)/$*/reports/eco1_slack.txt \
	    --signoff $(BUILD)/signoff/$*/report.json --limit 5

check-pin-lists-eco1:
	@$(MAKE) --no-print-directory check-pin-lists PIN_WIDE_DB=$(BUILD)/hoorn_tag_eco1/final.odb \
	    PIN_NARROW_DB=$(BUILD)/hoorn_tag_narrow_eco1/final.odb PIN_LIST_DIR=$(BUILD)/checks/pin_lists_eco1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-hoorn_tag_eco1 signoff-hoorn_tag_narrow_eco1: signoff-%:
	$(if $(SIGNOFF_RECORD),-$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record \
	    --out $(BUILD)/signoff-record/$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The flow's own extraction of an ECO revision, for hand-off views of a
# database that no sign-off run has judged
HANDOFF_FLOW_SPEF_hoorn_tag_eco1        := final
HANDOFF_FLOW_SPEF_hoorn_tag_narrow_eco1 := final
