# Kit views and parasitics shared by the flow stages
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Timing views
# Setup is repaired at the slow corner and hold at the fast one. The fakeram macros have one typical view,
# which serves both corners under the SDC's macro derate.
# The kit's combinational libraries carry timing groups on output pins that OpenSTA warns about by the hundred.
suppress_message STA 1212
define_corners slow fast
# The cell libraries come first, so that the SDC is read in their units (ps, fF). Where the kit holds two
# releases of a library, the earlier one is read, as in the platform's corner lists.
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc load_design {stage {mode func}} {
  global build platform
  read_db $build/$stage.odb
  read_sdc constraints/$mode.sdc
  source $platform/setRC.tcl
  # The platform's clock wire estimate is 51 ohm/um, while the trunk and taps route on M5 at 19.
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
