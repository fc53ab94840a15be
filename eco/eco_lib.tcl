# ====================================================================
# eco_lib.tcl   procedures shared by the ECO's stages
# ====================================================================

# Only the given cells move in legalization; every other placed cell is
# locked around it and unlocked after
proc legalize_only {changed} {
  set names [dict create]
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
