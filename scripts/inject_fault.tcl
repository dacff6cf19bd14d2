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

# flip-flops of one chain, scan_in first
proc chain_members {chain} {
  set names {}
  set file [open $::env(RESULTS_DIR)/scan_chains.txt]
  set current ""
  foreach line [split [read $file] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> current]} {
      continue
    }
    if {$current eq $chain && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $file
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

# A flip-flop that takes its own output keeps X for ever, and in a chain it
# cuts the link, as before stitching.
switch $::env(FAULT) {
  chain_link {
    set members [chain_members $::env(CHAIN)]
    loop_back [lindex $members [expr {[llength $members] / 2}]]
  }
  falling_tail {
    # the chain's falling-edge flip-flops moved behind its rising-edge ones
    set falling {}
    set rising {}
    foreach inst [chain_members $::env(CHAIN)] {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    if {[llength $falling] == 0 || [llength $rising] == 0} {
      error "inject_fault: chain $::env(CHAIN) does not hold flip-flops of both edges"
    }
    set previous [[$block findBTerm "scan_in\[$::env(CHAIN)\]"] getNet]
    foreach inst [concat $rising $falling] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [[driver_of [[$block findBTerm "scan_out\[$::env(CHAIN)\]"] getNet]] getInst]
    [$output findITerm A] disconnect
    [$output findITerm A] connect $previous
    puts "inject_fault: chain $::env(CHAIN) stitched again, [llength $rising] rising-edge flip-flops and then [llength $falling] falling-edge ones"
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
