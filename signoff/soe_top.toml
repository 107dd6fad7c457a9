include = "signoff/soe_top.limits.toml"
design = "design.json"

[files]
synth = "build/soe_top/1_synth.v"
def = "build/soe_top/6_final.def"
gds = "build/soe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soe_top_shift.sdc"]

# scan ports hold still in the functional mode; 10% outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "soe_lane"
lef = "build/soe_lane/soe_lane.lef"
gds = "build/soe_lane/6_final.gds"
lib = { slow = "build/soe_lane/soe_lane_slow.lib", typical = "build/soe_lane/soe_lane_typical.lib", fast = "build/soe_lane/soe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.port_reset.stages"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]"]
to = ["u_reg_port.ack_reset.stages"]
modes = ["func"]
reason = "core reset into reg_clk for the clear of reg_ack, asserted asynchronously and released through its reset synchronizer"

# The logic behind each reset synchronizer has synchronous resets. A reset's
# assertion reaches it through the synchronizer's asynchronous clear, as
# the specification intends, and its release comes two edges later.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "assertion passes the reset synchronizer's asynchronous clear by design; release is synchronous to each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "request and acknowledge of the register handshake, each through two flip-flops in the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stages[1]", "u_reg_port.port_reset.stages[1]"]
reason = "each domain sees the other's synchronized reset through two flip-flops, for both edges"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_pin", "u_reg_port.write_data_pin", "u_reg_port.address_pin"]
to = ["u_reg_port.access_write", "u_reg_port.access_data", "u_reg_port.access_address"]
reason = "held from the request until its acknowledge; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "held from the acknowledge until the next request; the register side loads them on the synchronized acknowledge"
