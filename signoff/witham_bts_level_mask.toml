include = "signoff/witham_bts.limits.toml"

# Release 1.1, the occupied-level mask, as an ECO on release 1.0's layout.
# The design is the patched copy that eco/eco.mk builds (make eco-source),
# whose design.json names its files from the project's root.
design = "build/eco/source/design.json"

# The ECO's own build. The synthesized netlist, against which equiv proves
# the final netlist, is the patched copy's synthesis of the changed modules
# with 1.0's synthesis of the others (eco/merge_netlist.py), and rtl compares
# the final netlist with the patched RTL itself.
[files]
synth = "build/witham_bts_eco/synth/witham_bts.v"
odb = "build/witham_bts_eco/final/witham_bts.odb"
gds = "build/witham_bts_eco/final/witham_bts.gds"

# Release 1.0's final database keeps its pins, outline, placement and clock
# tree. The patch replaces the AND gates that cleared bits 79:64 of a reply
# with the multiplexers of the mask, so those 16 cells are removed.
[frozen]
start = "build/witham_bts/final/witham_bts.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_output_register/_529_", "u_output_register/_530_", "u_output_register/_531_", "u_output_register/_532_",
  "u_output_register/_533_", "u_output_register/_534_", "u_output_register/_535_", "u_output_register/_537_",
  "u_output_register/_538_", "u_output_register/_539_", "u_output_register/_540_", "u_output_register/_541_",
  "u_output_register/_542_", "u_output_register/_543_", "u_output_register/_544_", "u_output_register/_545_",
]
reason = "the patch removes the 16 AND gates that cleared bits 79:64 of a status reply; their multiplexers replace them"

# ECO targets. The patch copies 117 cells and the fanout repair adds 64
# buffers (run E4), so 181 cells are expected; 250 leaves room for antenna
# diodes and hold buffers. No cell of 1.0 may move.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

# Slack at least 0 and no worse than 1.0's (run S10: setup +0.096 ns, hold
# +0.025 ns) by more than 10 ps of setup and 5 ps of hold. The patch changes
# no path among 1.0's worst, and the changed nets move other paths only by
# the load of one buffer input.
[[goal]]
figure = "setup_slack_ns"
min = 0.086

[[goal]]
figure = "hold_slack_ns"
min = 0.020

# The kit's own views; the flow platform's copy of the single-port Liberty
# limits A_DOUT to a load that no capture flop meets.
#
# The simulation models are the project's, from the patched copy. The kit's
# two-port model returns the old word when a read meets a write of the same
# address, which its datasheet leaves undefined, and the mutants check
# simulates the RTL without the wrapper's collision assertion. These models
# return a wrong word and flag such a read, and flag a write-through on the
# single-port memories, which the block never issues.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/eco/source/tb/sram_sp_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco/source/tb/sram_tp_512x32_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/witham_bts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/witham_bts_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin; both of its edges pass the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the synchronizer, so that the tester controls reset directly"

# The kit's extra rule set is left out, as a release run leaves it out over
# 10,000 cells. On this die its parts run on one core each: on run S5's
# layout the largest took 2 h 10 min and the latch-up part had not ended at
# the 180-minute limit, against 20 to 40 minutes for the main rules.
[decks]
extra_rules = false
