source [file join [file dirname [file normalize [info script]]] level_timing.tcl]

# worst setup and hold slack of the level, and of the paths through each
# port, in ps, one line each
set file [open $::env(SLACK_FILE) w]
foreach {check side} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "handoff_slacks: no $check path in $level"
  }
  puts $file [format "worst %s %.3f %s %s" $check [sta::time_sta_ui [$worst slack]] \
    [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
}
set ports 0
foreach port [get_ports *] {
  puts $file [format "port %s %s %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
  incr ports
}
close $file
puts "handoff_slacks: $level at $corner, $ports ports in $::env(SLACK_FILE)"
