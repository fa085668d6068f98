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


# port bits that the formats leave unused
[[allow]]
what = "constant_output"
names = [
  "link_out_data[65]", "link_out_data[66]", "link_out_data[67]", "link_out_data[68]", "link_out_data[69]", "link_out_data[70]", "link_out_data[71]", "link_out_data[72]",
  "link_out_data[73]", "link_out_data[74]", "link_out_data[75]", "link_out_data[76]", "link_out_data[77]", "link_out_data[78]", "link_out_data[79]", "link_out_data[80]",
  "link_out_data[81]", "link_out_data[82]", "link_out_data[83]", "link_out_data[84]", "link_out_data[85]", "link_out_data[86]", "link_out_data[87]", "link_out_data[88]",
  "link_out_data[89]", "link_out_data[90]", "link_out_data[91]", "link_out_data[92]", "link_out_data[93]", "link_out_data[94]", "link_out_data[95]",
]
reason = "the link flit's bits above the 65-bit update are sent as 0 (interface specification, link)"

[[allow]]
what = "constant_output"
names = [
  "noc_out_data[74]", "noc_out_data[75]", "noc_out_data[76]", "noc_out_data[77]", "noc_out_data[78]", "noc_out_data[79]", "noc_out_data[80]", "noc_out_data[81]",
  "noc_out_data[82]", "noc_out_data[83]", "noc_out_data[84]", "noc_out_data[85]", "noc_out_data[86]", "noc_out_data[87]", "noc_out_data[88]", "noc_out_data[89]",
  "noc_out_data[90]", "noc_out_data[91]", "noc_out_data[92]", "noc_out_data[93]", "noc_out_data[94]", "noc_out_data[95]", "noc_out_data[96]", "noc_out_data[97]",
  "noc_out_data[98]", "noc_out_data[99]", "noc_out_data[100]", "noc_out_data[101]", "noc_out_data[102]", "noc_out_data[103]", "noc_out_data[104]", "noc_out_data[105]",
  "noc_out_data[106]", "noc_out_data[107]", "noc_out_data[108]", "noc_out_data[109]", "noc_out_data[110]", "noc_out_data[111]", "noc_out_data[112]", "noc_out_data[113]",
  "noc_out_data[114]", "noc_out_data[115]", "noc_out_data[116]", "noc_out_data[117]", "noc_out_data[118]", "noc_out_data[119]", "noc_out_data[120]", "noc_out_data[121]",
  "noc_out_data[122]", "noc_out_data[123]", "noc_out_data[124]", "noc_out_data[125]", "noc_out_data[126]", "noc_out_data[127]", "noc_out_data[128]", "noc_out_data[129]",
  "noc_out_data[130]", "noc_out_data[131]", "noc_out_data[132]", "noc_out_data[133]", "noc_out_data[134]", "noc_out_data[135]", "noc_out_data[136]", "noc_out_data[137]",
  "noc_out_data[138]", "noc_out_data[139]", "noc_out_data[140]", "noc_out_data[141]", "noc_out_data[142]", "noc_out_data[143]", "noc_out_data[144]", "noc_out_data[145]",
  "noc_out_data[146]", "noc_out_data[147]", "noc_out_data[148]", "noc_out_data[149]", "noc_out_data[150]", "noc_out_data[151]", "noc_out_data[152]", "noc_out_data[153]",
  "noc_out_data[154]", "noc_out_data[155]", "noc_out_data[156]", "noc_out_data[157]", "noc_out_data[158]", "noc_out_data[159]", "noc_out_data[160]", "noc_out_data[161]",
  "noc_out_data[162]", "noc_out_data[163]", "noc_out_data[164]", "noc_out_data[165]", "noc_out_data[166]", "noc_out_data[167]", "noc_out_data[168]", "noc_out_data[169]",
  "noc_out_data[170]", "noc_out_data[171]", "noc_out_data[172]", "noc_out_data[173]", "noc_out_data[174]", "noc_out_data[175]", "noc_out_data[176]", "noc_out_data[177]",
  "noc_out_data[178]", "noc_out_data[179]", "noc_out_data[180]", "noc_out_data[181]", "noc_out_data[182]", "noc_out_data[183]", "noc_out_data[184]", "noc_out_data[185]",
  "noc_out_data[186]", "noc_out_data[187]", "noc_out_data[188]", "noc_out_data[189]", "noc_out_data[190]", "noc_out_data[191]", "noc_out_data[192]", "noc_out_data[193]",
  "noc_out_data[194]", "noc_out_data[195]", "noc_out_data[196]", "noc_out_data[197]", "noc_out_data[198]", "noc_out_data[199]", "noc_out_data[200]", "noc_out_data[201]",
  "noc_out_data[202]", "noc_out_data[203]", "noc_out_data[204]", "noc_out_data[205]", "noc_out_data[206]", "noc_out_data[207]", "noc_out_data[208]", "noc_out_data[209]",
  "noc_out_data[210]", "noc_out_data[211]", "noc_out_data[212]", "noc_out_data[213]", "noc_out_data[214]", "noc_out_data[215]", "noc_out_data[216]", "noc_out_data[217]",
  "noc_out_data[218]", "noc_out_data[219]", "noc_out_data[220]", "noc_out_data[221]", "noc_out_data[222]", "noc_out_data[223]", "noc_out_data[224]", "noc_out_data[225]",
  "noc_out_data[226]", "noc_out_data[227]", "noc_out_data[228]", "noc_out_data[229]", "noc_out_data[230]", "noc_out_data[231]", "noc_out_data[232]", "noc_out_data[233]",
  "noc_out_data[234]", "noc_out_data[235]", "noc_out_data[254]",
]
reason = "result flit bits that no result type uses are 0, and no result type code sets bit 254 (interface specification, NoC results)"

