# ============================================================================
# hoorn_tag_eco2.mk  Functional ECO 2 on both released revisions
# ============================================================================

# The ECO levels are never placed from scratch. Their stages run on the
# released final databases, so they leave the list of levels and get the
# rules below.
ECO2_LEVELS := hoorn_tag_eco2 hoorn_tag_narrow_eco2
LEVELS      := $(filter-out $(ECO2_LEVELS),$(LEVELS))

.PHONY: eco2 hoorn_tag_eco2-sources hoorn_tag_eco2-synth hoorn_tag_eco2-cones

eco2: hoorn_tag_eco2-final hoorn_tag_narrow_eco2-final

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# ECO 2 carries ECO 1's change with its own, so the patches of both in eco/
# are applied, in name order, to a copy of rtl/ and tb/. The frozen sources
# stay as they are, so the released revisions still rebuild from them.
ECO2_DIR     := $(BUILD)/hoorn_tag_eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch eco/eco2_*.patch))
ECO2_RTL     := $(patsubst %,$(ECO2_SRC)/%,$(wildcard rtl/*.v))

hoorn_tag_eco2-sources:
	$(call run_stage,hoorn_tag_eco2,sources,$(ECO2_SRC)/rtl/ahb_bridge.v,\
	    $(wildcard rtl/*.v rtl/models/*.v tb/*.sv) $(ECO2_PATCHES),\
	    rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb $(ECO2_SRC)/ && \
	    for patch in $(ECO2_PATCHES); do \
	        echo "applying $$patch"; \
	        patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	    done)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The top's own synthesis script runs unchanged in the patched copy, with
# the flow scripts linked in beside it, and writes to a build folder of its
# own. Run on an unpatched copy, it writes the released synth.v again.
ECO2_SYNTH_BUILD := $(abspath $(ECO2_DIR))/synth_build

hoorn_tag_eco2-synth: hoorn_tag_eco2-sources asap7-libs
	$(call run_stage,hoorn_tag_eco2,synth,$(ECO2_DIR)/synth.v,\
	    $(ECO2_RTL) flow/common/platform.tcl flow/common/synth.tcl flow/hoorn_tag/setup.tcl,\
	    rm -rf $(ECO2_SYNTH_BUILD) && mkdir -p $(ECO2_SYNTH_BUILD)/hoorn_tag/reports && \
	    ln -s $(abspath $(BUILD))/asap7 $(ECO2_SYNTH_BUILD)/asap7 && \
	    ln -sfn $(CURDIR)/flow $(ECO2_SRC)/flow && \
	    (cd $(ECO2_SRC) && LEVEL=hoorn_tag BUILD=$(ECO2_SYNTH_BUILD) $(YOSYS) -c flow/common/synth.tcl) && \
	    cp $(ECO2_SYNTH_BUILD)/hoorn_tag/synth.v $(ECO2_DIR)/synth.v && \
	    cp $(ECO2_SYNTH_BUILD)/hoorn_tag/reports/synth_*.txt $(ECO2_DIR)/reports/)

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------

# registers.txt names the registers whose next state the patch changes
ECO2_CONES := $(ECO2_DIR)/cones.tcl

hoorn_tag_eco2-cones: hoorn_tag_eco2-synth
	$(call run_stage,hoorn_tag_eco2,cones,$(ECO2_CONES),\
	    $(ECO2_DIR)/synth.v flow/hoorn_tag_eco2/registers.txt flow/common/cones.py,\
	    python3 flow/common/cones.py tcl $(ECO2_DIR)/synth.v flow/hoorn_tag_eco2/registers.txt $(ECO2_CONES))

# ----------------------------------------------------------------------------
# Layout ECO and final database of each revision
# ----------------------------------------------------------------------------

# The ECO starts from the revision's released final database, which is
# built first where it is missing. A run whose router stops on a kept net's
# pin without an access point lists that net in reports/eco2_stranded.txt,
# and one that leaves a violation against a kept net that it could not move
# lists that net in reports/eco2_unlocked.txt. The stage then runs again
# with those nets free too, at most ECO2_ATTEMPTS times, and stops as soon
# as an attempt lists no new net.
ECO2_ATTEMPTS := 6
ECO2_BASE_hoorn_tag_eco2        := hoorn_tag
ECO2_BASE_hoorn_tag_narrow_eco2 := hoorn_tag_narrow

ECO2_INPUTS = $(BUILD)/$(ECO2_BASE_$(1))/final.odb $(ECO2_CONES) $(COMMON) flow/common/checks.tcl \
              flow/common/corners.tcl flow/common/names.tcl flow/common/functional_eco.tcl \
              flow/$(1)/setup.tcl flow/$(ECO2_BASE_$(1))/setup.tcl flow/hoorn_tag/setup.tcl \
              $(wildcard flow/$(1)/grid.tcl) \
              $(wildcard flow/$(ECO2_BASE_$(1))/router.tcl) $(wildcard constraints/hoorn_tag.*.sdc) \
              $(hoorn_tag_STAGE_INPUTS)
ECO2_FINAL_INPUTS = $(BUILD)/$(1)/eco2.odb $(BUILD)/$(ECO2_BASE_$(1))/reports/scan_chains.txt \
                    $(BUILD)/$(ECO2_BASE_$(1))/reports/scan_order.txt $(COMMON) flow/common/checks.tcl flow/common/final.tcl \
                    flow/common/names.tcl flow/common/corners.tcl flow/common/functional_eco_report.tcl \
                    flow/$(1)/setup.tcl flow/$(ECO2_BASE_$(1))/setup.tcl flow/hoorn_tag/setup.tcl \
                    flow/$(ECO2_BASE_$(1))/clock.tcl flow/hoorn_tag/clock.tcl $(wildcard constraints/hoorn_tag.*.sdc) \
                    $(hoorn_tag_STAGE_INPUTS) $(hoorn_tag_GDS_INPUTS)

.PHONY: $(ECO2_LEVELS:%=%-eco2) $(ECO2_LEVELS:%=%-final) $(ECO2_LEVELS:%=%-plan)

$(BUILD)/hoorn_tag/final.odb:
	$(MAKE) --no-print-directory hoorn_tag-final
$(BUILD)/hoorn_tag_narrow/final.odb:
	$(MAKE) --no-print-directory hoorn_tag_narrow-final

hoorn_tag_eco2-eco2: | $(BUILD)/hoorn_tag/final.odb
hoorn_tag_narrow_eco2-eco2: | $(BUILD)/hoorn_tag_narrow/final.odb

$(ECO2_LEVELS:%=%-eco2): %-eco2: hoorn_tag_eco2-cones
	$(call run_stage,$*,eco2,$(BUILD)/$*/eco2.odb,$(call ECO2_INPUTS,$*),\
	    rm -f $(BUILD)/$*/reports/eco2_*; \
	    lists="$(BUILD)/$*/reports/eco2_stranded.txt $(BUILD)/$*/reports/eco2_unlocked.txt"; \
	    for attempt in $$(seq 1 $(ECO2_ATTEMPTS)); do \
	        listed=$$(cat $$lists 2>/dev/null | wc -l); \
	        ECO_CONES=$(ECO2_CONES) $(OPENROAD_RUN) flow/common/functional_eco.tcl && break; \
	        [ $$attempt -lt $(ECO2_ATTEMPTS) ] && [ $$(cat $$lists 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
	        echo "ECO 2: attempt $$attempt listed kept nets to route again; running it again"; \
	    done)

# The final stage also extracts the wires and reports timing as the ECO
# stages of the released revisions do, for the correlation with sign-off.
# The ECO leaves the scan chains as they are, so the revision's chain
# reports serve the ECO revision too.
$(ECO2_LEVELS:%=%-final): %-final: %-eco2
	$(call run_stage,$*,final,$(BUILD)/$*/final.gds,$(call ECO2_FINAL_INPUTS,$*),\
	    cp $(BUILD)/$(ECO2_BASE_$*)/reports/scan_chains.txt $(BUILD)/$(ECO2_BASE_$*)/reports/scan_order.txt \
	        $(BUILD)/$*/reports/ && \
	    FINAL_INPUT=eco2 $(OPENROAD_RUN) flow/common/final.tcl && \
	    ECO_REPORT_STEP=extract $(OPENROAD_RUN) flow/common/functional_eco_report.tcl && \
	    ECO_REPORT_STEP=report $(OPENROAD_RUN) flow/common/functional_eco_report.tcl)

# What the ECO adds, removes and changes, from the cones and the released
# database, before any layout is changed
$(ECO2_LEVELS:%=%-plan): %-plan: hoorn_tag_eco2-cones
	@mkdir -p $(BUILD)/$*/reports
	LEVEL=$* ECO_PLAN=1 ECO_CONES=$(ECO2_CONES) $(OPENROAD_RUN) flow/common/functional_eco.tcl

# ----------------------------------------------------------------------------
# Own checks of the ECO revisions
# ----------------------------------------------------------------------------

# Each runs the released revision's check on the ECO database, with that
# revision's settings and chain reports, which the ECO leaves as they are
.PHONY: $(foreach check,floorplan flat-timing eco-correlation,$(ECO2_LEVELS:%=check-$(check)-%))
.PHONY: check-pin-lists-eco2 signoff-hoorn_tag_eco2 signoff-hoorn_tag_narrow_eco2

$(ECO2_LEVELS:%=check-floorplan-%): check-floorplan-%:
	LEVEL=$(ECO2_BASE_$*) DESIGN_DB=$(BUILD)/$*/final.odb SCAN_STAGE=stitched \
	    PARTITION_LEF=$(BUILD)/tag_bank/views/tag_bank.lef \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The generic scan shift and SLVT targets serve the ECO levels with
# SCAN_DB_STAGE=final and SLVT_STAGE=final.
shift_clocks_hoorn_tag_eco2        = $(shift_clocks_hoorn_tag)
shift_high_hoorn_tag_eco2          = $(shift_high_hoorn_tag)
shift_blocks_hoorn_tag_eco2        = $(shift_blocks_hoorn_tag)
shift_module_hoorn_tag_eco2        = hoorn_tag
shift_clocks_hoorn_tag_narrow_eco2 = $(shift_clocks_hoorn_tag)
shift_high_hoorn_tag_narrow_eco2   = $(shift_high_hoorn_tag)
shift_blocks_hoorn_tag_narrow_eco2 = $(shift_blocks_hoorn_tag)
shift_module_hoorn_tag_narrow_eco2 = hoorn_tag

$(ECO2_LEVELS:%=check-flat-timing-%): check-flat-timing-%:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_OUT=build/signoff/$* CHECK_DIR=$(BUILD)/checks/$*

$(ECO2_LEVELS:%=check-eco-correlation-%): check-eco-correlation-%:
	@python3 scripts/eco_correlation.py --flow $(BUILD)/$*/reports/eco2_slack.txt \
	    --signoff $(BUILD)/signoff/$*/report.json --limit 5

check-pin-lists-eco2:
	@$(MAKE) --no-print-directory check-pin-lists PIN_WIDE_DB=$(BUILD)/hoorn_tag_eco2/final.odb \
	    PIN_NARROW_DB=$(BUILD)/hoorn_tag_narrow_eco2/final.odb PIN_LIST_DIR=$(BUILD)/checks/pin_lists_eco2

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-hoorn_tag_eco2 signoff-hoorn_tag_narrow_eco2: signoff-%:
	$(if $(SIGNOFF_RECORD),-$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record \
	    --out $(BUILD)/signoff-record/$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The flow's own extraction of an ECO revision, for hand-off views of a
# database that no sign-off run has judged
HANDOFF_FLOW_SPEF_hoorn_tag_eco2        := final
HANDOFF_FLOW_SPEF_hoorn_tag_narrow_eco2 := final
