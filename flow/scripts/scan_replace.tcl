source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 1_synth.odb

# abc buffers
remove_buffers

# scan flops
# Flops are swapped for their scan twins before the grid is built, because
# scan_replace crashes on a database that has one.
scan_replace

# scan enable
# The enable is joined now so that placement and repair see its load. The
# chains themselves are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  $pin connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

save_stage 2_0_scan_replace.odb
