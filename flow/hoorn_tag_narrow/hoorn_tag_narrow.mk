# ============================================================================
# hoorn_tag_narrow.mk  Narrow top revision on the frozen wide netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Frozen inputs
# ----------------------------------------------------------------------------

# The narrow top is never synthesized. Its stages run on the wide top's
# synthesized netlist and the partition's signed-off views and GDS, which
# are built by the wide flow only where they are missing. The generic
# stage rules would synthesize it again, so it leaves the list of levels
# and gets the rules below.
LEVELS := $(filter-out hoorn_tag_narrow,$(LEVELS))

NARROW_NETLIST := $(BUILD)/hoorn_tag/synth.v
NARROW_VIEWS   := $(BUILD)/tag_bank/views/tag_bank.lef \
                  $(BUILD)/tag_bank/views/tag_bank_slow.lib \
                  $(BUILD)/tag_bank/views/tag_bank_fast.lib \
                  $(BUILD)/tag_bank/views/tag_bank_typical.lib

# The narrow scripts source the wide top's scripts of the same name, which
# are therefore inputs of every narrow stage
hoorn_tag_narrow_STAGE_INPUTS = $(NARROW_VIEWS) \
                                flow/hoorn_tag/setup.tcl flow/pins/hoorn_tag.pins \
                                flow/hoorn_tag/clock.tcl flow/hoorn_tag/tree.tcl flow/hoorn_tag/eco.tcl \
                                constraints/hoorn_tag.func.sdc constraints/hoorn_tag.shift.sdc \
                                flow/hoorn_tag_narrow/hoorn_tag_narrow.mk
hoorn_tag_narrow_GDS_INPUTS   = $(BUILD)/tag_bank/final.gds

$(NARROW_NETLIST):
	$(MAKE) --no-print-directory hoorn_tag-synth

$(BUILD)/tag_bank/views/tag_bank.lef:
	$(MAKE) --no-print-directory tag_bank-abstract ABSTRACT_STAGE=final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The wide top's pin table serves both outlines (east pins hang from the
# channel anchor and the east edge), so no pin table of its own is read.
NARROW_FLOOR_INPUTS = $(filter-out flow/pins/hoorn_tag_narrow.pins flow/hoorn_tag_narrow/congestion.tcl \
                                     flow/hoorn_tag_narrow/gpl.tcl flow/hoorn_tag_narrow/regions.tcl \
                                     flow/hoorn_tag_narrow/grt_table.tcl,\
                          $(call FLOOR_INPUTS,hoorn_tag_narrow)) \
                      flow/hoorn_tag/pdn.tcl $(NARROW_WIDE_DB)

# Pins are compared with the wide top's floorplan, whose pins no later
# stage moves, so that both revisions can be built side by side. The final
# databases of both are compared by check-pin-lists.
NARROW_WIDE_DB ?= $(BUILD)/hoorn_tag/floorplan.odb

.PHONY: hoorn_tag_narrow-congestion check-floorplan-hoorn_tag_narrow

hoorn_tag_narrow-synth: asap7-libs | $(NARROW_NETLIST)
	$(call run_stage,hoorn_tag_narrow,synth,$(BUILD)/hoorn_tag_narrow/synth.v,$(NARROW_NETLIST),\
	    cp $(NARROW_NETLIST) $(BUILD)/hoorn_tag_narrow/synth.v)

hoorn_tag_narrow-floorplan: hoorn_tag_narrow-synth | $(firstword $(NARROW_VIEWS))
	$(call run_stage,hoorn_tag_narrow,floorplan,$(BUILD)/hoorn_tag_narrow/floorplan.odb,$(NARROW_FLOOR_INPUTS),\
	    export STAGE=floorplan && $(OPENROAD_RUN) flow/common/floorplan.tcl && \
	    $(OPENROAD_RUN) flow/common/modes.tcl && \
	    WIDE_DB=$(NARROW_WIDE_DB) $(OPENROAD_RUN) flow/hoorn_tag_narrow/pin_moves.tcl && $(OPENROAD_IMAGE))

# Global placement holds the channel units in their channels
# (flow/hoorn_tag_narrow/regions.tcl)
hoorn_tag_narrow-gpl: hoorn_tag_narrow-floorplan
	$(call run_stage,hoorn_tag_narrow,gpl,$(BUILD)/hoorn_tag_narrow/gpl.odb,\
	    $(call GPL_INPUTS,hoorn_tag_narrow) flow/hoorn_tag_narrow/gpl.tcl flow/hoorn_tag_narrow/regions.tcl,\
	    $(OPENROAD_RUN) flow/hoorn_tag_narrow/gpl.tcl)

hoorn_tag_narrow-place: hoorn_tag_narrow-gpl
	$(call run_stage,hoorn_tag_narrow,place,$(BUILD)/hoorn_tag_narrow/place.odb,$(call PLACE_INPUTS,hoorn_tag_narrow),\
	    $(OPENROAD_RUN) flow/common/place.tcl && STAGE=place $(OPENROAD_IMAGE))

# ----------------------------------------------------------------------------
# Congestion at placement
# ----------------------------------------------------------------------------

# Global routing of the placed design with ideal clocks, before the tree
# and the chains: overflow, congestion and cell density by region, the
# worst paths on the routing estimate and a congestion picture, all in one
# session drawn off screen. The database is left as it was.
NARROW_CONGESTION_INPUTS = $(BUILD)/hoorn_tag_narrow/place.odb $(call LATE_COMMON,hoorn_tag_narrow) \
                           flow/common/corners.tcl flow/hoorn_tag/clock.tcl \
                           flow/hoorn_tag_narrow/clock.tcl flow/hoorn_tag_narrow/congestion.tcl

hoorn_tag_narrow-congestion: hoorn_tag_narrow-place
	$(call run_stage,hoorn_tag_narrow,congestion,$(BUILD)/hoorn_tag_narrow/reports/place_regions.txt,\
	    $(NARROW_CONGESTION_INPUTS),\
	    STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/hoorn_tag_narrow/congestion.tcl)

# ----------------------------------------------------------------------------
# Floorplan and scan target checks
# ----------------------------------------------------------------------------

check-floorplan-hoorn_tag_narrow:
	LEVEL=hoorn_tag_narrow DESIGN_DB=$(BUILD)/hoorn_tag_narrow/$(CHECK_STAGE).odb SCAN_STAGE=$(SCAN_STAGE) \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Judgement at global routing
# ----------------------------------------------------------------------------

# Overflow, detours, regions, timing and slew on the global route of the
# tree stage's repaired database, before any detailed routing
.PHONY: hoorn_tag_narrow-grt-table
NARROW_GRT_TABLE_INPUTS = $(BUILD)/hoorn_tag_narrow/grt.odb $(call LATE_COMMON,hoorn_tag_narrow) \
                          flow/common/corners.tcl flow/hoorn_tag/clock.tcl flow/hoorn_tag_narrow/clock.tcl \
                          flow/hoorn_tag_narrow/regions.tcl flow/hoorn_tag_narrow/grt_table.tcl

hoorn_tag_narrow-grt-table: hoorn_tag_narrow-grt
	$(call run_stage,hoorn_tag_narrow,grt_table,$(BUILD)/hoorn_tag_narrow/reports/grt_table.txt,\
	    $(NARROW_GRT_TABLE_INPUTS),$(OPENROAD_RUN) flow/hoorn_tag_narrow/grt_table.tcl)
