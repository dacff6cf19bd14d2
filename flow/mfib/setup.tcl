set DESIGN_NAME mfib

# the clock grade's values (constraints/mfib_grade.tcl)
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints mfib_grade.tcl]

set trie_master fakeram_256x64
set bitmap_master fakeram7_64x256
set way_master mfib_way
set sensor_master tvsense

# The way's abstract and timing views, and the sensor's views, come in
# through the environment, named for the slow corner. Other corners read
# the files of the same name for their own corner.
proc block_lefs {} {
  global trie_master bitmap_master
  return [concat [lindex [sram_views [list $trie_master $bitmap_master]] 0] $::env(ADDITIONAL_LEFS)]
}

proc block_libraries {corner} {
  global trie_master bitmap_master
  set views [lmap file $::env(ADDITIONAL_LIBS) {regsub {_ss\.lib$} $file "_[string tolower $corner].lib"}]
  return [concat [lindex [sram_views [list $trie_master $bitmap_master]] 1] $views]
}

# floorplan
set die_aspect 5.0
set core_margin 5.0
set way_channel 10.0
set sensor_keepout 4.0
set sensor_route_layers {M1 M2 M3 M4 M5}

# routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set power_layers {M1 M5 M8 M9}

# placement
set PLACE_DENSITY 0.60

# scan
# Bits 0 to 19 pass through the ways' chains, 20 to 25 are the spine's core
# chains, 26 the APB chain and 27 the sensor chain.
set core_scan_bits {}
for {set bit 0} {$bit < 26} {incr bit} {
  lappend core_scan_bits $bit
}
set scan_in_clocks [list clk $core_scan_bits pclk 26 sens_clk 27]

# way port budgets in the top's setup repair
# The top times each way by its timing view, whose arcs are the way's own
# delays, so a top path can use more of a way's port budget than the view
# shows: the first build of release 1.1 delivered three key bits to u_way2
# up to 17 ps after their 450 ps budget, and needed a scan output of u_way0
# 56 ps before the way's 370 ps. For the setup repair only, each way pin
# whose budget binds tighter than its view, within the repair's margin, gets
# a max delay that moves its required time onto the budget. An input must
# arrive 450 ps after the mean clock arrival at the way's registers. An
# output is taken as leaving 370 ps after it (valid 400 ps after it, less
# the 30 ps setup uncertainty that the way's own check carries). The mean
# is the way's clock pin arrival plus the mean register arrival from its
# clk pin, which the way's slow view records. Each exception is calibrated
# on its own path and checked, and all are removed after the repair; the
# sign-off times the views alone.
set way_budget_exceptions {}

proc way_register_mean {master} {
  set file [lsearch -inline -glob [block_libraries SS] */${master}_*.lib]
  if {$file eq "" || ![regexp {register clock mean from the clk pin, ps: late ([-0-9.]+)} [read_file $file] -> late]} {
    error "way budgets: the slow view of $master records no register clock mean"
  }
  return $late
}

proc way_pin_slack {pin} {
  return [get_property $pin slack_max]
}

proc apply_way_budgets {margin} {
  global way_master way_budget_exceptions
  set inside [way_register_mean $way_master]
  set applied 0
  foreach inst [instances_of $way_master] {
    set way [$inst getName]
    set mean [expr {[get_property [get_pins $way/clk] arrival_max_rise] + $inside}]
    foreach pin [get_pins $way/*] {
      set port [string range [get_full_name $pin] [string length $way/] end]
      if {[string match near_key_* $port] || [string match far_res_* $port]} {
        set kind to
      } elseif {[string match far_key_* $port] || [string match near_res_* $port] || [string match scan_out* $port]} {
        set kind through
      } else {
        continue
      }
      set slack [way_pin_slack $pin]
      set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      if {![string is double -strict $slack] || abs($slack) > 1e20 || abs($arrival) > 1e20} {
        continue
      }
      # how much earlier the budget needs the data than the view does
      if {$kind eq "to"} {
        set delta [expr {$arrival + $slack - ($mean + 450.0)}]
      } else {
        set delta [expr {$mean + 370.0 - $arrival}]
      }
      if {$slack - $delta >= $margin} {
        continue
      }
      set_max_delay 1000 -$kind $pin
      set offset [expr {[way_pin_slack $pin] - 1000}]
      unset_path_exceptions -$kind $pin
      set value [expr {$slack - $delta - $offset}]
      set_max_delay $value -$kind $pin
      set got [way_pin_slack $pin]
      if {abs($got - ($slack - $delta)) > 1.0} {
        error [format "way budgets: %s reads %.1f ps of slack under its budget, not %.1f" [get_full_name $pin] $got [expr {$slack - $delta}]]
      }
      lappend way_budget_exceptions $kind $pin
      incr applied
      puts [format "way budgets: %s at %+.1f ps of its budget (view %+.1f ps)" [get_full_name $pin] $got $slack]
    }
  }
  puts "way budgets: $applied way pins held to their budgets for setup repair"
}

proc remove_way_budgets {} {
  global way_budget_exceptions
  foreach {kind pin} $way_budget_exceptions {
    unset_path_exceptions -$kind $pin
  }
  set way_budget_exceptions {}
}
