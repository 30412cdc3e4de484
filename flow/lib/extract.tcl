source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# Extraction changes the wires in memory, so it runs in a session of its own that saves no database.
set_thread_count $threads
read_db $build_dir/$::env(STAGE).odb

# cut resistances, rules and process corner as sign-off extracts
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build_dir/$::env(STAGE).spef
write_spef $spef

# corner files
# Sign-off times the slow and fast corners on this one extraction with only the header's capacitance unit changed
# (*C_UNIT 1.12 PF and 0.88 PF in its slow and fast SPEF headers, 1 PF at typical), so resistance stays as extracted.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set input [open $spef]
  set output [open $build_dir/$::env(STAGE)_$corner.spef.part w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
    if {[string match {\*NAME_MAP*} $line]} break
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    fatal "$spef has no *C_UNIT 1 PF line in its header"
  }
  file rename -force $build_dir/$::env(STAGE)_$corner.spef.part $build_dir/$::env(STAGE)_$corner.spef
}
