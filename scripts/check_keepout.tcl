# Kolkwitzia-PSE keep-out check of the routed layout

source [file join [file dirname [info script]] .. flow route_common.tcl]

set final_dir build/pnr
if {[info exists ::env(PNR_FINAL)]} {
  set final_dir $::env(PNR_FINAL)
}
read_db $final_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

lassign [keepout_box] left bottom right top
puts [format "keep-out: %.3f %.3f to %.3f %.3f" [dbu_to_um $left] [dbu_to_um $bottom] [dbu_to_um $right] [dbu_to_um $top]]
set low_layers {M1 M2 M3 M4 M5 M6 M7}

proc overlaps {x1 y1 x2 y2} {
  expr {$x1 < $::right && $x2 > $::left && $y1 < $::top && $y2 > $::bottom}
}

proc covers {box} {
  expr {[$box xMin] <= $::left && [$box yMin] <= $::bottom && [$box xMax] >= $::right && [$box yMax] >= $::top}
}

# A via counts on M1 to M7 when one of its metals lies there.
proc low_via {via} {
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    if {[$layer getName] in $::low_layers} {
      return 1
    }
  }
  return 0
}

set failures {}

# check that the blockages still stand
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  lappend failures "no hard placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer $low_layers {
  if {$layer ni $blocked_layers} {
    lappend failures "no routing blockage on $layer covers the keep-out"
  }
}
puts "keep-out: placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing blockages on [lsort $blocked_layers]"

# find cells inside
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells
    if {$cells == 1} {
      set first_cell [$inst getName]
    }
  }
}
if {$cells} {
  lappend failures "$cells cells inside, such as $first_cell"
}

# find signal wires and vias on M1 to M7 inside
set wires 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set low [low_via $via]
    } else {
      set low [expr {[[$shape getTechLayer] getName] in $low_layers}]
    }
    if {$low} {
      incr wires
      if {$wires == 1} {
        set first_wire [$net getName]
      }
    }
  }
}
if {$wires} {
  lappend failures "$wires wire or via shapes of signal nets inside, such as on $first_wire"
}

# find supply shapes on M1 to M7 inside
set supplies 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set low [low_via $via]
      } else {
        set low [expr {[[$box getTechLayer] getName] in $low_layers}]
      }
      if {$low} {
        incr supplies
      }
    }
  }
}
if {$supplies} {
  lappend failures "$supplies supply shapes on M1 to M7 inside"
}

# find pins on M1 to M7 inside; the supply pins on M9 cross it
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr pins
      }
    }
  }
}
if {$pins} {
  lappend failures "$pins pin shapes inside"
}

puts "keep-out: $cells cells, $wires signal shapes, $supplies supply shapes and $pins pins inside"
foreach failure $failures {
  puts "keep-out: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "keep-out: passed"
