include = ["signoff/bre.limits.toml", "signoff/bre-eco-$eco.toml"]
design = "eco/design.json"

# The ECO revision is judged one stage at a time, each against the database
# it started from, with its files and frozen table in its own part:
# -D eco=rounding for the rounding stage, the default for the overflow stage.
[vars]
run = "build/flow"
eco = "overflow"

# GOALS
# Each stage adds, removes or moves at most 300 instances, and the sustained
# burst run shows both changes.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_moved"
max = 300

[[goal]]
figure = "bench_rounding_changed"
min = 1

[[goal]]
figure = "bench_overflow_flagged"
min = 1

# POWER
# The chip feeds the block at both ends of every met5 strap on the east and
# west edges. Points written by scripts/power_sources.tcl from the power
# stage's database.
[power]
sources.VPWR = [
    ["met5", 0.800, 2241.280],
    ["met5", 3140.200, 2241.280],
    ["met5", 0.800, 2214.080],
    ["met5", 3140.200, 2214.080],
    ["met5", 0.800, 2186.880],
    ["met5", 3140.200, 2186.880],
    ["met5", 0.800, 2159.680],
    ["met5", 3140.200, 2159.680],
    ["met5", 0.800, 2132.480],
    ["met5", 3140.200, 2132.480],
    ["met5", 0.800, 2105.280],
    ["met5", 3140.200, 2105.280],
    ["met5", 0.800, 2078.080],
    ["met5", 3140.200, 2078.080],
    ["met5", 0.800, 2050.880],
    ["met5", 3140.200, 2050.880],
    ["met5", 0.800, 2023.680],
    ["met5", 3140.200, 2023.680],
    ["met5", 0.800, 1996.480],
    ["met5", 3140.200, 1996.480],
    ["met5", 0.800, 1969.280],
    ["met5", 3140.200, 1969.280],
    ["met5", 0.800, 1942.080],
    ["met5", 3140.200, 1942.080],
    ["met5", 0.800, 1914.880],
    ["met5", 3140.200, 1914.880],
    ["met5", 0.800, 1887.680],
    ["met5", 3140.200, 1887.680],
    ["met5", 0.800, 1860.480],
    ["met5", 3140.200, 1860.480],
    ["met5", 0.800, 1833.280],
    ["met5", 3140.200, 1833.280],
    ["met5", 0.800, 1806.080],
    ["met5", 3140.200, 1806.080],
    ["met5", 0.800, 1778.880],
    ["met5", 3140.200, 1778.880],
    ["met5", 0.800, 1751.680],
    ["met5", 3140.200, 1751.680],
    ["met5", 0.800, 1724.480],
    ["met5", 3140.200, 1724.480],
    ["met5", 0.800, 1697.280],
    ["met5", 3140.200, 1697.280],
    ["met5", 0.800, 1670.080],
    ["met5", 3140.200, 1670.080],
    ["met5", 0.800, 1642.880],
    ["met5", 3140.200, 1642.880],
    ["met5", 0.800, 1615.680],
    ["met5", 3140.200, 1615.680],
    ["met5", 0.800, 1588.480],
    ["met5", 3140.200, 1588.480],
    ["met5", 0.800, 1561.280],
    ["met5", 3140.200, 1561.280],
    ["met5", 0.800, 1534.080],
    ["met5", 3140.200, 1534.080],
    ["met5", 0.800, 1506.880],
    ["met5", 3140.200, 1506.880],
    ["met5", 0.800, 1479.680],
    ["met5", 3140.200, 1479.680],
    ["met5", 0.800, 1452.480],
    ["met5", 3140.200, 1452.480],
    ["met5", 0.800, 1425.280],
    ["met5", 3140.200, 1425.280],
    ["met5", 0.800, 1398.080],
    ["met5", 3140.200, 1398.080],
    ["met5", 0.800, 1370.880],
    ["met5", 3140.200, 1370.880],
    ["met5", 0.800, 1343.680],
    ["met5", 3140.200, 1343.680],
    ["met5", 0.800, 1316.480],
    ["met5", 3140.200, 1316.480],
    ["met5", 0.800, 1289.280],
    ["met5", 3140.200, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 3140.200, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 3140.200, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 3140.200, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 3140.200, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 3140.200, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 3140.200, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 3140.200, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 3140.200, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 3140.200, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 3140.200, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 3140.200, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 3140.200, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 3140.200, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 3140.200, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 3140.200, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 3140.200, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 3140.200, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 3140.200, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 3140.200, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 3140.200, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 3140.200, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 3140.200, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 3140.200, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 3140.200, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 3140.200, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 3140.200, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 3140.200, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 3140.200, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 3140.200, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 3140.200, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 3140.200, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 3140.200, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 3140.200, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 3140.200, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 3140.200, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 3140.200, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 3140.200, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 3140.200, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 3140.200, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 3140.200, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 3140.200, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 3140.200, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 3140.200, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 3140.200, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 3140.200, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 3140.200, 38.080],
]
sources.VGND = [
    ["met5", 0.800, 2227.680],
    ["met5", 3140.200, 2227.680],
    ["met5", 0.800, 2200.480],
    ["met5", 3140.200, 2200.480],
    ["met5", 0.800, 2173.280],
    ["met5", 3140.200, 2173.280],
    ["met5", 0.800, 2146.080],
    ["met5", 3140.200, 2146.080],
    ["met5", 0.800, 2118.880],
    ["met5", 3140.200, 2118.880],
    ["met5", 0.800, 2091.680],
    ["met5", 3140.200, 2091.680],
    ["met5", 0.800, 2064.480],
    ["met5", 3140.200, 2064.480],
    ["met5", 0.800, 2037.280],
    ["met5", 3140.200, 2037.280],
    ["met5", 0.800, 2010.080],
    ["met5", 3140.200, 2010.080],
    ["met5", 0.800, 1982.880],
    ["met5", 3140.200, 1982.880],
    ["met5", 0.800, 1955.680],
    ["met5", 3140.200, 1955.680],
    ["met5", 0.800, 1928.480],
    ["met5", 3140.200, 1928.480],
    ["met5", 0.800, 1901.280],
    ["met5", 3140.200, 1901.280],
    ["met5", 0.800, 1874.080],
    ["met5", 3140.200, 1874.080],
    ["met5", 0.800, 1846.880],
    ["met5", 3140.200, 1846.880],
    ["met5", 0.800, 1819.680],
    ["met5", 3140.200, 1819.680],
    ["met5", 0.800, 1792.480],
    ["met5", 3140.200, 1792.480],
    ["met5", 0.800, 1765.280],
    ["met5", 3140.200, 1765.280],
    ["met5", 0.800, 1738.080],
    ["met5", 3140.200, 1738.080],
    ["met5", 0.800, 1710.880],
    ["met5", 3140.200, 1710.880],
    ["met5", 0.800, 1683.680],
    ["met5", 3140.200, 1683.680],
    ["met5", 0.800, 1656.480],
    ["met5", 3140.200, 1656.480],
    ["met5", 0.800, 1629.280],
    ["met5", 3140.200, 1629.280],
    ["met5", 0.800, 1602.080],
    ["met5", 3140.200, 1602.080],
    ["met5", 0.800, 1574.880],
    ["met5", 3140.200, 1574.880],
    ["met5", 0.800, 1547.680],
    ["met5", 3140.200, 1547.680],
    ["met5", 0.800, 1520.480],
    ["met5", 3140.200, 1520.480],
    ["met5", 0.800, 1493.280],
    ["met5", 3140.200, 1493.280],
    ["met5", 0.800, 1466.080],
    ["met5", 3140.200, 1466.080],
    ["met5", 0.800, 1438.880],
    ["met5", 3140.200, 1438.880],
    ["met5", 0.800, 1411.680],
    ["met5", 3140.200, 1411.680],
    ["met5", 0.800, 1384.480],
    ["met5", 3140.200, 1384.480],
    ["met5", 0.800, 1357.280],
    ["met5", 3140.200, 1357.280],
    ["met5", 0.800, 1330.080],
    ["met5", 3140.200, 1330.080],
    ["met5", 0.800, 1302.880],
    ["met5", 3140.200, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 3140.200, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 3140.200, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 3140.200, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 3140.200, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 3140.200, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 3140.200, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 3140.200, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 3140.200, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 3140.200, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 3140.200, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 3140.200, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 3140.200, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 3140.200, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 3140.200, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 3140.200, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 3140.200, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 3140.200, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 3140.200, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 3140.200, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 3140.200, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 3140.200, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 3140.200, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 3140.200, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 3140.200, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 3140.200, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 3140.200, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 3140.200, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 3140.200, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 3140.200, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 3140.200, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 3140.200, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 3140.200, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 3140.200, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 3140.200, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 3140.200, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 3140.200, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 3140.200, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 3140.200, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 3140.200, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 3140.200, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 3140.200, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 3140.200, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 3140.200, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 3140.200, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 3140.200, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 3140.200, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 3140.200, 24.480],
]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$run/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"     # run-time copy with gate areas on the inputs

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$run/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
to = ["u_ring_bridge.u_req_sync*"]
stages = 4
reason = "request toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack"]
to = ["u_ring_node.u_ack_sync*"]
stages = 3
reason = "acknowledge toggle into the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_read", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "request fields held from the REQ toggle until the next request, taken after the four-stage REQ synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.rsp_rdata"]
reason = "response held from the ACK toggle until the next request, taken after the three-stage ACK synchronizer"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_node.u_core_reset_sync*"]
reason = "core reset seen in the ring domain as RING_STATUS.CORE_RST"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_bridge.u_ring_reset_sync*"]
reason = "ring reset seen in the core domain, which holds ACK at the synchronized REQ"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, released through two-stage synchronizers in their own domains"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/bre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/bre.sdc"]

# SRAM PINS
[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*"]
reason = "the SRAM Liberty limits address and mask slews to 0.04 ns, which no cell meets; the SDC holds every pin to 1.0 ns"
