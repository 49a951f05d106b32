# ============================================================================
# hoorn_tag_narrow.toml  Sign-off configuration of the narrow top revision
# ============================================================================

# The narrow top is the wide top's netlist placed, buffered and routed again
# in the narrower outline, so it is held to the same limits. Its supply
# bumps are written by flow/hoorn_tag_narrow/bumps.tcl at the floorplan and
# committed; the rebuilt check below holds the copy to the flow's.
include = ["signoff/hoorn_tag.limits.toml", "signoff/hoorn_tag_narrow.bumps.toml"]
design  = "designs/hoorn_tag.json"

# The build folder, for a build outside the checkout (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/hoorn_tag/synth.v"
odb   = "$build/hoorn_tag_narrow/final.odb"
gds   = "$build/hoorn_tag_narrow/final.gds"

# ----------------------------------------------------------------------------
# Frozen netlist and outline goal
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/hoorn_tag/final.odb"
keep   = ["logic", "pin_order"]
except = ["*_reg", "scan_out[*]"]
reason = "the narrow revision is the wide revision's netlist placed again: only sizes and buffers may differ, and every pin keeps its edge and order. Its scan chains are stitched again by location, so the scan input of most registers differs (6,308 of 6,679 on the routed database) and so does the last register of each of the top's nine chains at its scan_out port, and these are excepted; a comparison of every other register input with the wide database found only sizes and one renamed tie cell (runs/hoorn_tag_narrow_route_1.rst)"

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
