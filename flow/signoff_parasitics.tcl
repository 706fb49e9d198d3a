# parasitics of a saved DEF by sign-off's extraction, which OpenROAD runs
# the layout tool's own extraction gives 5 to 15% more capacitance a net
# from the same rules, which read hold at FF 4.5 ps better than sign-off on
# release 1.4, so timing that must agree with sign-off reads these instead
proc read_signoff_parasitics {name corners} {
  global build
  exec env EXTRACT_DEF=$build/$name.def EXTRACT_SPEF=$build/$name.spef {*}$::env(OPENROAD_STEP) flow/extract.tcl \
    > $build/reports/extract_$name.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}
