include = "signoff/witham_bts.limits.toml"
design = "design.json"

[files]
synth = "build/witham_bts/synth/witham_bts.v"
odb = "build/witham_bts/final/witham_bts.odb"
gds = "build/witham_bts/final/witham_bts.gds"

# The kit's own views; the flow platform's copy of the single-port Liberty
# limits A_DOUT to a load that no capture flop meets.
#
# The simulation models are the project's. The kit's two-port model returns
# the old word when a read meets a write of the same address, which its
# datasheet leaves undefined, and the mutants check simulates the RTL
# without the wrapper's collision assertion. These models return a wrong word
# and flag such a read, and flag a write-through on the single-port
# memories, which the block never issues.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/sram_sp_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_tp_512x32_model.sv"]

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
