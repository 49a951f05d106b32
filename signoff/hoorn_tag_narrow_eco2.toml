# ============================================================================
# hoorn_tag_narrow_eco2.toml  Sign-off of functional ECO 2 on the narrow revision
# ============================================================================

# The narrow revision's released layout with the bridge's answer to a read of
# STATUS during the walk and its outputs during a fabric reset
# (doc/interface.rst, sections 4.4 and 5.4), and with one more VSS and VDD
# M5 strap over each stack of miss-list macros (doc/plan.rst, section 7).
# The patched RTL is the design, and its synthesized netlist the reference
# for equivalence.
include = ["signoff/hoorn_tag.limits.toml", "signoff/hoorn_tag_narrow.bumps.toml"]
design  = "designs/hoorn_tag_eco2.json"

# The build folder, for a build outside the checkout (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/hoorn_tag_eco2/synth.v"
odb   = "$build/hoorn_tag_narrow_eco2/final.odb"
gds   = "$build/hoorn_tag_narrow_eco2/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout and ECO targets
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/hoorn_tag_narrow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the ECO removes, as the plan stage's
# reports/eco2_before_removed.txt lists them, written in by
# scripts/eco_frozen.py. The 37 registers and two port buffers that the ECO
# rewires keep their places and clocks, so no kept item changes for them.
except = [
          "_55988_",
          "_56040_",
          "_56041_",
          "_56042_",
          "_56061_",
          "_56062_",
          "_56063_",
          "_56065_",
          "_56066_",
          "_56067_",
          "_56356_",
          "_56357_",
          "_56358_",
          "_56401_",
          "_56402_",
          "_56403_",
          "_56404_",
          "_56427_",
          "_56428_",
          "_56429_",
          "_56430_",
          "_56431_",
          "_56432_",
          "_56433_",
          "_60179_",
          "_60183_",
          "_60184_",
          "_60185_",
          "_60186_",
          "_60187_",
          "_60188_",
          "_60189_",
          "_60190_",
          "_60191_",
          "_60192_",
          "_60193_",
          "_60194_",
          "_60196_",
          "_60197_",
          "_60198_",
          "_60199_",
          "_60200_",
          "_60201_",
          "_60203_",
          "_60204_",
          "_60205_",
          "_60206_",
          "_60207_",
          "_60208_",
          "_60209_",
          "_60210_",
          "_60211_",
          "_60212_",
          "_60213_",
          "_60214_",
          "_60215_",
          "_60216_",
          "_60218_",
          "_60219_",
          "_60220_",
          "_60221_",
          "_60222_",
          "_60223_",
          "_60225_",
          "_60226_",
          "_60227_",
          "_60228_",
          "_60229_",
          "_60230_",
          "_60231_",
          "_60232_",
          "_60233_",
          "_60234_",
          "_60235_",
          "_60236_",
          "_60237_",
          "_60238_",
          "_60239_",
          "_60240_",
          "_60241_",
          "_60242_",
          "_60243_",
          "_60244_",
          "_60245_",
          "_60246_",
          "_60247_",
          "_60248_",
          "place3967",
          "place3968"
]
reason = "ECO 2 (plan.rst, section 6.9) connects the D pins of the 37 registers whose next state the patches change, and the inputs of the port buffers of ahb_hreadyout and ahb_hresp, to their cones from the patched netlist, and removes the gates of the old cones that then drive nothing. The new gates are placed only where filler cells stood or the removed gates were, with every other cell locked, and no clock-tree cell or sink changes. The ECO also adds one VSS and one VDD M5 strap over each stack of miss-list macros (flow/hoorn_tag_narrow_eco2/grid.tcl) and routes again the signal nets that had M5 wires there, which changes no kept item"

# Figures derived before the run (plan.rst, section 6.9): no old cell moves,
# and the cells added are the 185 gates of the new cones (cones.tcl). The
# old gates that drive nothing once the registers and port buffers are
# rewired, and the nets that may be routed again, come from the plan stage
# on the released database, which scripts/eco_frozen.py writes in here as
# cells_removed and nets_rerouted goals once it has run.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 185

[[goal]]
figure = "cells_removed"
max    = 89

[[goal]]
figure = "nets_rerouted"
max    = 1221

# Narrow die 243.486 x 160.650 um
[[goal]]
figure = "die_area_um2"
max    = 39117.0

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "tag_bank"
lef  = "$build/tag_bank/views/tag_bank.lef"
gds  = "$build/tag_bank/final.gds"
lib  = { slow = "$build/tag_bank/views/tag_bank_slow.lib", fast = "$build/tag_bank/views/tag_bank_fast.lib", typical = "$build/tag_bank/views/tag_bank_typical.lib" }

[[rebuilt]]
committed = "signoff/hoorn_tag_narrow.bumps.toml"
built     = "$build/hoorn_tag_narrow/power_sources.toml"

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
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "ahb_bridge"
text   = ["default: begin"]
reason = "the state register holds one of seven codes from reset on; code 7 is only a recovery arm that no input sequence reaches"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells a transfer from IDLE or BUSY; SEQ is served as NONSEQ and BUSY as IDLE (doc/interface.rst, section 4.1)"

# ----------------------------------------------------------------------------
# Clock-domain and reset crossings
# ----------------------------------------------------------------------------
# Registers go by their names in the synthesized netlist, which takes them
# from the nets they drive: u_bridge.u_ack_sync.d_reg is the acknowledge
# flop of u_regs, and u_bridge.xfer_rdata and u_bridge.xfer_error are the
# reply registers of u_regs.

# Reset pins. The test_mode mux takes each pin around its synchronizer into
# the close and reset flops; test_mode is 0 in functional mode, so these
# paths carry nothing there.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fabric_n"]
to     = ["core_close_reg", "core_reset_reg", "fabric_close_reg", "fabric_reset_reg"]
modes  = ["func"]
reason = "bypass of the reset synchronizers for shift mode, selected only while test_mode is 1"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock (doc/interface.rst, section 5.1)"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
to     = ["fabric_close_reg", "fabric_reset_reg"]
modes  = ["func"]
reason = "test_mode is static: 0 in functional mode, 1 in shift mode, never changed while a clock runs"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req_q_reg"]
reason = "four-phase request of the bridge into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.u_ack_sync.d_reg"]
reason = "four-phase acknowledge of the registers into the bridge's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_busy_reg"]
reason = "core busy level into the bridge's two-flop synchronizer; the bridge answers ERROR while it is high"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr[*]_reg", "u_bridge.held_write_reg", "u_bridge.held_wdata[*]_reg"]
reason = "held request, loaded only while request and acknowledge are both low and taken by the core only under its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.xfer_rdata[*]_reg", "u_bridge.xfer_error_reg"]
reason = "held reply, loaded by the core before it raises the acknowledge and taken by the bridge only under its synchronized acknowledge"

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
