# KIT LOCATION
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_lef_dir $platform_dir/lef

# CORNERS
# The SS corner times setup and the FF corner hold. Each maps to the
# kit's file suffix, its voltage and its temperature.
array set corner_tag     {ss SS    ff FF    tt TT}
array set corner_voltage {ss 0.63  ff 0.77  tt 0.70}
array set corner_temp    {ss 100   ff 25    tt 0}

# THRESHOLD FLAVOURS
# R is RVT, SL is SLVT and L is LVT, as the kit names its files and cells.
array set vt_name {R RVT SL SLVT L LVT}

# CELL VIEWS
set tech_lef $platform_lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

proc cell_lefs {vts} {
  global platform_lef_dir
  set lefs {}
  foreach vt $vts {
    lappend lefs $platform_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {corner vts} {
  global platform_lib_dir corner_tag vt_name
  set tag $corner_tag($corner)
  set libs {}
  foreach vt $vts {
    set flavour $vt_name($vt)
    lappend libs \
      $platform_lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $platform_lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  return $libs
}

proc sequential_lib {corner vt} {
  global platform_lib_dir corner_tag vt_name
  return $platform_lib_dir/asap7sc7p5t_SEQ_$vt_name($vt)_$corner_tag($corner)_nldm_220123.lib
}

# MACRO VIEWS
# The fakeram and fakeregfile Liberty files are typical-only, so every
# corner reads the same file and the constraints derate the macros by 10%.
proc macro_lefs {macros} {
  global platform_lef_dir
  return [lmap macro $macros { file join $platform_lef_dir $macro.lef }]
}

proc macro_libs {macros} {
  global platform_lib_dir
  return [lmap macro $macros { file join $platform_lib_dir $macro.lib }]
}

# CELL CHOICES
# The kit bars the weak xp cells and the scan and clock-gate cells from
# mapping. DFFHQx4 is barred as well because it has no scan twin, so that
# every flop maps to DFFHQN and can later become SDFH. The HB delay cells
# are taken back out of the xp rule for hold repair.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set hold_cells     {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc tie_cells {vt} {
  return [list TIEHIx1_ASAP7_75t_$vt H TIELOx1_ASAP7_75t_$vt L]
}

# Scan swap: the plain flop and its scan twin with the same drive
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set tap_master_name TAPCELL_ASAP7_75t_R
set tap_distance 25
set driver_cell BUFx4_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R

# PARASITICS
set platform_rc $platform_dir/setRC.tcl
set platform_tracks $platform_dir/openRoad/make_tracks.tcl
