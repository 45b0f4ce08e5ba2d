# RAM rail vias (POST_PDN_TCL, both levels)
#
# The kit's rule M4.W.3 forbids an M4 shape whose vertical width is an even multiple of the
# minimum width. The RAMs' M4 supply rails are 96 nm tall and their layouts are empty, so a
# via that pdngen sizes to a rail leaves a lone 96 nm landing wherever the RAM is read as its
# layout, and a landing taller than the rail bends the rail wherever the RAM is read as its
# LEF pins. The grids therefore make no M4 to M5 vias of their own, and each crossing of a
# RAM rail by an M5 strap of its net gets a row of the kit's VIA45 here, whose 24 nm landing
# lies inside the rail either way.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia VIA45]
set m4 [$tech findLayer M4]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.058 * $dbu)}]
set cut_width [expr {round(0.024 * $dbu)}]
set landing_half [expr {round(0.023 * $dbu)}]
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }

  # M5 straps of the net
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]

  # M4 supply pins of the macros on the net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        # The shape in die coordinates, for the orientations that macros take here
        set left [$shape xMin]
        set right [$shape xMax]
        set bottom [$shape yMin]
        set top [$shape yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
        }
        if {$orient ni {R0 MX MY R180}} {
          utl::error FLW 931 "[$inst getName] is placed $orient, which the RAM rail vias do not handle."
        }
        set rail_left [expr {[$bbox xMin] + $left}]
        set rail_right [expr {[$bbox xMin] + $right}]
        set y [expr {[$bbox yMin] + ($bottom + $top) / 2}]
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          # As many vias as the strap holds with their M5 inside it
          set count [expr {($x1 - $x0 - $cut_width) / $pitch + 1}]
          set first [expr {($x0 + $x1) / 2 - ($count - 1) * $pitch / 2}]
          set last [expr {$first + ($count - 1) * $pitch}]
          if {$y < $y0 || $y > $y1 || $first - $landing_half < $rail_left || $last + $landing_half > $rail_right} {
            continue
          }
          for {set index 0} {$index < $count} {incr index} {
            odb::dbSBox_create $swire $via [expr {$first + $index * $pitch}] $y STRIPE
          }

          # One 24 nm bar under the row, since the landings stand 12 nm apart, which is under
          # the deck's 40 nm between M4 ends where the rail is not drawn
          odb::dbSBox_create $swire $m4 [expr {$first - $landing_half}] [expr {$y - $cut_width / 2}] \
            [expr {$last + $landing_half}] [expr {$y + $cut_width / 2}] STRIPE
          incr crossings
        }
      }
    }
  }
}
if {$crossings == 0} {
  utl::error FLW 930 "No RAM rail is crossed by an M5 strap of its net."
}
puts "RAM rail vias: $crossings crossings of an M5 strap and a RAM rail"
