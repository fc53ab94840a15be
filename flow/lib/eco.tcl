# ====================================================================
# eco.tcl   procedures shared by the ECO stages on the routed database
# ====================================================================

# Pins over their slew limit at one corner, from the timer's report
# (the report's body runs at the global level, so the corner goes in as
# a value)
proc slew_violators {corner} {
  sta::with_output_to_variable text [list report_check_types -max_slew -violators -scenes $corner -digits 1]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match "---*" $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "slew report line not understood: $line"
    }
    lappend pins $pin
  }
  return $pins
}


# The driver of a net takes the next larger drive of its own cell: the
# same name with a larger number after "x", in the same flavour. Fails
# if the net has no cell driver or the cell has no larger twin.
proc upsize_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no cell driver to upsize"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_.*)$} $master -> stem drive fraction fast suffix]} {
    error "eco: cell name $master not understood"
  }
  set size [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_size inf
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${stem}(\\d+)(p\\d+)?(f?)${suffix}\$" $name -> d f q]} {
        set candidate_size [expr {$d + ($f eq "" ? 0 : 0.5)}]
        if {$candidate_size > $size && $candidate_size < $best_size} {
          set best $candidate
          set best_size $candidate_size
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: $master of [$inst getName] has no larger drive"
  }
  $inst swapMaster $best
  return $inst
}

# Every signal net has at most one driver, and every output port is
# driven, or the stage stops before it routes anything
proc require_single_drivers {} {
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    set drives_port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set drives_port 1
      }
    }
    if {$drivers > 1 || ($drives_port && $drivers == 0)} {
      lappend faults "[$net getName] ($drivers drivers)"
    }
  }
  if {[llength $faults]} {
    error "eco: nets with no or several drivers: [lrange $faults 0 9]"
  }
}
