patience = 3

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_port.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_addr", "u_cfg_port.hold_wdata", "u_cfg_port.hold_we"]
reason = "access fields held still in cfg_clk registers while the request level is up; the clk side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_hold"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data held still in a clk register while the acknowledge level is up; the cfg_clk side loads it only after the synchronized acknowledge"

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port ignores the byte address bits, and no register has write bits above bit 9"

# DECKS
# The extra rules run on one core for over an hour at this size, and a release of over 10,000 cells leaves them out.
[decks]
extra_rules = false
