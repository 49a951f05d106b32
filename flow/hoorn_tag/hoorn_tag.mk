# ============================================================================
# hoorn_tag.mk  Top-level inputs and floorplan target checks
# ============================================================================

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top places the partition from its abstract and times it from its
# views, so every stage after synthesis reads them and waits for them.
REVISION ?= wide

hoorn_tag_STAGE_INPUTS = $(BUILD)/tag_bank/views/tag_bank.lef \
                         $(BUILD)/tag_bank/views/tag_bank_slow.lib \
                         $(BUILD)/tag_bank/views/tag_bank_fast.lib \
                         $(BUILD)/tag_bank/views/tag_bank_typical.lib \
                         flow/hoorn_tag/hoorn_tag.mk
hoorn_tag_GDS_INPUTS   = $(BUILD)/tag_bank/final.gds
hoorn_tag_SETTINGS     = REVISION=$(REVISION) ABSTRACT_STAGE=$(ABSTRACT_STAGE)
export REVISION

hoorn_tag-floorplan: tag_bank-abstract

# ----------------------------------------------------------------------------
# Floorplan and scan target checks
# ----------------------------------------------------------------------------

CHECK_STAGE ?= gpl
SCAN_STAGE  ?= stitched

.PHONY: check-floorplan-tag_bank check-floorplan-hoorn_tag check-floorplan-selftest ci-check-floorplan

# Holds a level's database to the floorplan and scan targets. The top's
# abstract of the partition is read for a DEF only.
check-floorplan-tag_bank check-floorplan-hoorn_tag: check-floorplan-%:
	LEVEL=$* DESIGN_DB=$(BUILD)/$*/$(CHECK_STAGE).odb SCAN_STAGE=$(SCAN_STAGE) \
	    PARTITION_LEF=$(BUILD)/tag_bank/views/tag_bank.lef \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The partition after global placement, before its chains are stitched:
# scan_chains is reported as not checked instead of failing.
ci-check-floorplan: CHECK_STAGE = gpl
ci-check-floorplan: SCAN_STAGE = unstitched
ci-check-floorplan: check-floorplan-tag_bank

# The check must reject a partition whose macro faces away from the spine
# and one with a signal wire above M6
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@LEVEL=tag_bank DESIGN_DB=tests/cases/tag_bank_turned_macro.def \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_selftest.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|OPEN) ' $(BUILD)/check_floorplan_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL macro_orientation .*u_ram1' $(BUILD)/check_floorplan_selftest.log \
	        && grep -q '^FAIL routing_layers .* 1 nets or pins above' $(BUILD)/check_floorplan_selftest.log; then \
	    echo "check-floorplan-selftest: turned macro and M7 wire caught"; \
	else \
	    echo "check-floorplan-selftest: turned macro or M7 wire missed"; exit 1; \
	fi
