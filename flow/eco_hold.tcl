# The release's cells, and the nets that join only them, are held by
# dont_touch during an ECO's repair, so that it sizes and buffers the new
# cones and leaves every path of the release as routed. A repair that may
# change release cells aims every end at its margin: with a margin of 50 ps
# the first ECO of release 1.3 buffered 223 ends, most of them far from the
# change.
proc hold_release {free} {
  set block [ord::get_db_block]
  set is_free {}
  foreach inst $free {
    dict set is_free [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_free [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set own 1
    foreach iterm [$net getITerms] {
      if {[dict exists $is_free [[$iterm getInst] getName]]} {
        set own 0
        break
      }
    }
    if {$own} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc free_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
