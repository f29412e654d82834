# Sign-off settings shared by both speed grades of the scrubbird block
design = "design.json"
patience = 3

# The final layout's folder; a run on a saved copy gives -D final=FOLDER
[vars]
final = "build/flow/final"
synth = "build/synth/scrubbird.v"
base = "build/base_1_1/src/build/flow/final"

[files]
synth = "$synth"
def = "$final/scrubbird.def"
gds = "$final/scrubbird.gds"

# Footprint of release 1.2, which is release 1.1's, rebuilt from its commit
# Each later layout takes release 1.2's place on the die, so its ports, pin shapes, pin order and
# outline stay as they are.
[frozen]
start = "$base/scrubbird.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/scrubbird_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrubbird_shift.sdc"]

# Power from the steady part of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Crossings by scheme
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin reaches only two-flop reset synchronizers: rst_n the core's and the APB side's copy for the status handshake, apb_presetn the APB side's"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before the clocks start and held through each test"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each pin drives its domain's synchronous resets and closes its port handshakes; the pins change only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.load_acknowledge", "u_apb.snapshot_request", "u_child_a.u_ingress.link_up", "u_child_b.u_ingress.link_up", "u_uplink.link_up", "u_config.load_request", "u_config.loaded", "u_status.snapshot_acknowledge"]
reason = "handshake and link levels, each through a two-flop sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage2"]
reason = "the APB reset, through a two-flop sync_bit, holds off the configuration request until the APB registers have reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.offer"]
reason = "the configuration offer is held while the synchronized acknowledge loads the running copy"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
reason = "the counter snapshot is held while the synchronized acknowledge loads the APB copy"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_offer"]
reason = "the clear mask is held while the synchronized request loads it in the core"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "no register field sits at these write-data bits, and registers are addressed by word"
