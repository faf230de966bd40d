source $::env(PROJECT_ROOT)/flow/scripts/top_view_load.tcl
read_final_top

# Fill, decap and tap cells have no signal pin, and only the netlist with
# supplies keeps them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "views: physical cells [lsort $physical]"
write_verilog -remove_cells $physical $views/jinjar_ppp.v
write_verilog -include_pwr_gnd $views/jinjar_ppp_pg.v
