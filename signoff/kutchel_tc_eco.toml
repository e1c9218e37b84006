# Kutchel-TC ECO revision
include = "signoff/kutchel_tc.limits.toml"
name = "kutchel_tc_eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/kutchel_tc.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset from outside, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly, bypassing the synchronizer"

[[allow]]
what = "unread_input"
names = ["ptp_time[48]", "ptp_time[49]", "ptp_time[50]", "ptp_time[51]", "ptp_time[52]", "ptp_time[53]", "ptp_time[54]", "ptp_time[55]", "ptp_time[56]", "ptp_time[57]", "ptp_time[58]", "ptp_time[59]", "ptp_time[60]", "ptp_time[61]", "ptp_time[62]", "ptp_time[63]"]
reason = "the block keeps the low 48 bits of the time bus (2^32 ns), since every residence time is a difference of two samples far shorter than that"

[decks]
extra_rules = false

# the ECO was made on the routed base design in the metal layers alone: its cells, fill, SRAMs, pins, outline
# and clock tree stay
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a functional ECO after netlist freeze, made from the base layout's spare cells so that the next stepping reuses the base-layer masks"

# disturbance of the ECO against the base layout, for both changes together: a metal-only change adds,
# resizes, removes and moves no cell
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0
