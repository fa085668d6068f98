# Yosys synthesis of douse_tile, flat, with clock gates on register enables
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# clockgate leaves sync-reset flops ungated, so their reset is first folded into the enable.
# No opt_dff may run between the two steps, or it would take the reset back out of the enable.
techmap -map $::env(FLOW_DIR)/fold_reset.v
techmap
opt_merge
opt_clean
# A gate costs about as much as a flop, so enables that load fewer than four flops stay as muxes.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Gate test enables
# Every gate must open in scan shift, so the SE pins that clockgate tied low go to scan_en.
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L n:*clockgate* %i] {
  yosys connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# Cell mapping
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
