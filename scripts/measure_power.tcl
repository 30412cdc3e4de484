source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl
source scripts/stage_database.tcl
proc fatal {message} {
  error $message
}

set typical_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set groups {Sequential Combinational Clock Macro Pad Total}

try {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
  define_corners typical
  foreach lib $typical_libs {
    read_liberty -corner typical $lib
  }
  set stage [newest_stage 3_place]
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_mode_constraints $sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics $stage]
  puts "database $build_dir/$stage.odb ([stage_remark $stage]), parasitics $parasitics"

  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
  tee -variable annotation -quiet {report_activity_annotation}
  puts $annotation
  set total 0
  set missing -1
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr total $count
      if {$source eq "unannotated"} {
        set missing $count
      }
    }
  }
  if {$total == 0 || $missing < 0} {
    error "no activity annotation report"
  }
  set annotated_pct [expr {100.0 * ($total - $missing) / $total}]
  puts [format "annotated %d of %d pins, %.1f%%" [expr {$total - $missing}] $total $annotated_pct]
  if {$annotated_pct < 95.0} {
    error [format "the activity covers %.1f%% of the pins, under 95%%" $annotated_pct]
  }
  tee -variable report -quiet {report_power -digits 6}
  puts $report

  # one figure a group, in watts: internal, switching, leakage, total
  set figures [dict create]
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in $groups && [llength $words] >= 5 && [string is double -strict [lindex $words 4]]} {
      dict set figures [lindex $words 0] [lindex $words 4]
    }
  }
  foreach group $groups {
    if {![dict exists $figures $group]} {
      error "no $group line in report_power"
    }
  }
  set cells [expr {[dict get $figures Sequential] + [dict get $figures Combinational] + [dict get $figures Clock]}]
  puts [format "POWER %s annotated_pct=%.1f cells_mw=%.4f sequential_mw=%.4f combinational_mw=%.4f clock_mw=%.4f macro_mw=%.4f pad_mw=%.4f total_mw=%.4f" \
    $::env(LABEL) $annotated_pct [expr {1e3 * $cells}] [expr {1e3 * [dict get $figures Sequential]}] \
    [expr {1e3 * [dict get $figures Combinational]}] [expr {1e3 * [dict get $figures Clock]}] \
    [expr {1e3 * [dict get $figures Macro]}] [expr {1e3 * [dict get $figures Pad]}] [expr {1e3 * [dict get $figures Total]}]]

  # Where the power goes: each cell's total from report_power -instances, summed by clock branch and by RTL unit.
  # A listing that does not add up to the groups above stops the measurement.
  set listing [file rootname $::env(VCD)]_instances.rpt
  report_power -instances [get_cells *] -digits 9 > $listing
  set cell_power [dict create]
  set file [open $listing r]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [string is double -strict [lindex $words 3]]} {
      dict set cell_power [lindex $words 4] [lindex $words 3]
    }
  }
  close $file
  if {[dict size $cell_power] == 0} {
    error "no cell figures in $listing"
  }

  # registers and latches by clock pin and its activity, SRAMs left out like the macro group
  set register_pins [dict create]
  set spare_flops {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    # A spare flop with CLK on its group's tie net is reached by no clock branch and is summed apart; a wired-in
    # one is listed like any register.
    set net [$iterm getNet]
    if {[string match {spare_g*_flop_*} [[$iterm getInst] getName]] && $net ne "NULL" &&
        [regexp {^spare_g\d\d_(low|high)_\d+$} [$net getName]]} {
      lappend spare_flops [[$iterm getInst] getName]
      continue
    }
    set activity [lindex [get_property $pin activity] 0]
    if {![string is double -strict $activity]} {
      error "no activity on [get_full_name $pin]"
    }
    if {[string match RM_* [[[$iterm getInst] getMaster] getName]]} continue
    dict set register_pins [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] $activity]
  }
  if {[dict size $register_pins] == 0} {
    error "no register clock pins"
  }
  set spare_w 0.0
  foreach name $spare_flops {
    if {![dict exists $cell_power $name]} {
      error "no figure for $name in $listing"
    }
    set spare_w [expr {$spare_w + [dict get $cell_power $name]}]
  }
  if {[llength $spare_flops] > 0} {
    puts [format "spare flops outside the clock branches: %d, %.4f mW" [llength $spare_flops] [expr {1e3 * $spare_w}]]
  }

  # units
  # Names are folded over lane and node indices. A unit is the first level of the RTL hierarchy, and a unit
  # that holds more than a quarter of the registers is listed by its sub-units instead.
  proc unit_path {name levels} {
    set parts [split [regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] {[*]}] .]
    set path {}
    set found 0
    foreach part [lrange $parts 0 end-1] {
      lappend path $part
      if {[string match u_* $part] && [incr found] == $levels} {
        break
      }
    }
    return [join $path .]
  }
  set counts [dict create]
  foreach name [dict keys $register_pins] {
    dict incr counts [unit_path $name 1]
  }
  set split_units {}
  dict for {unit count} $counts {
    if {$unit ne "" && 4 * $count > [dict size $register_pins]} {
      lappend split_units $unit
    }
  }
  proc unit_of {name} {
    global split_units
    set unit [unit_path $name 1]
    if {$unit in $split_units} {
      set unit [unit_path $name 2]
    }
    return [expr {$unit eq "" ? "top level" : $unit}]
  }

  # Clock branches. Every clock gate and clock mux of the RTL starts one, named after the instance that holds the
  # cell. A gate that feeds a mux of the same unit directly, as in a clock controller, makes one branch with it,
  # named after the unit. The synthesis enable gates and the flow's copies of them belong to the branch above them.
  set block [ord::get_db_block]
  proc unit_instance {name} {
    set path {}
    foreach part [split [string map {\\ ""} $name] .] {
      lappend path $part
      if {[string match u_* $part]} {
        break
      }
    }
    return [join $path .]
  }
  proc on_clock_net {inst pins} {
    foreach pin $pins {
      set net [net_of $inst $pin]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  set root_branch [dict create]
  set root_outputs [dict create]
  set clock_pads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn* $master] && [on_clock_net $inst p2c]} {
      lappend clock_pads $inst
      continue
    }
    if {[string match sg13g2_*lgcp* $master] && ![string match enable_gate_* $name]} {
      set output GCLK
    } elseif {[string match sg13g2_mux2* $master] && [on_clock_net $inst {A0 A1 X}]} {
      set output X
    } else {
      continue
    }
    if {[net_of $inst $output] eq "NULL"} {
      error "the clock root $name drives nothing"
    }
    set plain [string map {\\ ""} $name]
    dict set root_branch $name [expr {[string first . $plain] > 0 ? [regsub {\.[^.]*$} $plain ""] : $plain}]
    dict set root_outputs $name [net_of $inst $output]
  }
  if {[dict size $root_branch] == 0} {
    error "no clock gate or clock mux found"
  }
  dict for {name output} $root_outputs {
    foreach iterm [$output getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && $load ne $name && [dict exists $root_outputs $load] \
          && [unit_instance $name] eq [unit_instance $load]} {
        dict set root_branch $name [unit_instance $name]
        dict set root_branch $load [unit_instance $load]
      }
    }
  }

  # member: cell name -> branch, kind (clock or register), enable gate above it
  set member [dict create]
  proc walk_branch {branch start {inside {}}} {
    global member register_pins root_branch
    set queue [list [list $start ""]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net family
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $member $name]} continue
        set owner $branch
        foreach root $inside {
          if {[string first $root. [string map {\\ ""} $name]] == 0} {
            set owner $root
          }
        }
        if {[dict exists $register_pins $name]} {
          if {$pin eq [lindex [dict get $register_pins $name] 0]} {
            dict set member $name [list $owner register $family]
          }
          continue
        }
        if {[dict exists $root_branch $name] && [dict get $root_branch $name] ne $branch} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp|mux2)} $master] || $pin ni {A CLK A0 A1}} continue
        set below $family
        if {[string match enable_gate_* $name] && [string match *lgcp* $master]} {
          set below [regsub {_copy_[0-9]+$} $name ""]
        }
        dict set member $name [list $owner clock $below $pin]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $below]
          }
        }
      }
    }
  }
  dict for {name branch} $root_branch {
    if {![dict exists $member $name]} {
      dict set member $name [list $branch clock ""]
    }
  }
  dict for {name branch} $root_branch {
    walk_branch $branch [dict get $root_outputs $name]
  }
  # Registers clocked straight from a pad stand ahead of every root. They belong to the root element whose
  # instance holds them (the controllers' own registers), or else to the pad.
  set root_names [lsort -unique [dict values $root_branch]]
  foreach pad $clock_pads {
    walk_branch [$pad getName] [net_of $pad p2c] $root_names
  }
  set orphans {}
  foreach name [dict keys $register_pins] {
    if {![dict exists $member $name]} {
      lappend orphans [string map {\\ ""} $name]
    }
  }
  if {[llength $orphans] > 0} {
    error "[llength $orphans] registers outside every clock branch, such as [join [lrange $orphans 0 4] {, }]"
  }

  # The enable gates made from one synthesis gate form a group, listed under the unit that most of their
  # registers belong to.
  set family_counts [dict create]
  dict for {name entry} $member {
    lassign $entry branch kind family
    if {$kind eq "register" && $family ne ""} {
      dict incr family_counts [list $family [unit_of $name]]
    }
  }
  set family_unit [dict create]
  set family_best [dict create]
  dict for {key count} $family_counts {
    lassign $key family unit
    if {![dict exists $family_best $family] || $count > [dict get $family_best $family]} {
      dict set family_best $family $count
      dict set family_unit $family $unit
    }
  }

  # sums by branch and by gated unit within it
  proc add {table key values} {
    upvar $table sums
    foreach {field value} $values {
      dict set sums $key $field [expr {([dict exists $sums $key $field] ? [dict get $sums $key $field] : 0) + $value}]
    }
  }
  proc sum_of {sums key field} {
    return [expr {[dict exists $sums $key $field] ? [dict get $sums $key $field] : 0}]
  }
  proc milliwatts {watts} {
    return [format %.4f [expr {1e3 * $watts}]]
  }
  set branch_sums [dict create]
  set part_sums [dict create]
  set members [open [file rootname $::env(VCD)]_branches.rpt w]
  puts $members "branch kind group instance activity_per_s power_w"
  dict for {name entry} $member {
    lassign $entry branch kind family
    if {![dict exists $cell_power $name]} {
      error "no figure for $name in $listing"
    }
    set watts [dict get $cell_power $name]
    if {$family ne ""} {
      set part [expr {[dict exists $family_unit $family] ? "gated [dict get $family_unit $family]" : "gated (no registers)"}]
    } elseif {$kind eq "register"} {
      set part "ungated [unit_of $name]"
    } else {
      set part tree
    }
    if {$kind eq "register"} {
      set activity [lindex [dict get $register_pins $name] 1]
      set values [list register_w $watts registers 1 toggling_registers [expr {$activity > 0}]]
    } else {
      # a clock cell toggles when its output does, or its input for the tree builder's dummy loads
      set inst [$block findInst $name]
      set port [lindex $entry 3]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set port [[$output getMTerm] getName]
          break
        }
      }
      set pin [get_pins -quiet $name/$port]
      set activity [expr {$pin eq "" ? "" : [lindex [get_property $pin activity] 0]}]
      if {![string is double -strict $activity]} {
        error "no activity on the output of $name"
      }
      set column [expr {[regexp {^sg13g2_(s?lgcp|mux2)_} [[$inst getMaster] getName]] ? "gates" : "buffers"}]
      set values [list clock_w $watts $column 1 toggling_clock [expr {$activity > 0}]]
    }
    add branch_sums $branch $values
    add branch_sums total $values
    add part_sums [list $branch $part] $values
    puts $members [format "%s %s %s %s %.6g %.6g" $branch $kind [string map {" " _} $part] [string map {\\ ""} $name] $activity $watts]
  }
  close $members

  # pin and wire capacitance of every clock net, by its driver
  set drivers {}
  dict for {name entry} $member {
    lassign $entry branch kind family
    if {$kind eq "clock"} {
      lappend drivers $name $branch [expr {$family eq "" ? "tree" : "gated"}]
    }
  }
  foreach pad $clock_pads {
    lappend drivers [$pad getName] [$pad getName] tree
  }
  set scene [sta::cmd_scene]
  set nets [open [file rootname $::env(VCD)]_clock_nets.rpt w]
  puts $nets "branch group driver net pin_cap_f wire_cap_f activity_per_s"
  foreach {name branch group} $drivers {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set net [get_nets -of_objects $pin]
      set activity [lindex [get_property $pin activity] 0]
      if {![string is double -strict $activity]} {
        error "no activity on [get_full_name $pin]"
      }
      puts $nets [format "%s %s %s %s %.6g %.6g %.6g" $branch $group [string map {\\ ""} $name] \
        [string map {\\ ""} [get_full_name $net]] [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] $activity]
    }
  }
  close $nets

  # The branches must hold the clock and sequential groups of report_power, or the walk has missed part of a tree.
  foreach {field group} {clock_w Clock register_w Sequential} {
    set found [sum_of $branch_sums total $field]
    if {$field eq "register_w"} {
      set found [expr {$found + $spare_w}]
    }
    set expected [dict get $figures $group]
    if {abs($found - $expected) > 0.01 * $expected + 1e-6} {
      error "the clock branches hold [milliwatts $found] mW of the [milliwatts $expected] mW of the $group group"
    }
  }

  # clock tree and registers per branch, its gated parts below it
  set label $::env(LABEL)
  set row "%s %-8s %-*s %9s %11s %9s %7s %5s %18s %14s"
  puts [format $row BRANCH $label 48 branch clock_mW register_mW registers buffers gates toggling_registers toggling_clock]
  proc branch_row {prefix name sums key} {
    upvar row row label label
    set values {}
    foreach field {clock_w register_w} {
      lappend values [milliwatts [sum_of $sums $key $field]]
    }
    foreach field {registers buffers gates toggling_registers toggling_clock} {
      lappend values [sum_of $sums $key $field]
    }
    puts [format $row $prefix $label [expr {54 - [string length $prefix]}] $name {*}$values]
  }
  proc ranked {sums keys} {
    set weighted [lmap key $keys { list $key [expr {[sum_of $sums $key clock_w] + [sum_of $sums $key register_w]}] }]
    return [lmap item [lsort -real -index 1 -decreasing $weighted] { lindex $item 0 }]
  }
  foreach branch [ranked $branch_sums [lsearch -all -inline -exact -not [dict keys $branch_sums] total]] {
    branch_row BRANCH $branch $branch_sums $branch
    set parts [lsearch -all -inline -index 0 -exact [dict keys $part_sums] $branch]
    if {[llength $parts] > 1} {
      foreach key [ranked $part_sums $parts] {
        branch_row SUBBRANCH "  [lindex $key 1]" $part_sums $key
      }
    }
  }
  branch_row BRANCH total $branch_sums total

  # cells by unit, clock tree apart
  set unit_sums [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match RM_* $master] || ![dict exists $cell_power $name]} continue
    set watts [dict get $cell_power $name]
    if {[dict exists $member $name] && [lindex [dict get $member $name] 1] eq "clock"} {
      set unit "clock tree"
      set values [list cells_w $watts]
    } elseif {[dict exists $register_pins $name]} {
      set unit [unit_of $name]
      set values [list cells_w $watts register_w $watts registers 1 \
        toggling_registers [expr {[lindex [dict get $register_pins $name] 1] > 0}]]
    } elseif {[regexp {^(u|g|gen)_} $name]} {
      set unit [unit_of $name]
      set values [list cells_w $watts]
    } else {
      set unit "other logic"
      set values [list cells_w $watts]
    }
    add unit_sums $unit $values
  }
  set row "%s %-8s %-50s %9s %11s %9s %18s"
  puts [format $row UNIT $label unit cells_mW register_mW registers toggling_registers]
  set listed 0.0
  foreach item [lsort -real -index 1 -decreasing [lmap unit [dict keys $unit_sums] { list $unit [sum_of $unit_sums $unit cells_w] }]] {
    lassign $item unit watts
    puts [format $row UNIT $label $unit [milliwatts $watts] [milliwatts [sum_of $unit_sums $unit register_w]] \
      [sum_of $unit_sums $unit registers] [sum_of $unit_sums $unit toggling_registers]]
    set listed [expr {$listed + $watts}]
  }
  puts [format $row UNIT $label total [milliwatts $listed] "" "" ""]
  if {abs($listed - $cells) > 0.01 * $cells + 1e-6} {
    error "the units hold [milliwatts $listed] mW of the [milliwatts $cells] mW of the cells"
  }
} on error {message} {
  puts "cannot measure power: $message"
  exit 1
}
