source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set name ${mode}_[string tolower $corner]
set report $reports_dir/$name.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

# worst paths
# A session in which nothing is timed reports an infinite slack, and that
# counts as a miss.
set misses 0
set summary [open $reports_dir/$name.txt w]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq "" || abs([$worst slack]) > 1e-6} {
    puts "flat_timing: MISS $check $mode $corner, no constrained path"
    incr misses
    continue
  }
  set slack [expr {[$worst slack] * 1e9}]
  set start [get_full_name [$worst startpoint]]
  set end [get_full_name [$worst pin]]
  set line [format "worst %s %s %s %+.3f ns from %s to %s" $check $mode $corner $slack $start $end]
  puts $summary $line
  if {$slack < 0} {
    puts "flat_timing: MISS $line"
    incr misses
  } else {
    puts "flat_timing: pass $line"
  }
}

# partition crossings
source [file join [file dirname [file normalize [info script]]] crossings.tcl]
set checks 2
foreach {line slack} [crossing_slacks $mode $corner] {
  incr checks
  if {$slack eq ""} {
    puts "flat_timing: MISS $line"
    incr misses
    continue
  }
  puts $summary $line
  if {$slack < 0} {
    puts "flat_timing: MISS $line"
    incr misses
  } else {
    puts "flat_timing: pass $line"
  }
}
close $summary

if {$misses > 0} {
  puts "flat_timing: $mode at $corner misses $misses of $checks, paths in $report"
  exit 1
}
puts "flat_timing: $mode at $corner meets setup and hold, paths in $report"
