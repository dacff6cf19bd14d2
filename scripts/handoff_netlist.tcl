read_db $::env(ODB_FILE)

# Every instance is written with its supply pins, so that fill, taps and
# decaps appear as they are placed, for netlist checks against the layout.
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)

set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr physical
  }
}
puts "handoff_netlist: [llength [[ord::get_db_block] getInsts]] instances, $physical of them physical only"
