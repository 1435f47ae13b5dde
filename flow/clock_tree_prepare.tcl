# Lewis-PCR clock tree preparation

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops that capture
# their read data. Each macro joins the register tree once the tree is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is nearer M2 than the M4 to M7 that the tree uses.
set_wire_rc -clock -layer M5
