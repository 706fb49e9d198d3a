source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set final $::env(HANDOFF_FROM)
set step $::env(HANDOFF_STEP)
set ::clock_tree_built 1

# one corner's views; the SRAMs have typical views only, which serve every
# corner
proc read_corner {corner} {
  global platform macro_masters
  set process [dict get {slow SS typical TT fast FF} $corner]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $::env(KIT_DIR)/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

switch $step {

  layout {
    read_libraries slow

    # the abstract is written from the DEF, since from the database the
    # ground pin came out without shapes
    read_def $final/final.def

    # the M8 straps join the M9 straps in the supply pins, so the abstract
    # shows both layers of the mesh
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach name {VDD VSS} {
      set term [$block findBTerm $name]
      set pin [odb::dbBPin_create $term]
      $pin setPlacementStatus FIRM
      foreach swire [[$term getNet] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
    write_abstract_lef -bloat_occupied_layers $handoff/pacer.lef

    write_verilog -include_pwr_gnd $handoff/pacer_supply.v
  }

  func -
  shift {

    # one file a corner, since the port delays count from the register of
    # mean clock arrival on the extracted wires, as sign-off's do; at FF
    # that of SS arrives 7.8 ps late
    # OpenROAD runs this step, as sign-off does, and reads the DEF, since the
    # database is in the layout tool's own schema
    set corner $::env(HANDOFF_CORNER)
    read_corner $corner
    read_def $final/final.def
    read_spef $handoff/pacer_$corner.spef
    foreach file $::env(HANDOFF_SDC) {
      read_sdc $file
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff/pacer_${step}_$corner.sdc
  }

  slow -
  typical -
  fast {

    # one corner a session, because with several loaded the fast view
    # takes the slow clock-to-output
    read_corner $step
    read_db $final/final.odb
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    read_spef $handoff/pacer_$step.spef
    write_timing_model -library_name pacer_$step -cell_name pacer $handoff/pacer_$step.lib
  }

  default {
    error "unknown hand-off step '$step'"
  }
}