[[allow]]
what = "constant_output"
names = [
  "s_axi_bresp[0]", "s_axi_rresp[0]",
]
reason = "responses are OKAY or SLVERR only, so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = [
  "link_in_data[65]", "link_in_data[66]", "link_in_data[67]", "link_in_data[68]", "link_in_data[69]", "link_in_data[70]", "link_in_data[71]", "link_in_data[72]",
  "link_in_data[73]", "link_in_data[74]", "link_in_data[75]", "link_in_data[76]", "link_in_data[77]", "link_in_data[78]", "link_in_data[79]", "link_in_data[80]",
  "link_in_data[81]", "link_in_data[82]", "link_in_data[83]", "link_in_data[84]", "link_in_data[85]", "link_in_data[86]", "link_in_data[87]", "link_in_data[88]",
  "link_in_data[89]", "link_in_data[90]", "link_in_data[91]", "link_in_data[92]", "link_in_data[93]", "link_in_data[94]", "link_in_data[95]",
]
reason = "the link flit's bits above the 65-bit update carry nothing (interface specification, link)"

[[allow]]
what = "unread_input"
names = [
  "noc_in_data[139]", "noc_in_data[140]", "noc_in_data[141]", "noc_in_data[142]", "noc_in_data[143]", "noc_in_data[144]", "noc_in_data[145]", "noc_in_data[146]",
  "noc_in_data[147]", "noc_in_data[148]", "noc_in_data[149]", "noc_in_data[150]", "noc_in_data[151]", "noc_in_data[152]", "noc_in_data[153]", "noc_in_data[154]",
  "noc_in_data[155]", "noc_in_data[156]", "noc_in_data[157]", "noc_in_data[158]", "noc_in_data[159]", "noc_in_data[160]", "noc_in_data[161]", "noc_in_data[162]",
  "noc_in_data[163]", "noc_in_data[164]", "noc_in_data[165]", "noc_in_data[166]", "noc_in_data[167]", "noc_in_data[168]", "noc_in_data[169]", "noc_in_data[170]",
  "noc_in_data[171]", "noc_in_data[172]", "noc_in_data[173]", "noc_in_data[174]", "noc_in_data[175]", "noc_in_data[176]", "noc_in_data[177]", "noc_in_data[178]",
  "noc_in_data[179]", "noc_in_data[180]", "noc_in_data[181]", "noc_in_data[182]", "noc_in_data[183]", "noc_in_data[184]", "noc_in_data[185]", "noc_in_data[186]",
  "noc_in_data[187]", "noc_in_data[188]", "noc_in_data[189]", "noc_in_data[190]", "noc_in_data[191]", "noc_in_data[192]", "noc_in_data[193]", "noc_in_data[194]",
  "noc_in_data[195]", "noc_in_data[196]", "noc_in_data[197]", "noc_in_data[198]", "noc_in_data[199]", "noc_in_data[200]", "noc_in_data[201]", "noc_in_data[202]",
  "noc_in_data[203]", "noc_in_data[204]", "noc_in_data[205]", "noc_in_data[206]", "noc_in_data[207]", "noc_in_data[208]", "noc_in_data[209]", "noc_in_data[210]",
  "noc_in_data[211]", "noc_in_data[212]", "noc_in_data[213]", "noc_in_data[214]", "noc_in_data[215]", "noc_in_data[216]", "noc_in_data[217]", "noc_in_data[218]",
  "noc_in_data[219]", "noc_in_data[220]", "noc_in_data[221]", "noc_in_data[222]", "noc_in_data[223]", "noc_in_data[224]", "noc_in_data[225]", "noc_in_data[226]",
  "noc_in_data[227]", "noc_in_data[228]", "noc_in_data[229]", "noc_in_data[230]", "noc_in_data[231]", "noc_in_data[232]", "noc_in_data[233]", "noc_in_data[234]",
  "noc_in_data[235]",
]
reason = "request flit bits that no request type uses are ignored (interface specification, NoC requests)"

[[allow]]
what = "unread_input"
names = [
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
]
reason = "registers are 32-bit words, so the two byte-address bits are not decoded"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]",
]
reason = "no writable register field lies above bit 21, so those data bits and the top byte's strobe are never stored"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["registers.slave.req", "registers.registers.ack", "registers.registers.core_up"]
reason = "register access handshake: the AXI side's request and the core side's acknowledge and up flag, each into a two-flop sync_cell in the other domain"

[[crossing]]
scheme = "qualified"
from = ["registers.slave.access_index", "registers.slave.access_write", "registers.slave.access_wdata", "registers.slave.access_wstrb"]
reason = "access held in the AXI domain from the request until the acknowledge returns; the core side loads it only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["registers.registers.read_data", "registers.registers.read_error"]
reason = "read data and response held in the core domain from before the acknowledge until the next request; the AXI side loads them only after its synchronized acknowledge"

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
