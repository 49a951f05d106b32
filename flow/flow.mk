# ============================================================================
# flow.mk  Synthesis, floorplan and placement stages by level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
YOSYS     ?= yosys
OPENROAD  ?= openroad

export FLOW_HOME BUILD THREADS

# Every folder flow/NAME with a setup.tcl is a level
LEVELS := $(patsubst flow/%/setup.tcl,%,$(wildcard flow/*/setup.tcl))

.PHONY: synth floorplan gpl place ci-flow asap7-libs
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-gpl $(level)-place)

# A level with an abstract.tcl is hardened and gives views to the level above
HARDENED := $(patsubst flow/%/abstract.tcl,%,$(wildcard flow/*/abstract.tcl))
.PHONY: $(HARDENED:%=%-abstract)

synth:     $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
gpl:       $(LEVELS:%=%-gpl)
place:     $(LEVELS:%=%-place)

# The partition through global placement, with the stage checks fatal
ci-flow: tag_bank-gpl

# ----------------------------------------------------------------------------
# Unpacked Liberty
# ----------------------------------------------------------------------------

LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_PACKED := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
                $(wildcard $(LIB_SOURCE)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib.gz)))
LIB_COPIES := $(patsubst $(LIB_SOURCE)/%.gz,$(BUILD)/asap7/%,$(LIB_PACKED))

asap7-libs: $(LIB_COPIES)

$(BUILD)/asap7/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	@gunzip -c $< > $@.partial && mv $@.partial $@

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the hash of these files, the thread count, the tool
# versions or the level's own settings changes. Dates are not looked at. A
# level adds files that its stages read, such as another level's abstract,
# in NAME_SYNTH_INPUTS and NAME_STAGE_INPUTS, and variables that steer its
# scripts, as NAME=VALUE words, in NAME_SETTINGS.
COMMON       := flow/common/platform.tcl flow/common/openroad.tcl

# A level's files that the floorplan never reads: those of the stages after
# placement, and the supply bumps
LATE_LEVEL_FILES := abstract.tcl clock.tcl tree.tcl scan_enable.tcl router.tcl eco.tcl eco_swap.tcl drc.tcl bumps.tcl

SYNTH_INPUTS  = $(wildcard rtl/*.v) flow/common/platform.tcl flow/common/synth.tcl \
                flow/$(1)/setup.tcl $($(1)_SYNTH_INPUTS)
FLOOR_INPUTS  = $(BUILD)/$(1)/synth.v $(COMMON) flow/common/floorplan.tcl flow/common/image.tcl \
                flow/common/modes.tcl \
                flow/common/pins.tcl flow/common/scan_swap.tcl flow/common/checks.tcl \
                $(filter-out $(LATE_LEVEL_FILES:%=flow/$(1)/%),$(wildcard flow/$(1)/*.tcl)) flow/pins/$(1).pins \
                $(wildcard constraints/$(1).*.sdc) $($(1)_STAGE_INPUTS)
GPL_INPUTS    = $(BUILD)/$(1)/floorplan.odb $(COMMON) flow/common/gpl.tcl \
                flow/common/checks.tcl flow/$(1)/setup.tcl \
                $(wildcard constraints/$(1).*.sdc) $($(1)_STAGE_INPUTS)
PLACE_INPUTS  = $(BUILD)/$(1)/gpl.odb $(COMMON) flow/common/place.tcl \
                flow/common/checks.tcl flow/common/image.tcl flow/$(1)/setup.tcl \
                $(wildcard constraints/$(1).*.sdc) $($(1)_STAGE_INPUTS)

# Views come from the placed database, or from ABSTRACT_STAGE=final for
# the routed partition that the top is signed off with
ABSTRACT_STAGE ?= place
ABSTRACT_PARASITICS = $(if $(filter place,$(ABSTRACT_STAGE)),,$(BUILD)/$(1)/eco.spef)
ABSTRACT_INPUTS = $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $(call ABSTRACT_PARASITICS,$(1)) $(COMMON) \
                  flow/$(1)/abstract.tcl flow/$(1)/setup.tcl $(wildcard constraints/$(1).*.sdc)
export ABSTRACT_STAGE

TOOL_VERSIONS = $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# Settings of one stage that steer it from make, such as a round count, as
# NAME=VALUE words in STAGE_SETTINGS_stage, a function of the level. A stage
# without any keeps the stamp text that it had before they were counted.
STAGE_SETTINGS = $(if $(call STAGE_SETTINGS_$(2),$(1)), $(call STAGE_SETTINGS_$(2),$(1)))
STAGE_SETTINGS_eco = ECO_ROUNDS=$(or $($(1)_ECO_ROUNDS),$(ECO_ROUNDS))
STAGE_SETTINGS_drc = DRC_ROUNDS=$(DRC_ROUNDS)

# $(call run_stage,LEVEL,STAGE,OUTPUT,INPUTS,COMMAND)
# The stamp is removed before the tool starts and written only on success,
# so a failed or interrupted stage always runs again. A constraint that
# matches nothing fails the stage.
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@for file in $(4); do \
	    [ -f $$file ] || { echo "$(1)-$(2): missing input $$file"; exit 1; }; \
	done; \
	stamp=$(BUILD)/$(1)/$(2).sha; \
	log=$(BUILD)/$(1)/logs/$(2).log; \
	sum=$$( (sha256sum $(sort $(4)); echo "THREADS=$(THREADS) $($(1)_SETTINGS)$(call STAGE_SETTINGS,$(1),$(2))"; \
	           echo "$(TOOL_VERSIONS)") \
	        | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	    echo "$(1)-$(2): up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1)-$(2): running, log $$log"; \
	    start=$$(date +%s); \
	    (export LEVEL=$(1); $(5)) > $$log 2>&1; status=$$?; \
	    if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*not found' $$log; then \
	        echo "$(1)-$(2): a constraint matches nothing"; status=1; \
	    fi; \
	    if [ $$status -ne 0 ]; then \
	        tail -n 25 $$log; echo "$(1)-$(2): FAILED"; exit 1; \
	    fi; \
	    echo "$$sum" > $$stamp; \
	    echo "$(1)-$(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -no_splash -threads $(THREADS) -exit

# Pictures come from the GUI drawn off screen, with no display needed
OPENROAD_IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/common/image.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A level's own make fragment (flow/NAME/*.mk) adds its targets and inputs
include $(wildcard flow/*/*.mk)

