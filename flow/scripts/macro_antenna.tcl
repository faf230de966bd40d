source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
source $root/flow/scripts/diodes.tcl
# Protection diodes beside macro input pins, on the routed block.
#
# The router's antenna check counts a net's driver for every layer, but
# while a layer is etched only a driver or diode that the layers up to it
# join protects a gate. In release-13 the project's stricter antenna check
# found the lane's histogram SRAM address input A_ADDR[0] at a ratio of
# 232.4 against 200: 35 um2 of Metal3 on the pin's side of a Metal4 jog,
# with the driver only beyond it. macro_pin_antennas.py finds such pins
# layer by layer from the routed DEF; each gets a diode of diode_master
# beside it, outside the macro, and route_eco.tcl then routes the changed
# nets in a session of its own. With PPP_MACRO_ANTENNA_CHECK set, the
# session reads the routed result instead and fails if any pin is left.

set diode_master_name sg13g2_antennanp
# A pin is taken from 80% of the kit's limit of 200 without a diode, so that
# the stage's estimate of the wire areas (each wire at its layer's width)
# does not decide a pin at the limit. On release-13's lane it took 232.0 for
# the pin that the kit's deck read at 232.4.
set macro_antenna_limit 160
# distance of a diode from the macro's edge before legalisation, in DBU
set macro_antenna_offset 6000
# At the top the lanes' inputs are left to the lane pin antenna stage, which
# reads the gate and wire areas behind them from the routed lane.
set macro_antenna_skip {ppp_lane}
set macro_antenna_placed [expr {[info exists ::env(PPP_ANTENNA_PLACED)] ? $::env(PPP_ANTENNA_PLACED) : "5_7_macro_antenna_placed.odb"}]

proc write_macro_pin_table {block file} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::macro_antenna_skip} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  set out [open $file w]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set geometry [lindex [$iterm getGeometries] 0]
      if {$geometry eq ""} {
        error "macro antennas: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set box [$iterm getBBox]
      puts $out [join [list $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$iterm getIoType] [expr {[[$inst getMaster] isBlock] ? 1 : 0}] [[lindex $geometry 0] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  close $out
  return [dict size $nets]
}

# pins over the limit: a list of {instance pin net layer ratio}
proc macro_pins_over {tag} {
  global build root platform macro_antenna_limit diode_master_name
  set block [ord::get_db_block]
  write_def $build/macro_antenna_$tag.def
  set count [write_macro_pin_table $block $build/macro_antenna_$tag.pins]
  set lefs [list --lef $platform/lef/sg13g2_stdcell.lef]
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::macro_antenna_skip} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    set found [glob -nocomplain $platform/lef/$master.lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lef/$master.lef]
    if {![llength $found]} {
      error "macro antennas: no LEF for $master"
    }
    lappend lefs --lef [lindex $found 0]
  }
  set result [exec python3 $root/flow/scripts/macro_pin_antennas.py --def $build/macro_antenna_$tag.def \
    --pins $build/macro_antenna_$tag.pins --tech-lef $platform/lef/sg13g2_tech.lef {*}$lefs \
    --limit $macro_antenna_limit --diode $diode_master_name]
  set pins {}
  foreach line [split $result \n] {
    if {[string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  puts "macro antennas ($tag): $count nets into macro inputs, [llength $pins] pins over $macro_antenna_limit"
  foreach pin $pins {
    puts "  $pin"
  }
  return $pins
}

if {[info exists ::env(PPP_MACRO_ANTENNA_CHECK)]} {
  eco_load $::env(PPP_MACRO_ANTENNA_CHECK)
  set left [macro_pins_over routed]
  if {[llength $left]} {
    error "macro antennas: [llength $left] pins left over $macro_antenna_limit after routing"
  }
  exit 0
}

set antenna_input [expr {[info exists ::env(PPP_ANTENNA_INPUT)] ? $::env(PPP_ANTENNA_INPUT) : "5_6_eco3.odb"}]
eco_load $antenna_input
write_snapshot $build/macro_antenna_snapshot.tcl
read_snapshot $build/macro_antenna_snapshot.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_master_name]
if {$diode_master eq "NULL"} {
  error "macro antennas: no master $diode_master_name"
}
set count 0
foreach entry [macro_pins_over placed] {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro antennas: no pin $inst_name/$pin_name"
  }
  # beside the pin, just outside the macro's nearest edge
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $macro_antenna_offset}] $y] \
    [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $macro_antenna_offset}] $y] \
    [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $macro_antenna_offset}]] \
    [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $macro_antenna_offset}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  place_diode $block $diode_master [$iterm getNet] $x $y macro_antenna_diode_$count
  incr count
}
puts "macro antennas: $count diodes placed"
legalise
save_stage $macro_antenna_placed
