# buffers on the fanout trees of test_mode and scan_en in a database
# usage: DB=path/6_final.odb openroad -no_init -exit scripts/test_port_buffers.tcl
read_db $::env(DB)
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
  set queue [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set loads 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
        incr loads
        continue
      }
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "$port: $buffers buffers to $loads loads"
}
