# ============================================================================
# pin_lists.mk  Pin lists of both top revisions compared
# ============================================================================

PIN_LIST_DIR   = $(BUILD)/checks/pin_lists
PIN_LIST_RUN   = $(OPENROAD) -no_splash -threads 1 -exit scripts/pin_list.tcl
PIN_WIDE_DB   ?= $(BUILD)/hoorn_tag/final.odb
PIN_NARROW_DB ?= $(BUILD)/hoorn_tag_narrow/final.odb

# Wide die width less the narrow one, 270.540 - 243.486 um
PIN_STRIP ?= 27.054

.PHONY: check-pin-lists check-pin-lists-selftest

# ----------------------------------------------------------------------------
# Both revisions
# ----------------------------------------------------------------------------

check-pin-lists:
	@mkdir -p $(PIN_LIST_DIR)
	@rm -f $(PIN_LIST_DIR)/compare.txt
	@for entry in hoorn_tag=$(PIN_WIDE_DB) hoorn_tag_narrow=$(PIN_NARROW_DB); do \
	    revision=$${entry%%=*}; \
	    database=$${entry#*=}; \
	    list=$(PIN_LIST_DIR)/$$revision.pins.txt; \
	    rm -f $$list; \
	    if [ ! -f $$database ]; then \
	        echo "FAIL pin_lists: no database $$database"; exit 1; \
	    fi; \
	    DESIGN_DB=$$database PIN_LIST=$$list $(PIN_LIST_RUN) > $(PIN_LIST_DIR)/$$revision.log 2>&1; \
	    status=$$?; \
	    grep -E '^(FAIL|pin_list)|ERROR' $(PIN_LIST_DIR)/$$revision.log; \
	    if [ $$status -ne 0 ] || [ ! -s $$list ]; then \
	        echo "FAIL pin_lists: no pin list of $$database, see $(PIN_LIST_DIR)/$$revision.log"; exit 1; \
	    fi; \
	done
	@python3 scripts/compare_pin_lists.py $(PIN_LIST_DIR)/hoorn_tag.pins.txt \
	    $(PIN_LIST_DIR)/hoorn_tag_narrow.pins.txt --strip $(PIN_STRIP) --report $(PIN_LIST_DIR)/compare.txt

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The good pair must pass. Every narrow list in faults.txt must fail with
# the reason given there and the number of pins given there, so that a
# fault is caught for its own reason and flags no other pin.
PIN_CASE := tests/cases/pin_lists

check-pin-lists-selftest:
	@mkdir -p $(PIN_LIST_DIR)/selftest
	@missed=0; \
	log=$(PIN_LIST_DIR)/selftest/narrow_good.log; \
	python3 scripts/compare_pin_lists.py $(PIN_CASE)/wide.pins.txt $(PIN_CASE)/narrow_good.pins.txt \
	    --strip 27.054 > $$log 2>&1; \
	status=$$?; \
	tail -n 1 $$log; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^PASS pin_lists'; then \
	    echo "check-pin-lists-selftest: good pair passed"; \
	else \
	    echo "check-pin-lists-selftest: good pair failed"; missed=$$((missed + 1)); \
	fi; \
	while read -r list count reason; do \
	    case "$$list" in ''|'#'*) continue ;; esac; \
	    log=$(PIN_LIST_DIR)/selftest/$${list%.pins.txt}.log; \
	    python3 scripts/compare_pin_lists.py $(PIN_CASE)/wide.pins.txt $(PIN_CASE)/$$list \
	        --strip 27.054 < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    grep '^FAIL' $$log; \
	    if [ $$status -eq 1 ] && grep -qE "$$reason" $$log \
	            && tail -n 1 $$log | grep -q "^FAIL pin_lists: $$count of "; then \
	        echo "check-pin-lists-selftest: $$list caught"; \
	    else \
	        echo "check-pin-lists-selftest: $$list missed"; missed=$$((missed + 1)); \
	    fi; \
	done < $(PIN_CASE)/faults.txt; \
	[ $$missed -eq 0 ]
