set DESIGN_NAME mfib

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
