# Lewis-PCR damaged clock tree for the clock check's self-test

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# Move one match array flop and one SRAM from their leaves to the clock port
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_match_array.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set sram [$block findInst u_point_bank0.u_macro]
foreach {inst pin} [list $flop CLK $sram clk] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $root
  puts "Damage: [$inst getName] clocked straight from the clk port"
}

write_db $env(FLOW_DAMAGED_ODB)
