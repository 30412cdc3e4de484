set stage_order {6_final 5_sck 5_eco_final 5_read 5_eco_electrical 5_eco 5_route 5_1_grt 4_cts 3_place}
set routed_stages {6_final 5_sck 5_eco_final 5_read 5_eco_electrical 5_eco 5_route}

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

# SPEFs beside the database win, one for each loaded corner. A routed database without them is extracted, and an
# unrouted one is estimated.
proc load_parasitics {stage} {
  global build_dir platform routed_stages threads
  source $platform/setRC.tcl
  set suffixes {slow _slow typ "" typical "" fast _fast}
  set corners [sta::scenes]
  foreach corner $corners {
    if {![dict exists $suffixes $corner]} {
      error "no SPEF is written for the corner $corner"
    }
  }
  set spefs [lmap corner $corners { string cat $build_dir/$stage [dict get $suffixes $corner] .spef }]
  if {[llength [lmap spef $spefs { if {[file readable $spef]} continue; set spef }]] == 0} {
    foreach corner $corners spef $spefs {
      read_spef -corner $corner $spef
    }
    return "read from [join $spefs {, }]"
  }
  # extract_parasitics alone leaves the timer without wires, so a separate openroad run extracts the database in a
  # scratch folder and its SPEFs are read from there
  if {$stage in $routed_stages} {
    set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] extracted_[pid]]
    file mkdir $folder
    file link -symbolic $folder/$stage.odb [file normalize $build_dir/$stage.odb]
    if {[catch {exec env BUILD_DIR=$folder STAGE=$stage THREADS=$threads openroad -no_init -exit flow/lib/extract.tcl \
      >& $folder/extract.log} message]} {
      error "extraction of $stage failed: $message"
    }
    foreach corner $corners {
      read_spef -corner $corner $folder/$stage[dict get $suffixes $corner].spef
    }
    file delete -force $folder
    return "extracted as sign-off extracts"
  }
  if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
    return "estimated from global routing"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
