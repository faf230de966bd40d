# The flat design is loaded and timed by flat_timing.tcl, the model here.
if {[info exists ::env(MODEL_LIBERTY)]} {
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $::env(MODEL_WRAPPER)
  link_design jinjar_ppp_model
  read_sdc $::env(FLAT_SDC)
  set sta_recovery_removal_checks_enabled 1
} else {
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# worst slack of each port
# An input is timed from the port with its setup (max) and hold (min)
# checks, an output to the port, where the slack gives its clock-to-output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths $option $object -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      puts "model: $port $check none"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    puts [format "model: %s %s %.4f" $port $check $worst]
  }
}
puts "model: done"

# paths of the ports named in MODEL_REPORT
if {[info exists ::env(MODEL_REPORT)]} {
  foreach port $::env(MODEL_REPORT) {
    set object [get_ports $port]
    set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    report_checks $option $object -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  }
}
