# Fill and final database of a swap ECO

read_db $::env(ECO_OUT)/eco.odb
set out $::env(ECO_OUT)
set block [ord::get_db_block]

# Fill the gaps that narrower cells leave with plain fillers, since a decap
# placed next to routed wires can break their spacing.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers

# Connect every supply pin, releasing dont_touch cells around it, since
# global_connect skips them.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend fixed $inst
  }
}
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
