foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics
# An instance path of "-" stands for the top, whose SPEF is read without -path.
foreach {instance spef} $::env(FLAT_SPEF) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set sta_recovery_removal_checks_enabled 1

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "flat: %s %.4f %.4f" $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}
# test ports
if {$::env(PPP_MODE) eq "flow"} {
  set test_ports [get_ports {test_mode scan_en}]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $test_ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    set worst 1e9
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "flat: test ports %s %.4f paths %d" $check $worst [llength $paths]]
  }
  report_checks -from $test_ports -path_delay max -digits 3
  report_checks -from $test_ports -path_delay min -digits 3
}
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# annotation
# A driver whose net has no load carries no parasitics in the SPEF (unused
# outputs such as Q_N), so only loaded ones count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
set loaded 0
set listed 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section ""
    continue
  }
  if {$section ne "unannotated" || [string trim $line] eq ""} continue
  set name [string trim $line]
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr loaded
  }
}
puts "flat: unannotated $listed loaded $loaded"

# clock sinks
# Every register clock pin is listed, and any other clock pin of a macro,
# with its late arrival of the rising edge in ns.
if {[info exists ::env(FLAT_SINKS)]} {
  set sinks [open $::env(FLAT_SINKS) w]
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]] && [get_property $pin clocks] ne ""} {
        lappend pins $pin
      }
    }
  }
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set kind [expr {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "flop"}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq ""} {
      set clocks "-"
    }
    puts $sinks [format "%s %s %s %s" [join $clocks ,] $kind [get_property $pin arrival_max_rise] $name]
  }
  close $sinks
}
puts "flat: done"
