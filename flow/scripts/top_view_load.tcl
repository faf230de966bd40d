set root $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set build $root/build/flow/jinjar_ppp
set work $build/views
set views $root/build/views
set signoff $root/build/signoff/jinjar_ppp
set lane_views $root/build/flow/ppp_lane/views
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix {slow 1p08V_125C fast 1p32V_m40C typ 1p20V_25C}
set sram_suffix {slow 1p08V_125C fast 1p32V_m55C typ 1p20V_25C}
file mkdir $work $views

proc need {path} {
  if {![file exists $path]} {
    error "views: missing input $path"
  }
  return $path
}

proc read_corner_libraries {corner} {
  global platform sram_dir lane_views corner_suffix sram_suffix
  read_liberty -corner $corner [need $platform/lib/sg13g2_stdcell_${corner}_[dict get $corner_suffix $corner].lib]
  read_liberty -corner $corner [need $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner}_[dict get $sram_suffix $corner].lib]
  read_liberty -corner $corner [need $lane_views/ppp_lane_$corner.lib]
}

# The routed top, named as sign-off names it. The clock tree builder escapes
# the slashes in names under a kept module, and sign-off's netlist and
# parasitics carry them plain, so they are renamed here (in memory only).
proc read_final_top {} {
  global build
  read_db [need $build/6_final.odb]
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

# sign-off's extraction, whose hierarchy divider is not the slash
proc read_corner_parasitics {corner} {
  global signoff corner_suffix
  set spef [need $signoff/parasitics/${corner}_[dict get $corner_suffix $corner].spef]
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER (\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Every loaded driver must take its wire from the extraction. Drivers
# without a load (unused outputs and the tree's dummy loads) carry no
# parasitics in the SPEF and are left out.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set lines [split $text \n]
  set header [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  if {$header < 0} {
    error "views: no annotation report"
  }
  set block [ord::get_db_block]
  set loaded {}
  foreach line [lrange $lines [expr {$header + 1}] end] {
    if {[regexp {^Found } $line]} break
    set name [string trim $line]
    if {$name eq ""} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "views: no driver $name in the block"
    }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach load [$net getITerms] {
      incr loads [expr {[$load getIoType] eq "INPUT"}]
    }
    foreach load [$net getBTerms] {
      incr loads [expr {[$load getIoType] eq "OUTPUT"}]
    }
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  puts "views: [llength $loaded] unannotated loaded drivers [lrange $loaded 0 4]"
  return [llength $loaded]
}
