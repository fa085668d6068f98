# Sign-off configuration of the tile; limits come from the specification's locked file
include = "signoff/douse_tile.limits.toml"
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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the back end; functional mode holds both scan controls low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted from outside at any time and synchronized in its own domain"

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
