source [file join [file dirname [file normalize [info script]]] level_timing.tcl]

# The numbers are written in the units of the kit's libraries.
utl::redirectStringBegin
report_units
set units [utl::redirectStringEnd]
if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} {
  error "handoff_sdc: the libraries are not in ps and fF: $units"
}

set output $::env(SDC_OUTPUT)
set written $reports_dir/[file rootname [file tail $output]]_written.sdc
write_sdc -digits 6 $written

# bus widths, so that a whole bus is written as one pattern
set port_names {}
set bus_width [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  lappend port_names $name
  if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
    dict incr bus_width $base
  }
}

# A bus is written as base* only where that pattern matches its bits alone.
proc whole_bus {base} {
  global port_names bus_width
  if {![dict exists $bus_width $base]} {
    return 0
  }
  set width [dict get $bus_width $base]
  return [expr {[llength [lsearch -all -glob $port_names "$base*"]] == $width ? $width : 0}]
}

proc port_words {names} {
  set buses [dict create]
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      if {![dict exists $buses $base]} {
        lappend words [list bus $base]
      }
      dict lappend buses $base $name
    } else {
      lappend words [list port $name]
    }
  }
  set result {}
  foreach word $words {
    lassign $word kind name
    if {$kind eq "port"} {
      lappend result $name
      continue
    }
    set bits [lsort -unique [dict get $buses $name]]
    if {[whole_bus $name] == [llength $bits]} {
      lappend result "$name*"
    } else {
      lappend result {*}[lsort -dictionary $bits]
    }
  }
  return "\[get_ports {[join $result]}\]"
}

proc trim_numbers {line} {
  return [regsub -all {(^| )(-?[0-9]+)(?:\.0+|(\.[0-9]*[1-9])0+)(?= |$)} $line {\1\2\3}]
}

# clock arrival at a reference pin, as {early late}
proc reference_latency {pin_name clock} {
  set pin [get_pins $pin_name]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "handoff_sdc: $pin_name is clocked by {$clocks}, not by $clock alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "handoff_sdc: no rising $clock arrival at $pin_name"
  }
  return [list $early $late]
}

# logical lines of the written constraints
set text [read_file $written]
regsub -all {\\\n\s*} $text { } text
set lines {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
    continue
  }
  lappend lines $line
}

# port delays
# Each delay that counts from a reference pin is moved to the ideal clock
# edge by that pin's arrival: the late one for -max, the early one for -min,
# added to an input delay and taken from an output delay, as the sign-off's
# timer reads -reference_pin.
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -(?:min|max|rise|fall))*) -add_delay(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{([^\}]+)\}\]$}
set references [dict create]
set groups [dict create]
set others {}
foreach line $lines {
  if {![string match {set_*put_delay *} $line]} {
    lappend others $line
    continue
  }
  if {![regexp $delay_pattern $line -> command value clock flags reference port]} {
    error "handoff_sdc: unparsed delay: $line"
  }
  set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
  foreach side $sides {
    set delay $value
    if {$reference ne ""} {
      if {![dict exists $references $clock $reference]} {
        dict set references $clock $reference [reference_latency $reference $clock]
      }
      lassign [dict get $references $clock $reference] early late
      set shift [expr {$side eq "-max" ? $late : $early}]
      set delay [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    }
    set key [list $command $clock $side $edges [format %.3f $delay]]
    dict lappend groups $key $port
  }
}
dict for {clock pins} $references {
  if {[dict size $pins] > 1} {
    error "handoff_sdc: $clock has [dict size $pins] reference pins, [dict keys $pins]"
  }
}

# The delays are written without -add_delay, which is right only where each
# port has the delays of one clock.
set port_clock [dict create]
dict for {key ports} $groups {
  lassign $key command clock
  foreach port $ports {
    if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
      error "handoff_sdc: $port has delays of [dict get $port_clock $port] and $clock"
    }
    dict set port_clock $port $clock
  }
}

# other commands, with one port each merged into one line per setting
set sections {
  clocks {create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock}
  mode {set_case_analysis}
  variation {set_timing_derate}
  ports {set_input_delay set_output_delay}
  exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}
  environment {set_driving_cell set_load set_input_transition}
  limits {set_max_transition set_max_capacitance set_max_fanout}
}
set section_of [dict create]
dict for {section commands} $sections {
  foreach command $commands {
    dict set section_of $command $section
  }
}

set merged [dict create]
set body [dict create]
foreach line $others {
  set command [lindex [split $line] 0]
  if {![dict exists $section_of $command]} {
    error "handoff_sdc: no section for $command: $line"
  }
  set section [dict get $section_of $command]
  while {[regexp {\[list ((?:\[get_ports \{[^\}]+\}\] ?)+)\]} $line all inner]} {
    set names [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $inner]
    set names [lmap {- name} $names {set name}]
    set line [string map [list $all [port_words $names]] $line]
  }
  if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port] && ![string match {*get_ports*} $head]} {
    set key [list $section $head]
    if {![dict exists $merged $key]} {
      dict lappend body $section [list merged $head]
    }
    dict lappend merged $key $port
  } else {
    dict lappend body $section [list line $line]
  }
}

set file [open $output w]
puts $file "# generated by make handoff (scripts/handoff_sdc.tcl) from [join $sdc_files { and }]"
if {[dict size $references] > 0} {
  puts $file "# with the clock arrivals of the final netlist of $level and its parasitics at $corner, for that corner only"
} else {
  puts $file "# with ideal clocks, so that the budgets count from the clock edge at the registers of $level"
}
puts $file "\n# units\nset_units -time ps -capacitance fF"
dict for {section commands} $sections {
  if {$section eq "ports"} {
    if {[dict size $groups] == 0} {
      continue
    }
    puts $file "\n# port delays"
    dict for {clock pins} $references {
      dict for {pin latency} $pins {
        lassign $latency early late
        puts $file [format "# %s budgets count from its arrival at %s, %.3f early and %.3f late" $clock $pin $early $late]
      }
    }
    dict for {key ports} $groups {
      lassign $key command clock side edges delay
      set options [concat [list -clock $clock] $edges [list $side]]
      puts $file [trim_numbers "$command $options $delay [port_words $ports]"]
    }
    continue
  }
  if {![dict exists $body $section]} {
    continue
  }
  puts $file "\n# $section"
  foreach entry [dict get $body $section] {
    lassign $entry kind text
    if {$kind eq "merged"} {
      puts $file [trim_numbers "$text [port_words [dict get $merged [list $section $text]]]"]
    } else {
      puts $file [trim_numbers $text]
    }
  }
}
close $file
puts "handoff_sdc: wrote $output with [dict size $groups] port delay settings"
