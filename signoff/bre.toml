include = "signoff/bre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
