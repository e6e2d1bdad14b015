# Via stack pads on M8 against the M8 straps of their own net

# Counts by net: pads joined to a strap and wholly inside it, pads joined with a part past its edge,
# and pads that stay apart but nearer to it than the clearance given, in database units. Straps are the
# M8 shapes at least a micron across; every other M8 shape is a stack's pad.
proc strap_tabs {clearance} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach net_name {VDD VSS} {
    set straps {}
    set pads {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getDY] >= 1000 && [$box getDX] >= 10000} {
          lappend straps $shape
        } else {
          lappend pads $shape
        }
      }
    }
    set inside 0
    set past 0
    set near 0
    foreach pad $pads {
      lassign $pad px0 py0 px1 py1
      set kind apart
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$px1 <= $sx0 || $px0 >= $sx1} continue
        if {$py0 <= $sy1 && $py1 >= $sy0} {
          if {$px0 >= $sx0 && $px1 <= $sx1 && $py0 >= $sy0 && $py1 <= $sy1} {
            set kind inside
          } else {
            set kind past
            break
          }
        } elseif {$kind eq "apart" && ($sy0 - $py1 < $clearance && $py0 - $sy1 < $clearance)} {
          set kind near
        }
      }
      switch $kind {
        inside { incr inside }
        past { incr past }
        near { incr near }
      }
    }
    dict set counts $net_name [list [llength $pads] $inside $past $near]
    puts [format "pdn: %s stack pads on M8 %d, inside a strap %d, past a strap's edge %d, apart but within %d nm %d" \
      $net_name [llength $pads] $inside $past $clearance $near]
  }
  return $counts
}
