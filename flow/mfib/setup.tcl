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

# spare cells (flow/spares.tcl), where the grade sets top_spares
# Every spine register has a group within spare_reach um (Manhattan, centre
# to centre), and every register of the result and reverse-path unit and of
# the tag pipeline's check stages, the logic that both changes of function
# so far touched, one within spare_near_reach um: a gate 40 um away costs a
# path about 80 ps at SS, more than the priority stage's slack at the grade.
# Placement aims inside both by spare_aim_margin um, which the cells that
# move after it (legalization, repair) may use.
set spare_near_registers [list u_result.* {u_tag_shift.g_stage\[*\].g_check.*}]
set spare_reach 40.0
set spare_near_reach 10.0
set spare_aim_margin 3.0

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

# GUARD ps tightens every budget (an input must arrive that much earlier,
# an output is taken to leave that much later), where the flow's estimates
# are known to read a way pin's budget looser than flat timing does.
proc apply_way_budgets {margin {guard 0.0}} {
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
        set delta [expr {$arrival + $slack - ($mean + 450.0 - $guard)}]
      } else {
        set delta [expr {$mean + 370.0 + $guard - $arrival}]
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

# clock tree helpers of the tree and route stages

proc way_clock_offset {way corner} {
  global way_master
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni [list $way_master fakeram_256x64 fakeram7_64x256]} {
      set total [expr {$total + [clock_latency $pin $corner]}]
      incr count
    }
  }
  set pin [get_pins $way/clk]
  return [expr {[clock_latency $pin $corner] + [way_register_mean $way_master] - $total / $count}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net that ITERM hangs on and up to LEVELS tree nets above it
proc tree_nets {iterm levels} {
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver [lindex $nets end]]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} {
      break
    }
    lappend nets [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc hang_iterm {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

# Takes the buffer that the tree stage put ahead of a way's clock pin out
# again, or puts one in where there is none, and returns 1 if the pin now
# has one.
proc toggle_way_clock_buffer {way} {
  set inst [[ord::get_db_block] findInst $way]
  set clk [$inst findITerm clk]
  set driver [[net_driver [$clk getNet]] getInst]
  if {[string match way_clock* [$driver getName]]} {
    set output [$clk getNet]
    set input [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    $clk disconnect
    $clk connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    return 0
  }
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $way/clk] \
    -buffer_name way_clock -net_name way_clock]
  set_dont_touch $buffer
  return 1
}
