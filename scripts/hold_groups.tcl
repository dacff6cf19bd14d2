set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $root/flow/common.tcl
source $root/flow/$level/setup.tcl

set layout $::env(LAYOUT)
set tree_def $::env(TREE_DEF)
foreach file [list $layout $tree_def] {
  if {![file exists $file]} {
    error "hold_groups: missing $file"
  }
}
if {[file extension $layout] eq ".def"} {
  read_physical
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# block masters
if {$level eq "mfib"} {
  set sram_masters [list $trie_master $bitmap_master]
  set sensor_masters [list $sensor_master]
  set way_masters [list $way_master]
} else {
  set sram_masters [list $sram_master]
  set sensor_masters {}
  set way_masters {}
}

# Repair names every cell that it adds for hold hold<N>. A cell of that name
# counts only if its master is a buffer or delay cell with one input and one
# output, so that a register or gate of a like name stops the count.
proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc check_hold_master {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  set master [[$inst getMaster] getName]
  if {$inputs != 1 || $outputs != 1 || ![regexp {^(HB|BUF)} $master]} {
    error "hold_groups: [$inst getName] is a $master, not a buffer or delay cell"
  }
}

# A block or a cell with a clock pin ends a timing path, every other cell is
# crossed from each input to each output.
array set boundary_cache {}
proc is_boundary {inst} {
  global boundary_cache
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists boundary_cache($name)]} {
    set clocked [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    set boundary_cache($name) $clocked
  }
  return $boundary_cache($name)
}

proc port_family {name} {
  switch -regexp -- $name {
    {^req_} {return "req_*"}
    {^(apb_|presetn$)} {return "apb_* and presetn"}
    {^near_key_} {return "near_key_*"}
    {^far_res_} {return "far_res_*"}
    {^scan_in} {return "scan_in*"}
  }
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

# start kinds of a net: {port FAMILY}, {launch MASTER} or constant
array set start_cache {}
proc net_starts {net} {
  global start_cache
  if {[info exists start_cache($net)]} {
    return $start_cache($net)
  }
  set start_cache($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [port_family [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_boundary $inst]} {
      lappend found [list launch [[$inst getMaster] getName]]
      continue
    }
    set inputs 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        incr inputs
        lappend found {*}[net_starts [$input getNet]]
      }
    }
    if {$inputs == 0} {
      lappend found constant
    }
  }
  set start_cache($net) [lsort -unique $found]
  return $start_cache($net)
}

# end pins of a hold cell, through further hold cells and logic:
# {KIND PIN}, where KIND is sensor, scan, sram, way, register, clock or port
proc cell_ends {inst} {
  global sensor_masters sram_masters way_masters
  set ends {}
  set seen {}
  set pending [list [[$inst findITerm Y] getNet]]
  if {[lindex $pending 0] eq "NULL"} {
    return {}
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [$load getName]/[[$iterm getMTerm] getName]
      if {![is_boundary $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$master in $sensor_masters} {
        lappend ends [list sensor $pin]
      } elseif {$master in $sram_masters} {
        lappend ends [list sram $pin]
      } elseif {$master in $way_masters} {
        lappend ends [list way $pin]
      } elseif {[[$load getMaster] isBlock]} {
        lappend ends [list block $pin]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend ends [list clock $pin]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list scan $pin]
      } else {
        lappend ends [list register $pin]
      }
    }
  }
  return [lsort -unique $ends]
}

# Groups are tried in this order, and a cell whose paths fit more than one
# goes to the first. The sensor's 0.5 ns hold outweighs the other needs, and a
# shift link is a bare wire, so it is the shortest of the paths on its net.
proc classify {inst} {
  set name [$inst getName]
  set ends [cell_ends $inst]
  set starts [net_starts [[$inst findITerm A] getNet]]
  if {[llength $ends] == 0} {
    error "hold_groups: $name feeds no endpoint"
  }
  if {[llength $starts] == 0} {
    error "hold_groups: $name has no driver behind it"
  }
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  foreach kind {block clock} {
    if {$kind in $end_kinds} {
      error "hold_groups: $name ends at [lindex [lsearch -inline -index 0 $ends $kind] 1], a $kind pin of no known group"
    }
  }
  set ports [lsort -unique [lmap start $starts {expr {[lindex $start 0] eq "port" ? [lindex $start 1] : [continue]}}]]
  set launches [lsearch -all -inline -index 0 $starts launch]
  if {[llength $ports] == 0 && [llength $launches] == 0} {
    error "hold_groups: $name is driven by constants alone"
  }

  set fits {}
  if {"sensor" in $end_kinds} {
    set pin [lindex [lsort [lmap end [lsearch -all -inline -index 0 $ends sensor] {lindex $end 1}]] 0]
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] "" base
    lappend fits [list sensor "$base pin" $pin]
  }
  if {"scan" in $end_kinds || "scan_in*" in $ports} {
    set subgroup [expr {"scan_in*" in $ports ? "from scan_in ports" : "shift links"}]
    set pin [lindex [lsearch -inline -index 0 $ends scan] 1]
    if {$pin eq ""} {
      set pin [lindex $ends 0 1]
    }
    lappend fits [list "scan inputs" $subgroup $pin]
  }
  set data_ports [lsearch -all -inline -not -exact $ports scan_in*]
  if {[llength $data_ports] > 0} {
    set order {req_* {apb_* and presetn} near_key_* far_res_*}
    set family [lindex [lsort -command [list by_order $order] $data_ports] 0]
    set data_ends [lsearch -all -inline -index 0 -not $ends scan]
    if {[llength $data_ends] == 0} {
      set data_ends $ends
    }
    set pin [lindex $data_ends 0 1]
    lappend fits [list "request inputs" $family $pin]
  }
  if {[llength $launches] > 0} {
    foreach {kind label} {way "way pins" sram "SRAM pins" port "output ports" register "flip-flops"} {
      if {$kind in $end_kinds} {
        lappend fits [list internal $label [lindex [lsearch -inline -index 0 $ends $kind] 1]]
        break
      }
    }
  }
  if {[llength $fits] == 0} {
    error "hold_groups: $name fits no group (ends [lrange $ends 0 2], starts [lrange $starts 0 2])"
  }
  return $fits
}

