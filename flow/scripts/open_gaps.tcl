# Filler cells are taken out of every run of them at least this wide, so that
# the density fill can put Activ there. Cell outlines may not carry fill, and
# rows closed with filler cells alone stay under the kit's 35% Activ minimum.
proc open_wide_gaps {width} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set removed 0
  set opened 0
  dict for {y cells} $rows {
    set run {}
    set run_end -1
    foreach cell [concat [lsort -integer -index 0 $cells] [list {-1 -1 {}}]] {
      lassign $cell x1 x2 inst
      if {$x1 != $run_end} {
        if {[llength $run] && $run_end - [lindex $run 0 0] >= round($width * 1000)} {
          foreach member $run {
            odb::dbInst_destroy [lindex $member 2]
            incr removed
          }
          incr opened
        }
        set run {}
      }
      lappend run $cell
      set run_end $x2
    }
  }
  puts "filler: $removed cells taken out of $opened gaps of at least $width um"
}
