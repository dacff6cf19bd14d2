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

proc read_libraries {corner} {
  foreach file [cell_libraries $corner] {
    read_liberty $file
  }
  foreach file [block_libraries $corner] {
    read_liberty $file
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

proc open_stage {stage {corner SS}} {
  global results_dir platform_dir
  read_libraries $corner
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
