# Worst setup paths by group, with what each is made of: launch clock, cells,
# wires, SRAM access and hold cells. A level is read from RESULTS_DIR/STAGE
# (placement and global-route stages with their estimated parasitics), or,
# with TOP_RESULTS and WAY_RESULTS set, both final levels flat.
set root [file dirname [file dirname [file normalize [info script]]]]
set stage $::env(STAGE)

if {$stage eq "flat"} {
  source [file join $root scripts flat_design.tcl]
} else {
  set flow_dir [file join $root flow]
  source $flow_dir/common.tcl
  source $flow_dir/$::env(LEVEL)/setup.tcl
  set ::clock_tree_built [expr {$stage ne "3_place"}]
  open_stage $stage
  if {$stage eq "3_place"} {
    estimate_parasitics -placement
  } elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
  } else {
    error "path_groups: no parasitics for stage $stage"
  }
}

# groups
set srams [get_cells -hier -filter "ref_name =~ fakeram*"]
if {[llength $srams] == 0} {
  error "path_groups: no SRAM found"
}
group_path -name in2reg -from [all_inputs]
group_path -name reg2out -to [all_outputs]
group_path -name sram_read -from $srams
group_path -name sram_write -to $srams
set groups {in2reg reg2out sram_read sram_write clk}

proc is_hold_cell {inst} {
  set master [get_property $inst ref_name]
  return [expr {[string match HB* $master] || [string match hold* [get_name $inst]]}]
}

proc describe {end} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set launch [get_property $first arrival]
  set start_inst [expr {[get_property [get_property $first pin] is_port] ? "" : [[get_property $first pin] instance]}]
  set cells 0.0
  set wires 0.0
  set sram 0.0
  set hold 0.0
  set hold_count 0
  set previous $launch
  set stages 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delta [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $delta}]
      continue
    }
    set inst [$pin instance]
    incr stages
    if {$start_inst ne "" && $inst eq $start_inst && [string match fakeram* [get_property $inst ref_name]]} {
      set sram [expr {$sram + $delta}]
    } elseif {[is_hold_cell $inst]} {
      set hold [expr {$hold + $delta}]
      incr hold_count
    } else {
      set cells [expr {$cells + $delta}]
    }
  }
  return [format "launch %.1f cells %.1f (%d stages) wires %.1f sram %.1f hold %d %.1f arrival %.1f" \
    $launch $cells $stages $wires $sram $hold_count $hold $previous]
}

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set out [open $::env(REPORT_FILE) w]
foreach group $groups {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "group $group: no paths"
    continue
  }
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set worst [expr {[[lindex $ends 0] slack] * 1e12}]
  puts $out [format "group %s: %d endpoints, worst %+.1f ps, %d failing, TNS %.1f ps" $group [llength $ends] $worst $failing $tns]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    puts $out [format "  %+.1f %s -> %s: %s" [expr {[$end slack] * 1e12}] \
      [get_full_name [$end startpoint]] [get_full_name [$end pin]] [describe $end]]
  }
}
close $out
puts "path_groups: wrote $::env(REPORT_FILE)"
