set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

open_stage 3_place {SS FF}
free_scan_inputs_by_clock $scan_in_clocks

# Clock wires are estimated as M5, whose resistance is about a third of
# what the platform assumes for clock nets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# port buffers
# Every input that switches must meet a buffer before any logic or
# register. Repair takes out buffers that gain no time, so the buffers that
# placement left at the ports are kept, and a port that meets logic gets a
# buffer of its own.
set block [ord::get_db_block]
set port_buffers 0
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} {
    continue
  }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 0} {
    continue
  }
  set buffers [lmap inst $loads {expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[llength $buffers] == [llength $loads]} {
    foreach inst $buffers {
      set_dont_touch [get_cells [$inst getName]]
    }
    continue
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
}
puts "cts: $port_buffers port buffers"
detailed_placement

# Placement leaves long nets unbuffered. The scan enable is held by case
# analysis here, and is buffered all the same, since shift mode uses it.
repair_design {*}[router_options repair_design]

# sram clock pins
# The tree builder would put the SRAMs on one macro tree with the ways,
# which it balances to the ways' registers, not to their pins. Each SRAM
# clock pin is moved onto a buffer of its own beside the pin instead, so
# that the builder hangs it on the register tree like a flip-flop and
# balances the branch behind it.
set srams [concat [instances_of $trie_master] [instances_of $bitmap_master]]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1.0 : 1.0}]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
    -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"] \
    -location [list [expr {[microns $x] + $side}] [microns $y]] \
    -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
}
detailed_placement

# way insertion delay
# The tree builder takes each way's insertion delay from its timing view,
# so the way's clock pin is reached early by that much.
foreach corner {SS FF} {
  puts [format "cts: %s, way insertion delay %.1f" $corner [clock_tree_path $way_master $corner]]
}

# trees
# clk drives about 2,300 scan flip-flops behind 38 clock gates and the
# four way pins, pclk 370 flip-flops from the west edge and sens_clk the
# sensor and its 35 flip-flops at the spine centre. Each gets a tree of its
# own from its port, of buffers, so that every tree net has the polarity
# of its port.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr half \
  {*}[router_options cts]

# budgets after the tree
# The port delays now count from the registers' mean clock arrival, which
# the constraints measure once the tree is built.
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) {
  read_constraints $file
}
free_scan_inputs_by_clock $scan_in_clocks
estimate_parasitics -placement

# The ways' registers must come within 45 ps of the spine's, and the SRAMs
# within 25 ps. This guard takes a way's registers as its pin latency plus
# the one insertion figure of its timing view, which in release 1.0 put
# u_way1 32.8 ps after the spine's mean at FF where flat timing gave at most
# 21.8 ps across its boundaries. The 30 ps bound of the partition
# boundaries is held on the routed levels by make clock-report.

# way clock pins
# The tree builder balances each way by its view's insertion delay only
# roughly, and the repairs after the tree move clock branches by some 10 ps
# more. The grade's first tree left u_way0 and u_way2 49.2 and 44.5 ps
# before the spine's mean at SS (the first build of release 1.1 had one
# 40 ps early), against the flow's 45 ps guard and the 30 ps bound across
# the partition boundaries. A way more than 30 ps early at SS gets a clock
# buffer ahead of its pin, one a round, for at most three rounds. At a
# trigger of 25 ps, run g-7 buffered u_way2 at 28.9 ps early and the routed
# layout clocked it 26 ps after the west ways at SS. The 1.0 GHz tree had
# no way pin more than 21.8 ps early. A way is measured by its registers'
# mean clock arrival from its pin, which its view records, since its
# longest clock path can stand well past the mean.
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  foreach inst [instances_of $way_master] {
    set offset [way_clock_offset [$inst getName] SS]
    if {$offset < -30.0} {
      lappend early [$inst getName]
      puts [format "cts: %s clock %+.1f ps from the mean at SS, one more buffer" [$inst getName] $offset]
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach way $early {
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $way/clk] \
      -buffer_name way_clock -net_name way_clock]
    set_dont_touch $buffer
  }
  detailed_placement
  estimate_parasitics -placement
}

