# Kit views of one corner

# Read the cells of every Vt, with the sequential cells from their run-time copies
set platform $::env(PLATFORM_DIR)
set lib_corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {RVT LVT SLVT} {
  read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 \
                   SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $lib_corner].lib.gz
  }
}

# Read the memory macro's view of the corner, scaled from its one typical view
set macro_view_dir build/macro_views
if {[info exists ::env(MACRO_VIEW_DIR)]} {
  set macro_view_dir $::env(MACRO_VIEW_DIR)
}
read_liberty $macro_view_dir/fakeram_256x128_$::env(CORNER).lib

# List the abstracts that the timer needs to read a netlist
set kit_lefs [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
    asap7sc7p5t_28_SL_1x_220121a fakeram_256x128} { file join $platform lef $name.lef }]
