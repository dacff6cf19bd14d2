set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
source $root/flow/mfib/setup.tcl

set corner $::env(CORNER)
set spef $results_dir/final.spef
foreach file [list $results_dir/6_final.odb $spef] {
  if {![file exists $file]} {
    error "eco_cones: missing $file"
  }
}
set ::clock_tree_built 1
open_stage 6_final [list $corner]
read_spef $spef

# registers whose next state the ECO changes, by cone, and the registers
# whose outputs gain the cone's new loads
set cones {
  no_route {u_tag_shift.g_stage[2].g_check.rpf_match*}
  displaced {u_result.priority_rpf* u_result.priority_bitmap*}
}
set sources {
  no_route {u_request.request_rpf_iif*}
  displaced {u_way_merge.sg_hit* u_way_merge.star_hit* u_way_merge.sg_err* u_way_merge.star_err* u_trie.range_err*}
}

set report [open $reports_dir/eco_cones_[string tolower $corner].txt w]
foreach {cone patterns} $cones {
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
      error "eco_cones: $pattern matches [llength $cells] cells, not one"
    }
    set name [get_full_name $cells]
    set pin [get_pins $name/D]
    foreach {label side} {setup max hold min} {
      set path [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
      if {[llength $path] != 1} {
        error "eco_cones: no $label path to $name/D"
      }
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set line [format "%s %s %s %s %+.1f ps from %s" $cone $corner $label $name $slack $start]
      puts $report $line
      puts "eco_cones: $line"
    }
  }
}

# every path from the new loads' registers, wherever it ends
foreach {cone patterns} $sources {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "eco_cones: $pattern matches no cell"
    }
    foreach cell $cells {
      lappend pins [get_pins [get_full_name $cell]/QN]
    }
  }
  foreach {label side} {setup max hold min} {
    set path [find_timing_paths -from $pins -path_delay $side -group_path_count 1]
    if {[llength $path] != 1} {
      error "eco_cones: no $label path from the $cone sources"
    }
    set line [format "%s %s %s from %d sources %+.1f ps to %s" $cone $corner $label [llength $pins] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "eco_cones: $line"
  }
}
close $report
