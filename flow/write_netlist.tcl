read_db $::env(ODB_FILE)

# taps, fillers and decaps have no signal pins and no timing view, so they
# are left out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
