source $::env(PROJECT_ROOT)/flow/scripts/top_view_load.tcl
set corner $::env(PPP_CORNER)

define_corners $corner
read_corner_libraries $corner
read_final_top
read_corner_parasitics $corner
if {[check_annotation] > 0} {
  error "views: unannotated drivers at $corner"
}

# model constraints
# The model is timed from the func hand-off SDC less the driving cell on the
# clock ports, because the chip drives them from its own tree.
set stream [open [need $views/jinjar_ppp_func.sdc]]
set text [read $stream]
close $stream
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|reg_clk)\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  error "views: $dropped driving cells on the clock ports in $views/jinjar_ppp_func.sdc, expected 2"
}
set output [open $work/jinjar_ppp_model.sdc w]
puts -nonewline $output [join $kept \n]
close $output
read_sdc $work/jinjar_ppp_model.sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name jinjar_ppp_$corner -cell_name jinjar_ppp $views/jinjar_ppp_$corner.lib
puts "views: wrote $views/jinjar_ppp_$corner.lib"
