source $::env(PROJECT_ROOT)/flow/scripts/top_view_load.tcl
read_final_top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

write_abstract_lef -bloat_occupied_layers $work/jinjar_ppp_bloated.lef
set stream [open $work/jinjar_ppp_bloated.lef]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "views: no obstruction section in $work/jinjar_ppp_bloated.lef"
}
set occupied [lmap {match layer_name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {set layer_name}]
if {"TopMetal2" ni $occupied} {
  error "views: the bloated abstract has no TopMetal2, where the supply straps run"
}

# signal pins by layer and edge
set pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : ""}]
      if {$edge eq ""} {
        error "views: pin [$port getName] on $layer is not on the block's edge"
      }
      dict lappend pins $layer $edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Free stretches of [low, high] between the keep-outs, each a {low high} pair.
proc gaps {low high keepouts} {
  set found {}
  set position $low
  foreach keepout [lsort -integer -index 0 $keepouts] {
    lassign $keepout start end
    if {$start > $position} {
      lappend found [list $position $start]
    }
    set position [expr {max($position, $end)}]
  }
  if {$position < $high} {
    lappend found [list $position $high]
  }
  return $found
}

proc rect {box} {
  global dbu
  return "RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] { }] ;"
}

# routing layers
# The bloated obstruction covers the whole block and so the pins too. On a
# pin layer it is pulled back from the edges that carry pins by the pin depth
# and the layer's spacing, and the band so opened is obstructed again between
# the pins, one spacing clear of each.
set obstructions {}
foreach layer_name [lsearch -all -inline -not -exact $occupied TopMetal2] {
  set space [[$tech findLayer $layer_name] getSpacing]
  if {![dict exists $pins $layer_name]} {
    dict lappend obstructions $layer_name [list 0 0 $width $height]
    continue
  }
  set depth {west 0 east 0 south 0 north 0}
  set keepouts {}
  foreach {edge box} [dict get $pins $layer_name] {
    lassign $box x1 y1 x2 y2
    if {$edge in {west east}} {
      dict set depth $edge [expr {max([dict get $depth $edge], $x2 - $x1 + $space)}]
      dict lappend keepouts $edge [list [expr {$y1 - $space}] [expr {$y2 + $space}]]
    } else {
      dict set depth $edge [expr {max([dict get $depth $edge], $y2 - $y1 + $space)}]
      dict lappend keepouts $edge [list [expr {$x1 - $space}] [expr {$x2 + $space}]]
    }
  }
  set west [dict get $depth west]
  set east [expr {$width - [dict get $depth east]}]
  set south [dict get $depth south]
  set north [expr {$height - [dict get $depth north]}]
  dict lappend obstructions $layer_name [list $west $south $east $north]
  dict for {edge spans} $keepouts {
    if {$edge in {west east}} {
      foreach span [gaps 0 $height $spans] {
        lassign $span low high
        dict lappend obstructions $layer_name [expr {$edge eq "west" ? [list 0 $low $west $high] : [list $east $low $width $high]}]
      }
    } else {
      foreach span [gaps 0 $width $spans] {
        lassign $span low high
        dict lappend obstructions $layer_name [expr {$edge eq "south" ? [list $low 0 $high $south] : [list $low $north $high $height]}]
      }
    }
  }
}

# TopMetal2
# Only the block's own supply straps occupy TopMetal2. Each is obstructed
# along its length but for its taps, one spacing clear of them, so that the
# chip can land its own straps there.
set top_layer [$tech findLayer TopMetal2]
set top_space [$top_layer getSpacing]
set taps {}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend taps [list [$box xMin] [expr {[$box yMin] - $top_space}] [$box xMax] [expr {[$box yMax] + $top_space}]]
    }
  }
}
set straps 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      set x1 [$box xMin]
      set x2 [$box xMax]
      set spans {}
      foreach tap $taps {
        lassign $tap tap_x1 tap_y1 tap_x2 tap_y2
        if {$tap_x1 < $x2 && $tap_x2 > $x1} {
          lappend spans [list $tap_y1 $tap_y2]
        }
      }
      foreach span [gaps [$box yMin] [$box yMax] $spans] {
        lassign $span low high
        dict lappend obstructions TopMetal2 [list $x1 $low $x2 $high]
      }
      incr straps
    }
  }
}
if {$straps == 0} {
  error "views: no TopMetal2 strap in the block"
}

# obstruction section
foreach layer_name [dict keys $pins] {
  if {$layer_name ni $occupied} {
    error "views: pins on $layer_name, which the bloated abstract does not obstruct"
  }
}
set section "\n  OBS"
dict for {layer_name boxes} $obstructions {
  append section "\n    LAYER $layer_name ;"
  foreach box [lsort -unique $boxes] {
    append section "\n      [rect $box]"
  }
}
set output [open $work/jinjar_ppp_pins.lef w]
puts -nonewline $output [string replace $text $start $end "$section\n"]
close $output
puts "views: [dict size $pins] pin layers, $straps TopMetal2 straps"
