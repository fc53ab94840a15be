# ====================================================================
# common.tcl   procedures shared by the OpenROAD stages
# ====================================================================

set top      $::env(TOP)
set build    $::env(BUILD)

set_thread_count $::env(THREADS)

# Seconds since the stage started, for the log
set stage_start [clock seconds]
proc log_elapsed {step} {
  puts [format "elapsed %4d s  %s" [expr {[clock seconds] - $::stage_start}] $step]
}

# ------------------------------------------------------------------
# Platform views
# ------------------------------------------------------------------

proc read_platform_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Liberty of each corner with the macros' typical-only views in every one
proc read_corner_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

proc stage_dir {stage} {
  return [file join $::build $stage]
}

proc load_stage {stage} {
  read_db [file join [stage_dir $stage] $::top.odb]
}

proc save_stage {stage} {
  write_db [file join [stage_dir $stage] $::top.odb]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A pattern in the SDC that matches nothing is an error here, not the
# warning that OpenSTA prints, so that a stale name stops the flow. Each
# pattern of a list is tried on its own, since the list as a whole still
# matches when one of its names is stale.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc read_constraints {sdc} {
  foreach query $::strict_queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [lenient_QUERY {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $found
      }
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[llength [lenient_QUERY -quiet {*}$options [list $pattern]]] == 0} {
          error "QUERY $pattern matches nothing"
        }
      }
      return $found
    }]
  }
  set status [catch {source $sdc} message]
  foreach query $::strict_queries {
    rename ::$query {}
    rename ::lenient_$query ::$query
  }
  if {$status} {
    error "$sdc: $message"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays and
# loops stop the flow.
proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained paths"
  }
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc report_to {path body} {
  set text ""
  sta::with_output_to_variable text {uplevel 1 $body}
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
}

# Worst setup slack, TNS and failing endpoints per path group, in ps.
# Each search frees the paths of the one before, so every slack is read
# before the next search starts.
proc report_clock_slacks {} {
  puts [format "%-12s %10s %12s %10s" group wns_ps tns_ps failing]
  foreach group [lsort [sta::path_group_names]] {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {[llength $worst] == 0} continue
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay max -path_group [list $group] -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "%-12s %10.1f %12.1f %10d" $group $wns $tns [llength $failing]]
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin on its net. The grid itself is checked once, before
# placement, since the check takes minutes with placed cells.
proc require_supplies {{placed 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no net, first [lrange $open 0 9]"
  }
  if {$placed} {
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

# Placement picture without the power grid, so that macros and cells show
proc save_layout_image {path {width 900}} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/StdCells/*} true} \
    -display_option {{Misc/Detailed view} true} \
    -display_option {{Misc/Scale bar} true} \
    $path
}
