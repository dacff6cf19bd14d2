set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $::env(NUM_CORES)

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

proc cell_lefs {} {
  global platform_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc cell_libraries {corner} {
  global platform_dir vt_flavours
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_flavours {
    set tag ${vt}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# The kit gives each SRAM a single typical view, which is read at every corner.
proc sram_views {masters} {
  global platform_dir
  set lefs {}
  set libs {}
  foreach master $masters {
    lappend lefs $platform_dir/lef/$master.lef
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  return [list $lefs $libs]
}

# With several corners, each library is read for its own corner, so that
# setup and hold repair see the slow and the fast views in one session.
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [cell_libraries $corner] [block_libraries $corner]]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global tech_lef
  read_lef $tech_lef
  foreach file [cell_lefs] {
    read_lef $file
  }
  foreach file [block_lefs] {
    read_lef $file
  }
}

# Unlike the platform's list, this one leaves the scan flip-flops free, so
# that repair can size them.
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* ICG*}
}

proc apply_routing_layers {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# Options that only the team's router takes come through the environment
# from the tool settings, so that the scripts keep to OpenROAD's commands.
proc router_options {step} {
  set name [string toupper $step]_ARGS
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# A constraint whose object query matches nothing stops the flow.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} $log]
  if {$unmatched > 0} {
    error "constraints: $unmatched object queries in $file match nothing"
  }
}

proc open_stage {stage {corners SS}} {
  global results_dir platform_dir
  read_libraries $corners
  read_db $results_dir/$stage.odb
  foreach file $::env(SDC_FILE) {
    read_constraints $file
  }
  source $platform_dir/setRC.tcl
  apply_dont_use
  apply_routing_layers
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

proc microns {dbu} {
  return [expr {$dbu / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

# pads every number in a name, so that mem[10] sorts after mem[9]
proc natural_key {name} {
  set key ""
  foreach {all text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    append key $text
    if {$number ne ""} {
      append key [format %08d [scan $number %d]]
    }
  }
  return $key
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set scale [dbu 1.0]
  return [expr {$area / double($scale * $scale)}]
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set scale [dbu 1.0]
  return [expr {$area / double($scale * $scale)}]
}

proc site_size {site_name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
      return [list [microns [$found getWidth]] [microns [$found getHeight]]]
    }
  }
  error "no site $site_name"
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# nearest track of a layer, in x for vertical layers and in y for horizontal ones
proc nearest_track {layer_name position} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set target [dbu $position]
  set best {}
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set patterns [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set i 0} {$i < $patterns} {incr i} {
    if {$vertical} {
      lassign [$grid getGridPatternX $i] origin count step
    } else {
      lassign [$grid getGridPatternY $i] origin count step
    }
    set k [expr {max(0, min($count - 1, round(($target - $origin) / double($step))))}]
    set track [expr {$origin + $k * $step}]
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# a pin on the die edge, its shape running into the die
proc place_edge_pin {port layer_name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set length 0.1
  set width [microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
  set track [nearest_track $layer_name $position]
  switch $edge {
    west  {set location [list [expr {[microns [$die xMin]] + $length / 2}] $track]}
    east  {set location [list [expr {[microns [$die xMax]] - $length / 2}] $track]}
    south {set location [list $track [expr {[microns [$die yMin]] + $length / 2}]]}
    north {set location [list $track [expr {[microns [$die yMax]] - $length / 2}]]}
  }
  if {$edge eq "west" || $edge eq "east"} {
    set size [list $length $width]
  } else {
    set size [list $width $length]
  }
  place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# clock pin latency at one corner, midway between early and late
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Each SRAM is clocked from the register tree, within a window of the
# registers' mean latency at every corner, so that neither its hold nor its
# read path pays for a tree of its own.
proc check_sram_clocks {master window} {
  set faults {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set total 0.0
    set count 0
    set srams {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set latency [clock_latency $pin $corner]
      if {[get_property [$pin instance] ref_name] eq $master} {
        lappend srams [get_full_name $pin] $latency
      } else {
        set total [expr {$total + $latency}]
        incr count
      }
    }
    set mean [expr {$total / $count}]
    puts [format "clock: %s, %d registers, mean latency %.1f" $corner $count $mean]
    foreach {name latency} $srams {
      set offset [expr {$latency - $mean}]
      puts [format "clock: %s, %s %+.1f" $corner $name $offset]
      if {abs($offset) > $window} {
        lappend faults "$name at $corner"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "clock: [llength $faults] SRAM clock pins off the register tree, first [lindex $faults 0]"
  }
}

# worst and total slack at each corner, in ns, with the paths behind them
proc write_timing_summary {name} {
  global reports_dir
  set report $reports_dir/${name}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report

  set summary [open $reports_dir/${name}_summary.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {label side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      puts $summary [format "%s_wns_%s %.3f" $label $corner $worst]
      puts $summary [format "%s_tns_%s %.3f" $label $corner $total]
    }
  }
  # Fillers count in neither figure, and taps only in the utilization.
  set logic 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set logic [expr {$logic + $area}]
    }
  }
  set scale [expr {double([dbu 1.0]) * [dbu 1.0]}]
  set utilization [expr {(($logic + $taps) / $scale + [macro_area]) / [core_area]}]
  puts $summary [format "utilization %.4f" $utilization]
  puts $summary [format "cell_area_um2 %.1f" [expr {$logic / $scale}]]
  close $summary
  puts "summary: $name"
  puts -nonewline [read_file $reports_dir/${name}_summary.txt]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# insertion delay inside a hardened block, from the max_clock_tree_path arc
# of its timing view at one corner, for the sharpest clock edge
proc clock_tree_path {master corner} {
  set file [lsearch -inline -glob [block_libraries $corner] */${master}_*.lib]
  if {$file eq ""} {
    error "clock: no timing view of $master at $corner"
  }
  set text [read_file $file]
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)[,"]} $text -> delay]} {
    error "clock: $file gives no insertion delay"
  }
  return $delay
}

# A block's registers (its pin latency plus its insertion delay) must land
# within a window of the mean latency of the level's own registers, and
# each SRAM clock pin within a narrower one, at every corner.
proc report_clock_balance {block_master sram_masters block_window sram_window} {
  set faults {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set total 0.0
    set count 0
    set offsets {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      set latency [clock_latency $pin $corner]
      set master [get_property [$pin instance] ref_name]
      if {$master eq $block_master} {
        lappend offsets [get_full_name $pin] [expr {$latency + [clock_tree_path $master $corner]}] $block_window
      } elseif {$master in $sram_masters} {
        lappend offsets [get_full_name $pin] $latency $sram_window
      } else {
        set total [expr {$total + $latency}]
        incr count
      }
    }
    set mean [expr {$total / $count}]
    puts [format "clock: %s, %d registers, mean latency %.1f" $corner $count $mean]
    foreach {name latency window} $offsets {
      set offset [expr {$latency - $mean}]
      puts [format "clock: %s, %s %+.1f" $corner $name $offset]
      if {abs($offset) > $window} {
        lappend faults "$name at $corner"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "clock: [llength $faults] clock pins off the register tree, first [lindex $faults 0]"
  }
}

# The functional constraints hold the scan inputs by case analysis, so the
# flow frees them and gives them the hold budget of the shift constraints.
# They get no late budget here, because shift runs at a tenth of the clock.
proc free_scan_inputs {} {
  set ports [get_ports -quiet scan_in*]
  if {[llength $ports] == 0} {
    return
  }
  unset_case_analysis $ports
  set_input_delay {*}[at_mean_arrival clk] -min 0 $ports
}

# Like free_scan_inputs, for a level whose chains run on several clocks.
# Each scan input gets the hold budget of its own clock in shift, so that
# the first flip-flop of every chain gets hold repair.
proc free_scan_inputs_by_clock {bits_by_clock} {
  foreach {clock bits} $bits_by_clock {
    set ports [get_ports [lmap bit $bits {format "scan_in\[%d\]" $bit}]]
    unset_case_analysis $ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
  }
}

# The deck counts a V1 cut as capped only where M2 runs more than 5 nm past
# it, and keeps uncapped cuts 30 nm apart corner to corner. A grid stack's
# M2 ends exactly 5 nm past its outer cuts, so each V1 array of the supply
# nets gets an M2 patch that reaches cap microns beyond its cuts.
proc cap_supply_vias {nets cap} {
  set block [ord::get_db_block]
  set reach [dbu $cap]
  set count 0
  foreach name $nets {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams] || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
        set params [$via getViaParams]
        set columns [$params getNumCutCols]
        set rows [$params getNumCutRows]
        set half_width [expr {($columns * [$params getXCutSize] + ($columns - 1) * [$params getXCutSpacing]) / 2}]
        set half_height [expr {($rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]) / 2}]
        lassign [$box getViaXY] x y
        odb::dbSBox_create $wire [$via getTopLayer] \
          [expr {$x - $half_width - $reach}] [expr {$y - $half_height}] \
          [expr {$x + $half_width + $reach}] [expr {$y + $half_height}] STRIPE
        incr count
      }
    }
  }
  puts "pdn: $count V1 arrays capped"
}
