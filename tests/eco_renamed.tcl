# a copy of the routed top of release 1.1 whose priority reverse-path
# register has another name, as after a change to the synthesis
read_db $::env(ECO_START)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[string match {u_result.priority_rpf*} [$inst getName]]} {
    $inst rename u_result.priority_check_reg
    incr renamed
  }
}
if {$renamed != 1} {
  error "eco_renamed: $renamed registers renamed, not one"
}
write_db $::env(RENAMED_DB)
