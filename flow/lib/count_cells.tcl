# ====================================================================
# count_cells.tcl   cell count by unit of the mapped hierarchy
# ====================================================================

# Cell kinds by type; logic is whatever is left
set cell_kinds {
  flop   {DFF* SDF* DHL* DLL*}
  gate   {ICG*}
  buffer {BUF* HB*}
  tie    {TIE*}
  macro  {fakeram* fakeregfile*}
}

proc count_selected {args} {
  set text [tee -q -s result.string select -count {*}$args]
  return [lindex $text 0]
}

# read_slang names a module unit$path, one module per instance, so each
# module adds to its unit once. Buffers and ties are counted apart,
# since mapping and repair decide them.
proc write_unit_counts {top path} {
  set counts [dict create]
  foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
    if {[count_selected =$module/t:*] == 0} continue
    set unit [expr {$module eq $top ? "top" : [regsub {\$.*} $module ""]}]
    foreach {kind patterns} $::cell_kinds {
      set selection [lmap pattern $patterns {string cat =$module/t:$pattern}]
      dict incr counts $unit,$kind [count_selected {*}$selection]
    }
    set others [list =$module/t:*]
    foreach {kind patterns} $::cell_kinds {
      foreach pattern $patterns {
        lappend others =$module/t:$pattern %d
      }
    }
    lappend others =$module/t:*\$* %d
    dict incr counts $unit,logic [count_selected {*}$others]
    dict set units $unit 1
  }

  set kinds {flop gate logic buffer tie macro}
  set file [open $path w]
  puts $file [format "%-16s %8s %8s %8s %8s %8s %8s %8s" unit cells flops icgs logic buffers ties macros]
  set total [dict create]
  foreach unit [lsort [dict keys $units]] {
    set cells [expr {[dict get $counts $unit,flop] + [dict get $counts $unit,gate] + [dict get $counts $unit,logic]}]
    set line [format "%-16s %8d" $unit $cells]
    dict incr total cells $cells
    foreach kind $kinds {
      append line [format " %8d" [dict get $counts $unit,$kind]]
      dict incr total $kind [dict get $counts $unit,$kind]
    }
    puts $file $line
  }
  set line [format "%-16s %8d" total [dict get $total cells]]
  foreach kind $kinds {
    append line [format " %8d" [dict get $total $kind]]
  }
  puts $file $line
  close $file
}
