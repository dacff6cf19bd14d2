set DESIGN_NAME mfib_way

# the clock grade's values (constraints/mfib_grade.tcl)
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints mfib_grade.tcl]
set sram_master fakeram_256x128
# port budgets that hold repair takes in place of the true ones
set repair_sdc [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints mfib_way_hold_repair.sdc]

proc block_lefs {} {
  global sram_master
  return [lindex [sram_views $sram_master] 0]
}

proc block_libraries {corner} {
  global sram_master
  return [lindex [sram_views $sram_master] 1]
}

# floorplan
# As drawn, the way stands west of the spine, as u_way0 and u_way1 do, so its
# near pins are on its east edge. The east pair is placed mirrored.
set near_edge east
set far_edge west
set CORE_UTILIZATION 54
# The core holds the SRAMs and the cells of the routed way at the planned
# utilization. Routing holds more than synthesis gives (scan flip-flops,
# taps, clock tree, repair and hold buffers): the routed way of run
# rebuild-1 held 1,862.9 um2 of logic cells and 123.9 um2 of taps against
# 1,568.8 um2 synthesized, and came out at 55.44% on a core sized from the
# synthesized figure. The width is now taken from the routed figure.
set routed_cell_area 1986.8
set band_height 30.0
# Channels A and B keep the width with which the way closed at 55%. Shared
# out two to two to one, the wider core drew about 450 more cells into the
# band over columns 1 and 2, the only way east and west between A and B, and
# global routing was left with 401 edges short of tracks there. The width
# that the 54% core adds goes to channel C.
set channel_width 24.894
set pin_layers {M2 M4}

# routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set power_layers {M1 M5}

# placement
set PLACE_DENSITY 0.60

# spare cells (flow/spares.tcl), where the grade sets way_spare_sites
# The groups stand clear of the band, so registers in the band's middle are
# farther from them than the spine's 40 um. Every way register has a group
# within spare_reach um (Manhattan, centre to centre); the registers within
# spare_near_reach um of a group are listed with their slack.
set spare_reach 60.0
set spare_near_reach 10.0
