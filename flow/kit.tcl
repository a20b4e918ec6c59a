# ASAP7 views, read in place from the platform

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts {L R SL}

set kit_lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $kit_vts {
  lappend kit_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend kit_lefs $kit_dir/lef/fakeram7_64x256.lef

# Liberty by corner (SS, TT, FF) and flavour
proc kit_libs {corner vts} {
  set dir $::kit_dir/lib/NLDM
  set files {}
  foreach vt $vts {
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# The fakeram views exist in one (typical) corner only.
set kit_macro_libs [list $kit_dir/lib/NLDM/fakeram7_64x256.lib]