$(LEVELS:%=%-synth): %-synth: asap7-libs
	$(call run_stage,$*,synth,$(BUILD)/$*/synth.v,$(call SYNTH_INPUTS,$*),\
	    $(YOSYS) -c flow/common/synth.tcl)

$(LEVELS:%=%-floorplan): %-floorplan: %-synth
	$(call run_stage,$*,floorplan,$(BUILD)/$*/floorplan.odb,$(call FLOOR_INPUTS,$*),\
	    export STAGE=floorplan && $(OPENROAD_RUN) flow/common/floorplan.tcl && \
	    $(OPENROAD_RUN) flow/common/modes.tcl && $(OPENROAD_IMAGE))

$(LEVELS:%=%-gpl): %-gpl: %-floorplan
	$(call run_stage,$*,gpl,$(BUILD)/$*/gpl.odb,$(call GPL_INPUTS,$*),\
	    $(OPENROAD_RUN) flow/common/gpl.tcl)

$(LEVELS:%=%-place): %-place: %-gpl
	$(call run_stage,$*,place,$(BUILD)/$*/place.odb,$(call PLACE_INPUTS,$*),\
	    $(OPENROAD_RUN) flow/common/place.tcl && STAGE=place $(OPENROAD_IMAGE))

# Views for the level above, one openroad session a corner
$(HARDENED:%=%-abstract): %-abstract: %-$(ABSTRACT_STAGE)
	$(call run_stage,$*,abstract,$(BUILD)/$*/views/$*.lef,$(call ABSTRACT_INPUTS,$*),\
	    for corner in SS FF TT; do \
	        CORNER=$$corner $(OPENROAD_RUN) flow/$*/abstract.tcl || exit 1; \
	    done)

