read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "inject_fault: [$net getName] has no driver"
}

proc loop_back {inst} {
  set output [[$inst findITerm QN] getNet]
  set input [expr {[string match SDF* [[$inst getMaster] getName]] && $::env(FAULT) eq "chain_link" ? "SI" : "D"}]
  [$inst findITerm $input] disconnect
  [$inst findITerm $input] connect $output
  puts "inject_fault: [$inst getName] $input now takes its own QN"
}

# A flip-flop that takes its own output keeps X for ever, and in a chain it
# cuts the link, as before stitching.
switch $::env(FAULT) {
  chain_link {
    set names {}
    set file [open $::env(RESULTS_DIR)/scan_chains.txt]
    set current ""
    foreach line [split [read $file] \n] {
      if {[regexp {^chain ([0-9]+) } $line -> current]} {
        continue
      }
      if {$current eq $::env(CHAIN) && [string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $file
    set inst [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
    loop_back $inst
  }
  output_register {
    set net [[$block findBTerm $::env(PORT)] getNet]
    set inst [[driver_of $net] getInst]
    while {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
    }
    loop_back $inst
  }
  default {
    error "inject_fault: no fault $::env(FAULT)"
  }
}

write_verilog $::env(NETLIST)
