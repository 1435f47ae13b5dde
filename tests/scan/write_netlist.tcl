# Netlist of a flow database

read_db $env(SCAN_ODB)

# Leave out cells without signal pins (taps, fillers, decaps), as the final netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $env(SCAN_NETLIST)
puts "scan: netlist of $env(SCAN_ODB) written to $env(SCAN_NETLIST)"