# Supply feed points for the drop analysis, where the level has bumps. They
# are read off the floorplan's M9 straps, which no later stage changes, and
# change nothing in the database.
BUMPED := $(patsubst flow/%/bumps.tcl,%,$(wildcard flow/*/bumps.tcl))
.PHONY: $(BUMPED:%=%-bumps)
$(BUMPED:%=%-bumps): %-bumps: %-floorplan
	$(call run_stage,$*,bumps,$(BUILD)/$*/power_sources.toml,\
	    $(BUILD)/$*/floorplan.odb $(COMMON) flow/common/bumps.tcl flow/$*/setup.tcl \
	    $(sort flow/$*/bumps.tcl flow/hoorn_tag/bumps.tcl),\
	    $(OPENROAD_RUN) flow/common/bumps.tcl)

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

# A level with a clock.tcl goes on from its placed database: scan chains,
# clock tree, global and detailed routing. These stages run with
# BACKEND_THREADS, so that a thread count given for them alone leaves the
# stamps of the earlier stages as they are.
CLOCKED := $(patsubst flow/%/clock.tcl,%,$(wildcard flow/*/clock.tcl))
# Expanded here, once: the stages' own THREADS below refers to it, and a
# recursive reference would point back at that THREADS itself
BACKEND_THREADS := $(or $(BACKEND_THREADS),$(THREADS))
# A level with a drc.tcl also has a stage on the ECO's database that
# routes again the nets that the router left with a violation, and its
# final stage starts from that stage's database.
DRC_LEVELS := $(patsubst flow/%/drc.tcl,%,$(wildcard flow/*/drc.tcl))
BACKEND_TARGETS := $(foreach level,$(CLOCKED),$(level)-scan $(level)-cts $(level)-grt $(level)-route \
                     $(level)-eco $(level)-final) $(DRC_LEVELS:%=%-drc)

.PHONY: $(BACKEND_TARGETS)
$(BACKEND_TARGETS): private THREADS = $(BACKEND_THREADS)

LATE_COMMON  = $(COMMON) flow/common/checks.tcl flow/$(1)/setup.tcl \
               $(wildcard constraints/$(1).*.sdc) $($(1)_STAGE_INPUTS)
SCAN_INPUTS  = $(BUILD)/$(1)/place.odb $(call LATE_COMMON,$(1)) flow/common/scan.tcl \
               flow/common/shift_check.tcl
CTS_INPUTS   = $(BUILD)/$(1)/scan.odb $(call LATE_COMMON,$(1)) flow/common/corners.tcl flow/common/cts.tcl \
               flow/common/tree.tcl $(wildcard flow/$(1)/tree.tcl flow/$(1)/scan_enable.tcl) \
               flow/$(1)/clock.tcl flow/common/stage_image.tcl
GRT_INPUTS   = $(BUILD)/$(1)/cts.odb $(call LATE_COMMON,$(1)) flow/common/corners.tcl flow/common/grt.tcl \
               flow/$(1)/clock.tcl flow/common/stage_image.tcl
ROUTE_INPUTS = $(BUILD)/$(1)/grt.odb $(call LATE_COMMON,$(1)) flow/common/corners.tcl \
               flow/common/route.tcl flow/common/names.tcl flow/$(1)/clock.tcl flow/common/stage_image.tcl \
               $(wildcard flow/$(1)/router.tcl)
ECO_INPUTS   = $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef $(call LATE_COMMON,$(1)) \
               flow/common/corners.tcl flow/common/eco.tcl flow/common/eco_report.tcl \
               flow/common/names.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/eco.tcl flow/$(1)/eco_swap.tcl flow/$(1)/router.tcl)
DRC_INPUTS   = $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef $(call LATE_COMMON,$(1)) \
               flow/common/corners.tcl flow/common/drc.tcl flow/common/names.tcl flow/$(1)/clock.tcl \
               flow/$(1)/drc.tcl $(wildcard flow/$(1)/router.tcl)
FINAL_FROM   = $(if $(filter $(1),$(DRC_LEVELS)),drc,eco)
FINAL_INPUTS = $(BUILD)/$(1)/$(call FINAL_FROM,$(1)).odb $(COMMON) flow/common/checks.tcl flow/common/final.tcl \
               flow/common/names.tcl \
               flow/$(1)/setup.tcl $($(1)_STAGE_INPUTS) $($(1)_GDS_INPUTS)

OPENROAD_STAGE_IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/common/stage_image.tcl

$(CLOCKED:%=%-scan): %-scan: %-place
	$(call run_stage,$*,scan,$(BUILD)/$*/scan.odb,$(call SCAN_INPUTS,$*),\
	    $(OPENROAD_RUN) flow/common/scan.tcl && STAGE=scan $(OPENROAD_RUN) flow/common/shift_check.tcl)

$(CLOCKED:%=%-cts): %-cts: %-scan
	$(call run_stage,$*,cts,$(BUILD)/$*/cts.odb,$(call CTS_INPUTS,$*),\
	    $(OPENROAD_RUN) flow/common/cts.tcl && STAGE=cts VIEW=clock $(OPENROAD_STAGE_IMAGE))

