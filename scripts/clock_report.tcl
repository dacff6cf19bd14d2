source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# bounds, ps
# The way's inputs are held 30 ps (key) and 15 ps (result) after the clock,
# and its outputs for that budget plus the clock offset between the two
# sides of a partition boundary. The offset is bounded to 30 ps at SS and FF
# (specification, Clock tree); at 45 ps the early budgets that flat timing
# gives would be near zero. The top's port budgets count from the mean
# arrival, and a port register may stand off it by 5% of the period, as the
# sign-off allows a level's own port registers, here against the mean of the
# whole engine.
set interface_bound 30.0
set port_bound 50.0

# register arrivals
# Clock gates and macros are no sinks of the tree and stay out of the mean.
set arrival {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set arrival [get_full_name $cell] [clock_latency $pin [$scene name]]
}
if {[dict size $arrival] == 0} {
  error "clock_report: no register on clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
set report [open $reports_dir/clock_[string tolower $corner].txt w]
proc say {line} {
  global report
  puts $report $line
  puts "clock_report: $line"
}
say [format "%s, %d registers on clk, mean arrival %.1f ps" $corner [dict size $arrival] $mean]

# arrivals of the registers on the far side of some pins, as {name arrival}
proc registers_of {pins direction} {
  global arrival
  if {[llength $pins] == 0} {
    error "clock_report: no pins to trace"
  }
  if {$direction eq "launch"} {
    set ends [get_fanin -to $pins -flat -startpoints_only -only_cells]
  } else {
    set ends [get_fanout -from $pins -flat -endpoints_only -only_cells]
  }
  set found {}
  foreach cell $ends {
    set name [get_full_name $cell]
    if {[dict exists $arrival $name]} {
      dict set found $name [dict get $arrival $name]
    }
  }
  if {[dict size $found] == 0} {
    error "clock_report: no register on the $direction side of [get_full_name [lindex $pins 0]]"
  }
  return $found
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set misses 0

# ways
foreach way $way_instances {
  set root_pins [get_fanout -from [get_pins $way/clk] -flat -pin_levels 1]
  set root_pin [lindex [lmap pin $root_pins {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}] 0]
  if {$root_pin eq ""} {
    error "clock_report: $way/clk drives nothing"
  }
  set pin_arrival [clock_latency $root_pin [$scene name]]
  set inside [dict values [dict filter $arrival key $way/*]]
  set way_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
  say [format "%s %s clock pin %.1f, own insertion %.1f, %d registers at %+.1f to %+.1f from the mean" \
    $corner $way $pin_arrival [expr {$way_mean - $pin_arrival}] [llength $inside] \
    [expr {[tcl::mathfunc::min {*}$inside] - $mean}] [expr {[tcl::mathfunc::max {*}$inside] - $mean}]]
}

# partition boundaries
# Each boundary pairs the registers that launch onto a bus with those that
# capture it, and the worst offset is taken over every such pair.
set boundaries {
  "spine to u_way1 key"    u_way1/near_key_*
  "u_way1 to spine result" u_way1/near_res_*
  "u_way1 to u_way0 key"   u_way0/near_key_*
  "u_way0 to u_way1 result" u_way0/near_res_*
  "spine to u_way2 key"    u_way2/near_key_*
  "u_way2 to spine result" u_way2/near_res_*
  "u_way2 to u_way3 key"   u_way3/near_key_*
  "u_way3 to u_way2 result" u_way3/near_res_*
}
foreach {label pattern} $boundaries {
  set pins [get_pins -quiet $pattern]
  set launch [dict values [registers_of $pins launch]]
  set capture [dict values [registers_of $pins capture]]
  set early_capture [expr {[tcl::mathfunc::min {*}$capture] - [tcl::mathfunc::max {*}$launch]}]
  set late_capture [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch]}]
  set worst [expr {abs($early_capture) > abs($late_capture) ? $early_capture : $late_capture}]
  set ok [expr {abs($worst) <= $interface_bound}]
  say [format "%s %s %s: %d launch, %d capture, spread %.1f, worst offset %+.1f, bound %.0f" \
    [expr {$ok ? "pass" : "MISS"}] $corner $label [llength $launch] [llength $capture] \
    [spread [concat $launch $capture]] $worst $interface_bound]
  if {!$ok} {
    incr misses
  }
}

# top ports
foreach {label ports direction} {
  "req_ capture" req_* capture
  "res_ launch"  res_* launch
} {
  set registers [registers_of [get_ports -quiet $ports] $direction]
  set offsets [lmap value [dict values $registers] {expr {$value - $mean}}]
  set early [tcl::mathfunc::min {*}$offsets]
  set late [tcl::mathfunc::max {*}$offsets]
  set worst [expr {abs($early) > abs($late) ? $early : $late}]
  set ok [expr {abs($worst) <= $port_bound}]
  say [format "%s %s %s: %d registers, spread %.1f, worst offset from the mean %+.1f, bound %.0f" \
    [expr {$ok ? "pass" : "MISS"}] $corner $label [llength $offsets] [spread $offsets] $worst $port_bound]
  if {!$ok} {
    incr misses
  }
}
close $report

if {$misses > 0} {
  puts "clock_report: $corner misses $misses bounds"
  exit 1
}
puts "clock_report: $corner keeps every boundary and port within its bound"
