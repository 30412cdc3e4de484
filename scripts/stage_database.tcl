set stage_order {6_final 5_eco_final 5_eco_electrical 5_eco 5_route 5_1_grt 4_cts 3_place}
set routed_stages {6_final 5_eco_final 5_eco_electrical 5_eco 5_route}

# newest database in the build folder, or the one that STAGE names
proc newest_stage {oldest} {
  global build_dir stage_order
  set candidates [lrange $stage_order 0 [lsearch $stage_order $oldest]]
  if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    if {$::env(STAGE) ni $candidates} {
      error "stage $::env(STAGE) is not one of $candidates"
    }
    set candidates [list $::env(STAGE)]
  }
  foreach stage $candidates {
    if {[file readable $build_dir/$stage.odb]} {
      return $stage
    }
  }
  error "no database of [join $candidates {, }] in $build_dir"
}

proc stage_remark {stage} {
  if {$stage eq "6_final"} {
    return "final database"
  }
  return "not the final database"
}

# A SPEF beside the database wins. A routed database without one is extracted, and an unrouted one is estimated.
proc load_parasitics {stage} {
  global build_dir platform routed_stages
  source $platform/setRC.tcl
  set spef $build_dir/$stage.spef
  if {[file readable $spef]} {
    read_spef $spef
    return "read from $spef"
  }
  # extract_parasitics alone leaves the timer without wires, so the result goes through a SPEF
  if {$stage in $routed_stages} {
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] extracted_[pid]_$stage.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    return "extracted with the platform's rules"
  }
  if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
    return "estimated from global routing"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