proc by_order {order a b} {
  set ia [lsearch -exact $order $a]
  set ib [lsearch -exact $order $b]
  if {$ia < 0} {set ia [llength $order]}
  if {$ib < 0} {set ib [llength $order]}
  if {$ia != $ib} {
    return [expr {$ia - $ib}]
  }
  return [string compare $a $b]
}

# cells of the tree stage, by name from its DEF
set tree_cells {}
set channel [open $tree_def]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
    dict set tree_cells $name 1
  }
}
close $channel

# count
set count 0
set shared {}
set rows {}
set types {}
set endpoints {}
set listing {}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
foreach inst [lsort -command compare_names $hold_cells] {
  check_hold_master $inst
  set fits [classify $inst]
  lassign [lindex $fits 0] group_name subgroup end
  set group [list $group_name $subgroup]
  set stage [expr {[dict exists $tree_cells [$inst getName]] ? "tree" : "later"}]
  set master [[$inst getMaster] getName]
  dict incr rows [list {*}$group $stage]
  dict incr types [list $master [lindex $group 0] $stage]
  dict set endpoints $group $end 1
  foreach fit [lrange $fits 1 end] {
    dict incr shared [list {*}$group [lindex $fit 0]]
  }
  set others [lmap fit [lrange $fits 1 end] {join [lrange $fit 0 1] ": "}]
  lappend listing [list [$inst getName] $master $stage {*}$group $end [join $others ", "]]
  incr count
}
if {$count == 0} {
  error "hold_groups: no hold cells in $layout"
}

proc row_count {rows key} {
  return [expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}]
}

# table
set groups {{request inputs} {scan inputs} sensor internal}

# subgroups listed even when empty
if {$level eq "mfib"} {
  set listed {
    {request inputs} {req_* {apb_* and presetn}}
    {scan inputs} {{from scan_in ports} {shift links}}
    sensor {{en pin} {start pin} {trim pin}}
    internal {{way pins} {SRAM pins} {output ports} flip-flops}
  }
} else {
  set listed {
    {request inputs} {near_key_* far_res_*}
    {scan inputs} {{from scan_in ports} {shift links}}
    sensor {}
    internal {{SRAM pins} {output ports} flip-flops}
  }
}
set report [open $::env(REPORT_FILE) w]
puts $report "Hold cells of $level in $layout, $count in all"
puts $report "Tree stage cells are those named in $tree_def, later ones were added from global routing on."
puts $report ""
puts $report [format "%-16s %-22s %7s %7s %7s %9s" group subgroup cells tree later endpoints]
set totals {tree 0 later 0}
foreach group $groups {
  set subgroups [dict get $listed $group]
  foreach key [dict keys $rows] {
    if {[lindex $key 0] eq $group && [lindex $key 1] ni $subgroups} {
      lappend subgroups [lindex $key 1]
    }
  }
  set group_tree 0
  set group_later 0
  foreach subgroup $subgroups {
    set tree [row_count $rows [list $group $subgroup tree]]
    set later [row_count $rows [list $group $subgroup later]]
    set ends 0
    if {[dict exists $endpoints [list $group $subgroup]]} {
      set ends [dict size [dict get $endpoints [list $group $subgroup]]]
    }
    puts $report [format "%-16s %-22s %7d %7d %7d %9d" $group $subgroup [expr {$tree + $later}] $tree $later $ends]
    incr group_tree $tree
    incr group_later $later
  }
  puts $report [format "%-16s %-22s %7d %7d %7d" $group "all" [expr {$group_tree + $group_later}] $group_tree $group_later]
  dict incr totals tree $group_tree
  dict incr totals later $group_later
}
puts $report [format "%-16s %-22s %7d %7d %7d" total "" $count [dict get $totals tree] [dict get $totals later]]
puts $report ""
puts $report "A cell whose paths fit more than one group is counted in the first of sensor,"
puts $report "scan inputs, request inputs and internal. Such cells:"
puts $report ""
puts $report [format "%-16s %-22s %-16s %7s" group subgroup "also fits" cells]
dict for {key cells} $shared {
  lassign $key group subgroup other
  puts $report [format "%-16s %-22s %-16s %7d" $group $subgroup $other $cells]
}
if {[dict size $shared] == 0} {
  puts $report "none"
}
puts $report ""

puts $report [format "%-22s %7s %7s %7s %8s %8s %8s %8s" "cell type" cells tree later request scan sensor internal]
foreach master [lsort -unique [lmap key [dict keys $types] {lindex $key 0}]] {
  set tree 0
  set later 0
  set by_group {}
  foreach group $groups {
    set cells 0
    foreach stage {tree later} {
      set n [row_count $types [list $master $group $stage]]
      incr cells $n
      incr $stage $n
    }
    lappend by_group $cells
  }
  puts $report [format "%-22s %7d %7d %7d %8d %8d %8d %8d" $master [expr {$tree + $later}] $tree $later {*}$by_group]
}
close $report

set cell_file [file rootname $::env(REPORT_FILE)]_cells.txt
set channel [open $cell_file w]
foreach entry $listing {
  puts $channel [join $entry "\t"]
}
close $channel

puts -nonewline [read_file $::env(REPORT_FILE)]
