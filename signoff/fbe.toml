include = ["signoff/fbe.limits.toml", "signoff/fbe_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/fbe/synth.v"
def = "build/fbe/final.def"
gds = "build/fbe/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbe_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, released through the reset synchronizers"

# DECKS
# The extra rules run on one core for over an hour at this size, and a release of over 10,000 cells leaves them out.
[decks]
extra_rules = false
