# ============================================================================
# scan_shift.mk  Gate-level scan shift simulation of every chain
# ============================================================================

SHIFT_DIR           = $(BUILD)/checks
SCAN_SHIFT_TIMEOUT ?= 1200

.PHONY: $(LEVELS:%=check-scan-shift-%) check-scan-shift-selftest

# ----------------------------------------------------------------------------
# Shift mode by level
# ----------------------------------------------------------------------------

# Shift holds scan_en and test_mode high and the resets released, with
# every other input low and both clocks on the same 10 ns edges. A level
# that places hardened blocks simulates their netlists too.
shift_clocks_tag_bank   = clk_core
shift_high_tag_bank     = scan_en test_mode
shift_blocks_tag_bank   =
shift_clocks_hoorn_tag  = clk_core clk_fabric
shift_high_hoorn_tag    = scan_en test_mode rst_core_n rst_fabric_n
shift_blocks_hoorn_tag  = tag_bank

# The narrow revision is the same top module in another outline
shift_clocks_hoorn_tag_narrow = $(shift_clocks_hoorn_tag)
shift_high_hoorn_tag_narrow   = $(shift_high_hoorn_tag)
shift_blocks_hoorn_tag_narrow = $(shift_blocks_hoorn_tag)
shift_module_hoorn_tag_narrow = hoorn_tag

# ----------------------------------------------------------------------------
# Chains of a level
# ----------------------------------------------------------------------------

# Another stage can be given with SCAN_DB_STAGE (final, for example), or
# another database of the level with SCAN_DB and of its hardened block with
# SCAN_PARTITION_DB. The chain reports are read from each level's reports
# folder either way.
SCAN_DB_STAGE ?= scan
SHIFT_NETLIST = $(OPENROAD) -no_splash -threads 1 -exit scripts/scan_shift_netlist.tcl

$(LEVELS:%=check-scan-shift-%): check-scan-shift-%:
	@mkdir -p $(SHIFT_DIR)/scan_shift_$*
	@work=$(SHIFT_DIR)/scan_shift_$*; \
	SCAN_DB=$(or $(SCAN_DB),$(BUILD)/$*/$(SCAN_DB_STAGE).odb) NETLIST=$$work/$*.v CHAIN_MAP=$$work/chain_map.txt \
	    $(SHIFT_NETLIST) > $$work/netlist_$*.log 2>&1 \
	    || { grep -E '^FAIL|ERROR' $$work/netlist_$*.log; echo "FAIL scan_shift  no netlist of $*"; exit 1; }; \
	netlists=$$work/$*.v; \
	blocks=; \
	for block in $(shift_blocks_$*); do \
	    SCAN_DB=$(or $(SCAN_PARTITION_DB),$(BUILD)/$$block/$(SCAN_DB_STAGE).odb) NETLIST=$$work/$$block.v \
	    CHAIN_MAP=$$work/chain_map_$$block.txt $(SHIFT_NETLIST) > $$work/netlist_$$block.log 2>&1 \
	        || { grep -E '^FAIL|ERROR' $$work/netlist_$$block.log; echo "FAIL scan_shift  no netlist of $$block"; exit 1; }; \
	    netlists="$$netlists $$work/$$block.v"; \
	    blocks="$$blocks --partition-chains $$block=$(BUILD)/$$block/reports/scan_chains.txt"; \
	done; \
	python3 scripts/scan_shift.py --top $(or $(shift_module_$*),$*) --netlist $$netlists --chains $(BUILD)/$*/reports/scan_chains.txt \
	    --chain-map $$work/chain_map.txt $$blocks --clocks "$(shift_clocks_$*)" --high "$(shift_high_$*)" \
	    --model rtl/models/fakeregfile_128x64.v --timeout $(SCAN_SHIFT_TIMEOUT) --work $$work

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Chain 0 must pass behind its deep clock branch, chain 1 must measure five
# flops where its report lists six, chain 2, cut at c2, must read unknown,
# and chain 3 must not start at the flop that its report names
SHIFT_CASE := tests/cases/scan_short_chain

check-scan-shift-selftest:
	@mkdir -p $(SHIFT_DIR)
	@log=$(SHIFT_DIR)/scan_shift_selftest.log; \
	python3 scripts/scan_shift.py --top scan_short_chain --netlist $(SHIFT_CASE)/scan_short_chain.v \
	    --chains $(SHIFT_CASE)/scan_chains.txt --clocks clk_core --high "scan_en test_mode" \
	    --work $(SHIFT_DIR)/scan_shift_selftest > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ] && grep -qE '^PASS chain 0 ' $$log \
	        && grep -qE '^FAIL chain 1 +length +5 +report +6 ' $$log \
	        && grep -qE '^FAIL chain 2 .*scan_out unknown' $$log \
	        && grep -qE '^FAIL chain 3 .*first flop d1 ' $$log; then \
	    echo "check-scan-shift-selftest: bypassed flop, cut chain and wrong first flop caught"; \
	else \
	    echo "check-scan-shift-selftest: bypassed flop, cut chain or wrong first flop missed"; exit 1; \
	fi
