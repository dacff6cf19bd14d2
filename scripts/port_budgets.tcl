source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# The way's budgets count from the mean clock arrival at its own registers,
# so each pin's times are taken against that mean: the late one for setup and
# the early one for hold. Clock gates and macros are no sinks of the tree.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set period [get_property [get_clocks clk] period]
if {![finite $period]} {
  error "port_budgets: clk gives no period"
}

set name ${mode}_[string tolower $corner]
set file [open $reports_dir/budgets_$name.tsv w]
puts $file [format "clock period %.3f" $period]

foreach way $way_instances {
  set late {}
  set early {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![string match $way/* [get_full_name $cell]] || [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    error "port_budgets: no register of $way on clk"
  }
  set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set clock_pin [get_pins $way/clk]
  puts $file [format "mean %s registers %d early %.3f late %.3f clock_pin %.3f %.3f" $way [llength $late] \
    $mean_early $mean_late [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]

  # An input gives its latest and earliest arrival, and an output the latest
  # and earliest arrival that the receiving side takes, which include the
  # clock uncertainty. A pin with no timed path gives a dash.
  foreach pin [get_pins $way/*] {
    set port [string range [get_full_name $pin] [string length $way/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set times {}
    foreach edge {rise fall} {
      set arrival_max [get_property $pin arrival_max_$edge]
      set arrival_min [get_property $pin arrival_min_$edge]
      set slack_max [get_property $pin slack_max_$edge]
      set slack_min [get_property $pin slack_min_$edge]
      if {$direction eq "input"} {
        if {[finite $arrival_max]} {
          dict lappend times late [expr {$arrival_max - $mean_late}]
        }
        if {[finite $arrival_min]} {
          dict lappend times early [expr {$arrival_min - $mean_early}]
        }
      } else {
        if {[finite $arrival_max] && [finite $slack_max]} {
          dict lappend times late [expr {$arrival_max + $slack_max - $mean_late}]
        }
        if {[finite $arrival_min] && [finite $slack_min]} {
          dict lappend times early [expr {$arrival_min - $slack_min - $mean_early}]
        }
      }
    }
    # The last field is the data's own early delay: for an input, from the
    # clock pin of the latest-clocked register that launches onto it (the
    # early budget is derived from it, since the clock bound moves that
    # register against the capturing way); for an output, the earliest
    # arrival at the pin from this way's mean, which its hold budget holds.
    set own -
    set earliest {}
    foreach edge {rise fall} {
      set arrival_min [get_property $pin arrival_min_$edge]
      if {[finite $arrival_min]} {
        lappend earliest $arrival_min
      }
    }
    if {[llength $earliest] > 0} {
      set earliest [tcl::mathfunc::min {*}$earliest]
      if {$direction eq "input"} {
        set launches {}
        foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
          foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
            set value [get_property $clock_pin arrival_min_rise]
            if {[finite $value]} {
              lappend launches $value
            }
          }
        }
        if {[llength $launches] > 0} {
          set own [format %.3f [expr {$earliest - [tcl::mathfunc::max {*}$launches]}]]
        }
      } else {
        set own [format %.3f [expr {$earliest - $mean_early}]]
      }
    }
    set pick [expr {$direction eq "input" ? {max min} : {min max}}]
    set words {}
    foreach key {late early} choose $pick {
      if {[dict exists $times $key]} {
        lappend words [format %.3f [tcl::mathfunc::$choose {*}[dict get $times $key]]]
      } else {
        lappend words -
      }
    }
    puts $file "pin $way $port $direction [join $words] $own"
  }
}
close $file
puts "port_budgets: $mode at $corner, pin times in $reports_dir/budgets_$name.tsv"