# way clocks in the tree's balance
# On the grade's top the tree builder left u_way0 and u_way3 26 and 32 ps
# after the spine's register mean at SS on placement estimates and u_way1
# and u_way2 13 to 18 ps before it, and the routed layout held u_way1 34 ps
# before the spine's result registers and u_way2 31.7 ps before u_way3's
# key registers, against the 30 ps bound of the partition boundaries. Where
# the grade sets way_clock_aim, each way's clock pin may hang from the tree
# net above its own, or the one above that, or take one more buffer ahead
# of it: whichever brings the way's register mean (its pin's arrival plus
# the mean that its slow view records) nearest way_clock_aim ps from the
# spine's register mean at SS. A choice must come nearer by 2 ps than the
# one before it.
if {$way_clock_aim ne ""} {
  foreach inst [instances_of $way_master] {
    set way [$inst getName]
    set iterm [$inst findITerm clk]
    set driver [[net_driver [$iterm getNet]] getInst]
    if {[string match way_clock* [$driver getName]]} {
      set iterm [$driver findITerm A]
    }
    set home [$iterm getNet]
    set best {}
    foreach net [tree_nets $iterm 2] {
      hang_iterm $iterm $net
      estimate_parasitics -placement
      set offset [way_clock_offset $way SS]
      puts [format "cts: %s clock from %s: %+.1f ps from the mean at SS" $way [$net getName] $offset]
      if {$best eq "" || abs($offset - $way_clock_aim) < [lindex $best 0] - 2.0} {
        set best [list [expr {abs($offset - $way_clock_aim)}] $net $iterm]
      }
    }
    hang_iterm $iterm $home
    # The tree buffer that drives the pin alone may hang from the net above
    # its own, which takes one buffer out of the way's branch.
    set leaf [net_driver $home]
    if {$leaf ne "" && [llength [$home getITerms]] == 2 && [string match clkbuf* [[$leaf getInst] getName]]} {
      set leaf_input [[$leaf getInst] findITerm A]
      set leaf_home [$leaf_input getNet]
      foreach net [lrange [tree_nets $leaf_input 1] 1 end] {
        hang_iterm $leaf_input $net
        estimate_parasitics -placement
        set offset [way_clock_offset $way SS]
        puts [format "cts: %s clock through %s from %s: %+.1f ps from the mean at SS" $way [[$leaf getInst] getName] [$net getName] $offset]
        if {abs($offset - $way_clock_aim) < [lindex $best 0] - 2.0} {
          set best [list [expr {abs($offset - $way_clock_aim)}] $net $leaf_input]
        }
      }
      hang_iterm $leaf_input $leaf_home
    }
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $way/clk] \
      -buffer_name way_clock -net_name way_clock]
    estimate_parasitics -placement
    set offset [way_clock_offset $way SS]
    puts [format "cts: %s clock with one more buffer: %+.1f ps from the mean at SS" $way $offset]
    if {abs($offset - $way_clock_aim) < [lindex $best 0] - 2.0} {
      set_dont_touch $buffer
      puts "cts: $way clock with one more buffer"
    } else {
      # the buffer is taken out again, and the pin hangs from the chosen net
      set added [[net_driver [[$inst findITerm clk] getNet]] getInst]
      set added_net [[$inst findITerm clk] getNet]
      [$inst findITerm clk] disconnect
      [$inst findITerm clk] connect [[$added findITerm A] getNet]
      odb::dbInst_destroy $added
      odb::dbNet_destroy $added_net
      hang_iterm [lindex $best 2] [lindex $best 1]
      puts "cts: $way clock from [[lindex $best 1] getName]"
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# memory clocks in the tree's balance
# A memory whose clock comes after the spine's registers needs hold delay on
# every input pin that they launch into. On the grade's top of run
# release-8 the bitmap memory stood 13.9 ps after the register mean at SS
# and 8.3 ps at FF, and 447 of the top's hold cells served its pins (102 at
# 1.0 GHz, where it stood 11.7 ps before the mean). Where the grade sets
# memory_clock_aim, each memory's clock buffer may hang from its tree
# buffer's input net, or from the one above that, in place of the leaf net
# that the tree builder gave it: the level whose clock, on placement
# estimates at SS and FF, comes nearest memory_clock_aim ps from the
# register mean, and the leaf where no level above comes nearer.
proc memory_clock_offsets {pin} {
  global way_master trie_master bitmap_master
  set offsets {}
  foreach corner {SS FF} {
    set total 0.0
    set count 0
    foreach register [all_registers -clock clk -edge_triggered -clock_pins] {
      set master [get_property [$register instance] ref_name]
      if {$master ni [list $way_master $trie_master $bitmap_master]} {
        set total [expr {$total + [clock_latency $register $corner]}]
        incr count
      }
    }
    lappend offsets [expr {[clock_latency $pin $corner] - $total / $count}]
  }
  return $offsets
}


if {$memory_clock_aim ne ""} {
  foreach inst [concat [instances_of $trie_master] [instances_of $bitmap_master]] {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    # the memory's own clock buffer, which the tree builder may have given
    # a buffer of its own behind it
    set buffer [[net_driver [[$inst findITerm clk] getNet]] getInst]
    for {set step 0} {$step < 2 && ![string match sram_clock* [$buffer getName]]} {incr step} {
      set buffer [[net_driver [[$buffer findITerm A] getNet]] getInst]
    }
    if {![string match sram_clock* [$buffer getName]]} {
      error "cts: no clock buffer of its own ahead of [$inst getName]"
    }
    # the leaf net and up to two nets above it, each driven by a tree buffer
    set best {}
    foreach net [tree_nets [$buffer findITerm A] 2] {
      hang_iterm [$buffer findITerm A] $net
      estimate_parasitics -placement
      lassign [memory_clock_offsets $pin] ss ff
      set cost [expr {max(abs($ss - $memory_clock_aim), abs($ff - $memory_clock_aim))}]
      puts [format "cts: %s clock from %s: %+.1f ps from the mean at SS, %+.1f at FF" [$inst getName] [$net getName] $ss $ff]
      if {$best eq "" || $cost < [lindex $best 0] - 1.0} {
        set best [list $cost $net]
      }
    }
    hang_iterm [$buffer findITerm A] [lindex $best 1]
    puts "cts: [$inst getName] clock from [[lindex $best 1] getName]"
  }
  estimate_parasitics -placement
}

# memory clock pins
# Each memory's clock pin has a buffer of its own beside it, ahead of the
# tree. On the grade's way of run release-6 the tree left the trie's level 5
# memory 29.1 ps and the bitmap memory 22.3 ps before the spine's mean at SS,
# against the flow's 25 ps guard below; the 1.0 GHz tree had no memory more
# than 11.9 ps early. A memory more than 20 ps early at SS gets one more
# buffer ahead of its pin, in one round, which at 1.0 GHz changes nothing.
set sram_masters [list $trie_master $bitmap_master]
set total 0.0
set count 0
set srams {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master in $sram_masters} {
    lappend srams $pin
  } elseif {$master ne $way_master} {
    set total [expr {$total + [clock_latency $pin SS]}]
    incr count
  }
}
set mean [expr {$total / $count}]
set delayed 0
foreach pin $srams {
  set offset [expr {[clock_latency $pin SS] - $mean}]
  if {$offset < -20.0} {
    set name [get_full_name [$pin instance]]
    set inst [[ord::get_db_block] findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1.0 : 1.0}]
    puts [format "cts: %s clock %+.1f ps from the mean at SS, one more buffer" $name $offset]
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {[microns $x] + 2.0 * $side}] [microns $y]] \
      -buffer_name sram_delay -net_name sram_delay]
    set_dont_touch $buffer
    incr delayed
  }
}
if {$delayed > 0} {
  detailed_placement
  estimate_parasitics -placement
}

report_clock_balance $way_master [list $trie_master $bitmap_master] 45 25
report_clock_skew -digits 1

# repair at both corners
# The hold buffers of the platform (HB*) are barred with the other weak
# cells, and freed here because they give most delay for their area.
unset_dont_use [get_lib_cells HB*]
apply_way_budgets 20
repair_timing -setup -setup_margin 20
remove_way_budgets
# Hold cells chosen on placement estimates lose delay on global routes (at
# the grade's top of run release-8, an HB2xp67 on req_src[1] fell from 64.7
# to 40.4 ps at FF), so the route stage repaired 133 endpoints a second time
# and the top held 2,153 hold cells. Where the grade leaves hold to the
# route stage (top_tree_hold 0), only that stage adds hold cells.
if {$top_tree_hold} {
  repair_timing -hold -hold_margin 20 -max_buffer_percent 60
}
detailed_placement
check_placement

write_timing_summary 4_cts
save_stage 4_cts
