# Sign-off configuration of the tile; limits come from the specification's locked file
include = ["signoff/douse_tile.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan shift times the functional ports against scan_clk with the functional budgets
[[timing.port]]
name = ["noc_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["link_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axi_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan chain ends: half the core period outside the tile, in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the back end; functional mode holds both scan controls low"

# scan lockup latch between the AXI and core parts of chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch on the AXI clock where scan chain 7 passes from the AXI flops to the core flops; it holds the shifted bit for half a cycle against the skew between the two trees"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted from outside at any time and synchronized in its own domain"

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# coverage
[[coverage.exclude]]
module = "axi_slave"
text = ["default: state_next = RELEASE;"]
reason = "state_q resets to RELEASE and only ever loads one of the five named states, so the three spare codes of its 3-bit encoding never occur"

[[coverage.exclude]]
module = "mbist"
text = ["else if (bist_start | bist_active) bist_active", "else if (bist_start | bist_active) bist_done"]
reason = "mbist is clocked through bist_gate, whose enable is the reset, the start or BIST active, so with scan_en low these registers never see an edge in which the hold arm would run"
