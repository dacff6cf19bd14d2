# Reach of the spare cells on a routed level
# For every group of spare cells (flow/spares.tcl) in the level's final
# layout: its centre, its cells, and the registers within spare_near_reach
# um of it with their worst setup slack at the corner, at the D pin and on
# the paths that leave the register. Then the reach: the register farthest
# from its nearest group, over all registers (bound spare_reach) and over
# the level's near registers (bound spare_near_reach). A reach over its
# bound, a level with fewer groups than its grade places, or a register
# with no timing is a miss, and the script fails.
#
# LEVEL       mfib or mfib_way
# RESULTS_DIR the level's layout (6_final.odb and final.spef)
# REPORTS_DIR where spare_reach.txt is written
# CORNER      SS, FF or TT
# SPARE_DROP  optional: a group (spare_gNN) taken out before measuring, to
#             see the check fail
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $root/flow/common.tcl
source $root/flow/$level/setup.tcl
source $root/flow/spares.tcl

set corner $::env(CORNER)
set spef $results_dir/final.spef
foreach file [list $results_dir/6_final.odb $spef] {
  if {![file exists $file]} {
    error "spare_reach: missing $file"
  }
}
set ::clock_tree_built 1
open_stage 6_final [list $corner]
read_spef $spef

if {$level eq "mfib"} {
  set expected [expr {$top_spares ? 1 : 0}]
  set near_patterns $spare_near_registers
} else {
  set expected [expr {[llength $way_spare_sites] / 2}]
  set near_patterns {}
}
if {$expected == 0} {
  error "spare_reach: grade $mfib_grade places no spare cells in $level"
}

set misses 0
proc result {ok text} {
  global misses report
  set line "[expr {$ok ? {pass} : {MISS}}] $text"
  puts "spare_reach: $line"
  puts $report $line
  if {!$ok} {
    incr misses
  }
}

# groups and their cells
set centres [spare_group_centres]
set drop [expr {[info exists ::env(SPARE_DROP)] ? $::env(SPARE_DROP) : ""}]
if {$drop ne ""} {
  if {![dict exists $centres $drop]} {
    error "spare_reach: no group $drop to take out"
  }
  dict unset centres $drop
  puts "spare_reach: $drop taken out"
}
set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] all group]} {
    dict lappend cells $group [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "spare_reach: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
}

file mkdir $reports_dir
set report [open $reports_dir/spare_reach.txt w]
puts $report "# spare cells of $level, grade $mfib_grade, setup slack at $corner"
puts $report "# written by scripts/spare_reach.tcl"

# registers, their nearest group and their slack
set registers [spare_registers]
proc nearest {x y} {
  global centres
  set best {}
  dict for {group centre} $centres {
    set d [spare_distance [list $x $y] $centre]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $group $d]
    }
  }
  return $best
}

proc register_slack {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "spare_reach: register $name not found in timing"
  }
  set result {}
  foreach pins {{D} {Q QN}} {
    set worst {}
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ni $pins} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend result $worst
  }
  return $result
}

puts $report [format "%-10s %9s %9s %5s %6s %10s %10s  %s" group x_um y_um cells near d_slack_ps q_slack_ps worst_near_register]
set near_of [dict create]
foreach register $registers {
  lassign $register name x y
  dict for {group centre} $centres {
    if {[spare_distance [list $x $y] $centre] <= $spare_near_reach} {
      dict lappend near_of $group $name
    }
  }
}
dict for {group centre} $centres {
  set names [expr {[dict exists $near_of $group] ? [dict get $near_of $group] : {}}]
  set worst_d {}
  set worst_q {}
  set worst_name -
  foreach name $names {
    lassign [register_slack $name] d q
    if {$d ne "" && ($worst_d eq "" || $d < $worst_d)} {
      set worst_d $d
      set worst_name $name
    }
    if {$q ne "" && ($worst_q eq "" || $q < $worst_q)} {
      set worst_q $q
    }
  }
  puts $report [format "%-10s %9.2f %9.2f %5d %6d %10s %10s  %s" $group {*}$centre \
    [llength [dict get $cells $group]] [llength $names] \
    [expr {$worst_d eq "" ? "-" : [format %+.1f $worst_d]}] \
    [expr {$worst_q eq "" ? "-" : [format %+.1f $worst_q]}] $worst_name]
}

# named registers: the priority stage's reverse-path register, where the
# level has it
foreach pattern {u_result.priority_rpf*} {
  foreach register $registers {
    lassign $register name x y
    if {[string match $pattern $name]} {
      lassign [nearest $x $y] group distance
      lassign [register_slack $name] d q
      puts $report [format "register %s at (%.2f, %.2f): nearest %s, %.2f um; setup slack %+.1f ps at D, %+.1f ps after Q" \
        $name $x $y $group $distance $d $q]
    }
  }
}

# reach
set groups [dict size $centres]
set spare_cells 0
dict for {group names} $cells {
  if {[dict exists $centres $group]} {
    incr spare_cells [llength $names]
  }
}
result [expr {$groups >= $expected}] "$groups groups of $spare_cells cells, at least $expected"
set worst [spare_reach $registers [dict values $centres]]
result [expr {[lindex $worst 0] <= $spare_reach}] [format "reach %.2f um over %d registers, at %s; bound %.0f" \
  [lindex $worst 0] [llength $registers] [lindex $worst 1] $spare_reach]
if {[llength $near_patterns] > 0} {
  set near [lmap r $registers {
    set name [lindex $r 0]
    expr {[llength [lmap p $near_patterns {expr {[string match $p $name] ? 1 : [continue]}}]] ? $r : [continue]}
  }]
  if {[llength $near] == 0} {
    error "spare_reach: no register matches $near_patterns"
  }
  set worst [spare_reach $near [dict values $centres]]
  result [expr {[lindex $worst 0] <= $spare_near_reach}] [format "near reach %.2f um over %d registers (%s), at %s; bound %.0f" \
    [lindex $worst 0] [llength $near] $near_patterns [lindex $worst 1] $spare_near_reach]
}
close $report
if {$misses > 0} {
  puts "spare_reach: $level misses $misses"
  exit 1
}
puts "spare_reach: $level within reach, in $reports_dir/spare_reach.txt"
