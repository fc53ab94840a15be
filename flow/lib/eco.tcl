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