$(CLOCKED:%=%-grt): %-grt: %-cts
	$(call run_stage,$*,grt,$(BUILD)/$*/grt.odb,$(call GRT_INPUTS,$*),\
	    $(OPENROAD_RUN) flow/common/grt.tcl && STAGE=grt VIEW=congestion $(OPENROAD_STAGE_IMAGE))

$(CLOCKED:%=%-route): %-route: %-grt
	$(call run_stage,$*,route,$(BUILD)/$*/route.odb,$(call ROUTE_INPUTS,$*),\
	    $(OPENROAD_RUN) flow/common/route.tcl && STAGE=route VIEW=route $(OPENROAD_STAGE_IMAGE))

# Rounds of repair until one changes no net, at most ECO_ROUNDS, then the
# timing reports in a session that reads the constraints as sign-off does.
# After the first, a round repairs only what misses a limit. A round that
# routes only its changed nets fails when the router stops on a kept net's
# pin without an access point, after listing that net in
# reports/ecoN_stranded.txt; it is then run again, at most ECO_ATTEMPTS
# times, as long as each failed attempt adds to that list. A level with an
# eco_swap.tcl then swaps cells for others of the same size on the last
# round's extracted wires, which changes no wire.
ECO_ROUNDS   := 4
ECO_ATTEMPTS := 3

$(CLOCKED:%=%-eco): %-eco: %-route
	$(call run_stage,$*,eco,$(BUILD)/$*/eco.odb,$(call ECO_INPUTS,$*),\
	    rm -f $(BUILD)/$*/reports/eco*; \
	    for round in $$(seq 1 $(or $($*_ECO_ROUNDS),$(ECO_ROUNDS))); do \
	        stranded=$(BUILD)/$*/reports/eco$${round}_stranded.txt; \
	        for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	            listed=$$(cat $$stranded 2>/dev/null | wc -l); \
	            ECO_ROUND=$$round $(OPENROAD_RUN) flow/common/eco.tcl && break; \
	            [ $$attempt -lt $(ECO_ATTEMPTS) ] && [ $$(cat $$stranded 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
	            echo "ECO round $$round: attempt $$attempt stopped on a pin without an access point; running it again"; \
	        done; \
	        grep -Eq '^Nets changed +0$$' $(BUILD)/$*/reports/eco$${round}_violations.txt && break; \
	    done; \
	    if [ -f flow/$*/eco_swap.tcl ]; then $(OPENROAD_RUN) flow/$*/eco_swap.tcl || exit 1; fi; \
	    $(OPENROAD_RUN) flow/common/eco_report.tcl)

# Routing again, on new global routes, the nets that the last ECO round's
# router report names and those that miss the slew limit on their extracted
# wires (flow/common/drc.tcl). Later rounds, each in a new
# session, take the nets that the round before left with a violation, until
# one leaves none, at most DRC_ROUNDS. Violations that the last round
# leaves do not fail the stage, as in the route stage; sign-off then finds
# them. The final stage reads the stage's drc.odb.
DRC_ROUNDS := 3

$(DRC_LEVELS:%=%-drc): %-drc: %-eco
	$(call run_stage,$*,drc,$(BUILD)/$*/drc.odb,$(call DRC_INPUTS,$*),\
	    rm -f $(BUILD)/$*/reports/drc*; \
	    for round in $$(seq 1 $(DRC_ROUNDS)); do \
	        DRC_ROUND=$$round $(OPENROAD_RUN) flow/common/drc.tcl || exit 1; \
	        grep -Eq '^Router violations +0$$' $(BUILD)/$*/reports/drc$${round}_violations.txt && \
	            grep -Eq '^Pins over the slew limit after +0$$' $(BUILD)/$*/reports/drc$${round}_violations.txt && break; \
	    done; true)

$(CLOCKED:%=%-final): %-final: %-eco
	$(call run_stage,$*,final,$(BUILD)/$*/final.gds,$(call FINAL_INPUTS,$*),\
	    FINAL_INPUT=$(call FINAL_FROM,$*) $(OPENROAD_RUN) flow/common/final.tcl)
$(DRC_LEVELS:%=%-final): %-final: %-drc
# A top's final database is signed off with its bumps
$(BUMPED:%=%-final): %-final: %-bumps
