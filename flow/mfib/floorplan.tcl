set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

read_physical
read_libraries SS
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $DESIGN_NAME

# The flip-flops become scan flip-flops before the core is sized and before
# the constraints are read, so that both see the cells that will be placed.
source $flow_dir/scan_swap.tcl
foreach file $::env(SDC_FILE) {
  read_constraints $file
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [site_size $site] site_width row_height

# die
# The core is exactly as high as a way. The margin below and above is a
# whole number of the period that rows and M4 tracks share (2.16 um), so
# that the ways' M2 and M4 pins land on the top's tracks.
lassign [master_size $way_master] way_width way_height
set m4_pitch [microns [[$tech findLayer M4] getPitchY]]
set period $row_height
while {abs(fmod($period + 1e-6, $m4_pitch)) > 2e-6} {
  set period [expr {$period + $row_height}]
}
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $period]
set core_height [snap_up $way_height $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$die_aspect * $die_height}]
set core_right [expr {$margin_x + [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]}]
set core_top [expr {$margin_y + $core_height}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ways
# West to east: u_way0 (outer), u_way1 (inner), spine, u_way2 and u_way3.
# Every way's near edge must face the spine. The way's clock pin shows which
# edge that is, and the pair on the other side is mirrored.
set clk_shape [lindex [[lindex [[[[ord::get_db] findMaster $way_master] findMTerm clk] getMPins] 0] getGeometry] 0]
set near_east [expr {[microns [$clk_shape xMin]] > $way_width / 2}]
set west_orient [expr {$near_east ? "R0" : "MY"}]
set east_orient [expr {$near_east ? "MY" : "R0"}]

set ways [instances_of $way_master]
if {[llength $ways] != 4} {
  error "floorplan: expected 4 $way_master, found [llength $ways]"
}
set way_x [list \
  $margin_x \
  [expr {$margin_x + $way_width + $way_channel}] \
  [expr {$core_right - 2 * $way_width - $way_channel}] \
  [expr {$core_right - $way_width}]]
foreach inst $ways x $way_x orient [list $west_orient $west_orient $east_orient $east_orient] {
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set spine_left [microns [[[lindex $ways 1] getBBox] xMax]]
set spine_right [microns [[[lindex $ways 2] getBBox] xMin]]
set centre_x [expr {($spine_left + $spine_right) / 2}]
set centre_y [expr {$die_height / 2}]

# sensor
# Its keep-out stays free of cells, and no signal crosses it below M6.
set sensor [lindex [instances_of $sensor_master] 0]
lassign [master_size $sensor_master] sensor_width sensor_height
place_macro -macro_name [$sensor getName] \
  -location [list [expr {$centre_x - $sensor_width / 2}] [expr {$centre_y - $sensor_height / 2}]]
$sensor setPlacementStatus FIRM

set bbox [$sensor getBBox]
set sensor_box [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {microns $value}]
lassign $sensor_box sensor_x0 sensor_y0 sensor_x1 sensor_y1
set keepout_box [list \
  [expr {$sensor_x0 - $sensor_keepout}] [expr {$sensor_y0 - $sensor_keepout}] \
  [expr {$sensor_x1 + $sensor_keepout}] [expr {$sensor_y1 + $sensor_keepout}]]
create_blockage -region $keepout_box
foreach layer $sensor_route_layers {
  create_obstruction -region $sensor_box -layer $layer
}

# Rows stop at the keep-out, so that taps and end caps stay out of it too.
lassign [lmap value $keepout_box {dbu $value}] cut_left cut_bottom cut_right cut_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top
      || [$box xMax] <= $cut_left || [$box xMin] >= $cut_right} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_left - $x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$x + (($cut_right - $x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {$sites - ($east_x - $x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $pitch
  }
}

# trie SRAMs
# Three pairs along the north edge, each pair facing across a channel, with
# the request pins over the wide middle channel. Levels run west to east.
# Read pins lie at the bottom of the pin edge in R0, toward the spine.
lassign [master_size $trie_master] trie_width trie_height
set request_channel 40.0
set trie_channel 15.0
set half_pitch [expr {$m4_pitch / 2}]
set trie_y [expr {$core_top - $trie_height - $half_pitch}]
set middle_west [expr {$centre_x - $request_channel / 2 - $trie_width}]
set middle_east [expr {$centre_x + $request_channel / 2}]
set trie_x [list \
  [expr {$middle_west - 2 * $trie_width - $trie_channel}] \
  [expr {$middle_west - $trie_width}] \
  $middle_west \
  $middle_east \
  [expr {$middle_east + $trie_width}] \
  [expr {$middle_east + 2 * $trie_width + $trie_channel}]]
set tries [instances_of $trie_master]
if {[llength $tries] != 6} {
  error "floorplan: expected 6 $trie_master, found [llength $tries]"
}
foreach inst $tries x $trie_x orient {MY R0 MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $trie_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# bitmap SRAM
# Flipped at the south edge, east of the result pins, with its read pins up
# and its pin edge toward the result register.
set result_span 21.0
set bitmap [lindex [instances_of $bitmap_master] 0]
set bitmap_x [expr {$centre_x + $result_span / 2 + 5.0}]
place_macro -macro_name [$bitmap getName] -location [list $bitmap_x [expr {$margin_y + $half_pitch}]] \
  -orientation MX
$bitmap setPlacementStatus FIRM

# edge pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [natural_key $a] [natural_key $b]}}} $names]
}

# ports in order along an edge, centred on a position, alternating layers
proc place_pin_row {ports edge layers centre step} {
  set start [expr {$centre - ([llength $ports] - 1) * $step / 2.0}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $port $layer $edge [expr {$start + $index * $step}]
    incr index
  }
}

set request_ports [concat \
  [ports_matching {req_valid req_vrf* req_src*}] \
  [ports_matching {clk rst_n sens_clk}] \
  [ports_matching {req_grp* req_iif* req_rpf_iif* req_tag*}]]
place_pin_row $request_ports north {M5 M7} $centre_x [expr {($request_channel - 2.0) / [llength $request_ports]}]

set result_ports [ports_matching res_*]
place_pin_row $result_ports south {M5 M7} $centre_x [expr {$result_span / [llength $result_ports]}]

set scan_ports [ports_matching {scan_en scan_in* scan_out*}]
set scan_span [expr {0.4 * [llength $scan_ports]}]
place_pin_row $scan_ports south {M5 M7} [expr {$centre_x - $result_span / 2 - 5.0 - $scan_span / 2}] 0.4

# The APB pins stand on M6, because their wires cross both west ways, over
# which only M6 and M7 are free.
set apb_ports [ports_matching {pclk presetn apb_*}]
place_pin_row $apb_ports west {M6} $centre_y 0.256

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 0.54

save_stage 1_floorplan
