set DESIGN_NAME mfib_way
set sram_master fakeram_256x128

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
set band_height 30.0
set pin_layers {M2 M4}

# routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set power_layers {M1 M5}

# placement
set PLACE_DENSITY 0.60
