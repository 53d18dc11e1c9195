# The platform estimates clock wires at 51 ohm/um. The tree runs mostly on
# M5, which has 19.
set_wire_rc -clock -layer M5

# BANK CLOCKS
# The tree builder would give the banks a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net here and join the
# register tree once it is built (post_cts.tcl).
global bank_clocks
set bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set iterm [$inst findITerm clk]
  lappend bank_clocks $iterm
  $iterm disconnect
}
puts "CTS: [llength $bank_clocks] bank clock pins held back"
