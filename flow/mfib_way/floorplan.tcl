set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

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

# core size
# Two SRAM rows and the band set the height. The width then holds the
# SRAMs and the cells of the routed way (routed_cell_area, setup) at the
# planned utilization.
lassign [master_size $sram_master] sram_width sram_height
set core_height [snap_up [expr {2 * $sram_height + $band_height}] $row_height]
set cell_area [standard_cell_area]
set sram_area [macro_area]
set core_width [snap_up [expr {($sram_area + $routed_cell_area) / ($CORE_UTILIZATION / 100.0 * $core_height)}] $site_width]
puts [format "floorplan: cells %.1f um2 synthesized and %.1f um2 routed, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $routed_cell_area $sram_area $core_width $core_height]

# One row of margin above and below keeps the outer rails inside the die.
set margin $row_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width [expr {$core_height + 2 * $margin}]] \
  -core_area [list 0 $margin $core_width [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# sram columns
# From west to east: column 0, channel A, columns 1 and 2, channel B,
# columns 3 and 4, channel C. Columns 0 and 1 face each other across channel
# A, 2 and 3 across channel B, and column 4 faces channel C alone. A and B
# keep a fixed width (channel_width, setup), and C takes the rest of the core.
set spare [expr {$core_width - 5 * $sram_width}]
set channel $channel_width
set narrow_channel [expr {$spare - 2 * $channel}]
set column_x [list \
  0.0 \
  [expr {$sram_width + $channel}] \
  [expr {2 * $sram_width + $channel}] \
  [expr {3 * $sram_width + 2 * $channel}] \
  [expr {4 * $sram_width + 2 * $channel}]]
set pins_face_west {0 1 0 1 0}

# sram rows
# SRAMs are taken in index order, two to a column and the even one north, so
# that each group of four that the RTL serves from one channel stands around
# that channel. In R0 the read pins lie at the bottom of the pin edge, so the
# north row stays upright and the south row is flipped. place_macro moves each macro
# to put its pins on the nearest M4 track, so the rows are aimed half a pitch
# inside the core edges to keep them inside.
set half_pitch [expr {[microns [[$tech findLayer M4] getPitchY]] / 2}]
set north_y [expr {$margin + $core_height - $sram_height - $half_pitch}]
set south_y [expr {$margin + $half_pitch}]

set srams [instances_of $sram_master]
if {[llength $srams] != 10} {
  error "floorplan: expected 10 $sram_master, found [llength $srams]"
}
foreach inst $srams index {0 1 2 3 4 5 6 7 8 9} {
  set column [expr {$index / 2}]
  set north [expr {$index % 2 == 0}]
  set west [lindex $pins_face_west $column]
  if {$north} {
    set orient [expr {$west ? "R0" : "MY"}]
    set y $north_y
  } else {
    set orient [expr {$west ? "MX" : "R180"}]
    set y $south_y
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

# edge pins
# All pins stand in the band, the only way across the SRAM rows below M5.
# Pins alternate between M2 and M4 from south to north, and each far pin
# takes the height and layer of its near pin, so that at the top an inner
# way's far pins face the outer way's near pins. The result, clock and scan
# pins sit between the two halves of the key bus, which brings the clock pin
# near the middle of the band.
proc bus_bits {port width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

set key_width [llength [get_ports near_key_data*]]
set result_width [llength [get_ports near_res_data*]]
set key_bits [bus_bits key_data $key_width]
set half [expr {$key_width / 2}]

set pin_pairs {}
foreach bit [lrange $key_bits 0 [expr {$half - 1}]] {
  lappend pin_pairs near_$bit far_$bit
}
foreach signal {rst_n valid write} {
  lappend pin_pairs near_key_$signal far_key_$signal
}
foreach signal {hit err} {
  lappend pin_pairs near_res_$signal far_res_$signal near_res_pass_$signal {}
}
foreach bit [bus_bits data $result_width] {
  lappend pin_pairs near_res_$bit far_res_$bit near_res_pass_$bit {}
}
lappend pin_pairs clk {}
foreach port [concat [bus_bits way_id 2] scan_en [bus_bits scan_in 5] [bus_bits scan_out 5]] {
  lappend pin_pairs $port {}
}
foreach bit [lrange $key_bits $half end] {
  lappend pin_pairs near_$bit far_$bit
}

set sites [expr {[llength $pin_pairs] / 2}]
set planned [llength [lsearch -all -inline -not -exact $pin_pairs {}]]
if {$planned != [llength [get_ports *]]} {
  error "floorplan: pin plan holds $planned pins, the design has [llength [get_ports *]] ports"
}

set south_row [lindex $srams 1]
set north_row [lindex $srams 0]
set band_low [expr {[microns [[$south_row getBBox] yMax]] + 0.5}]
set band_high [expr {[microns [[$north_row getBBox] yMin]] - 0.5}]
set step [expr {($band_high - $band_low) / $sites}]

set site_index 0
foreach {near far} $pin_pairs {
  set y [expr {$band_low + ($site_index + 0.5) * $step}]
  set layer [lindex $pin_layers [expr {$site_index % 2}]]
  place_edge_pin $near $layer $near_edge $y
  if {$far ne ""} {
    place_edge_pin $far $layer $far_edge $y
  }
  incr site_index
}

# taps
# Rows stop a little short of the SRAMs' pin edges to leave room for pin access.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 0.54

save_stage 1_floorplan
