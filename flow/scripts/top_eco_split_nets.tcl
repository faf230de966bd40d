source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
# Nets whose extracted RC network does not reach every pin from the driver.
#
# On release-14's routed top the extraction split spare_25_830_low in two,
# with four of its nine pins not reached from the tie cell, although the
# routed wires join them and LVS passed. Flat timing then finds a partially
# annotated driver. Each such net loses its wire and its pin list in the
# snapshot, so that route_eco.tcl gives it a new global route and routes it
# in a session of its own. With PPP_SPLIT_CHECK set, the session reads the
# routed result instead and fails if any such net is left.

proc split_pins {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set lines [split $text \n]
  set header [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
  if {$header < 0} {
    error "split nets: no report of partially annotated drivers"
  }
  set pins {}
  foreach line [lrange $lines [expr {$header + 1}] end] {
    if {[regexp {^Found } $line]} break
    set name [string trim $line]
    if {$name ne ""} {
      lappend pins $name
    }
  }
  return $pins
}

proc driver_net {name} {
  set block [ord::get_db_block]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "split nets: no net on $name"
  }
  return [$term getNet]
}

if {[info exists ::env(PPP_SPLIT_CHECK)]} {
  eco_load $::env(PPP_SPLIT_CHECK)
  extract_routed split_check
  set pins [split_pins]
  puts "split nets: [llength $pins] pins in partially annotated nets after routing $pins"
  if {[llength $pins] > 0} {
    error "split nets: partially annotated nets left after routing"
  }
  exit 0
}

eco_load $eco_input
read_routed eco
set pins [split_pins]
write_snapshot $build/split_nets_snapshot.tcl
# The report names the driver and the pins that it does not reach.
set nets {}
foreach pin $pins {
  set net [driver_net $pin]
  dict set nets [$net getName] $net
}
set snapshot [open $build/split_nets_snapshot.tcl a]
dict for {name net} $nets {
  puts "split nets: $name routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $snapshot [list dict set pins_before $name {}]
}
close $snapshot
puts "split nets: [dict size $nets] nets to route"
save_stage 5_9_split_nets_placed.odb
