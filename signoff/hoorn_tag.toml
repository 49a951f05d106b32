# ============================================================================
# hoorn_tag.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/hoorn_tag.limits.toml"
design  = "designs/hoorn_tag.json"

[files]
synth = "build/hoorn_tag/synth.v"
odb   = "build/hoorn_tag/final.odb"
gds   = "build/hoorn_tag/final.gds"

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "tag_bank"
lef  = "build/tag_bank/views/tag_bank.lef"
gds  = "build/tag_bank/final.gds"
lib  = { slow = "build/tag_bank/views/tag_bank_slow.lib", fast = "build/tag_bank/views/tag_bank_fast.lib", typical = "build/tag_bank/views/tag_bank_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hoorn_tag.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoorn_tag.shift.sdc"]

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Test ports in functional mode
# ----------------------------------------------------------------------------
# The functional SDC times scan ports as well, so that the flow repairs the
# shift paths together with the functional ones; the budget is the shift
# mode's 30% of 10 ns taken at the functional period (333 ps).

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
