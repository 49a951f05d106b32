# ============================================================================
# tag_bank.toml  Sign-off configuration of the tag bank partition
# ============================================================================

include = "signoff/tag_bank.limits.toml"
design  = "designs/tag_bank.json"

[files]
synth = "build/tag_bank/synth.v"
odb   = "build/tag_bank/final.odb"
gds   = "build/tag_bank/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tag_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tag_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition (derived in doc/plan.rst)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# The design's bench is tb/tag_bank_tb.sv (designs/tag_bank.json). The top's
# bench cannot stand here as an extra bench, because an extra bench drives this
# design as its own dut and names no instance. It tests the four copies where
# they stand under signoff/hoorn_tag.toml, whose mutants and coverage include
# the partition's modules.
