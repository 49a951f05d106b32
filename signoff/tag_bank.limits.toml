# Hoorn-TAG tag bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Static drop judged at the specification corner, SS 0.63 V 100 C
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Partition outline at RTL freeze: 97.254 x 70.200 um, 52% starting
# utilization with its four macros counted, 1.4:1 core
[[goal]]
figure = "die_area_um2"
max = 6828.0
