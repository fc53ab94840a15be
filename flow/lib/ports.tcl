# ====================================================================
# ports.tcl   port groups of the interface and their registers
# ====================================================================

# Port groups of the interface specification, by the clock that times them
set port_groups {
  ch0_rclk {ch0_*}
  ch1_rclk {ch1_*}
  core_clk {llr_* cw_*}
  hclk     {h* irq}
}

# Data ports of a group, the clock ports apart, as {inputs outputs}
proc group_ports {patterns} {
  set inputs  {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[lsearch -exact $::env(CLOCK_PORTS) [get_full_name $port]] >= 0} continue
      switch [get_property $port direction] {
        input  { lappend inputs $port }
        output { lappend outputs $port }
      }
    }
  }
  return [list $inputs $outputs]
}

# Registers that capture from one of the inputs or launch to one of the
# outputs, as a dict of their names and cells
proc port_registers {inputs outputs} {
  set registers [dict create]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] eq "output"} continue
      set inst [get_cells -of_objects $pin]
      dict set registers [get_full_name $inst] $inst
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path startpoint]
      if {[get_property $pin direction] eq "input"} continue
      set inst [get_cells -of_objects $pin]
      dict set registers [get_full_name $inst] $inst
    }
  }
  return $registers
}

# Clock pins of the registers that the clock reaches
proc register_clock_pins {registers clock} {
  set pins {}
  dict for {name inst} $registers {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
      lappend pins $pin
    }
  }
  return $pins
}
