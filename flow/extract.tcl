source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(KIT_DIR)/$macro.lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# the kit has one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
