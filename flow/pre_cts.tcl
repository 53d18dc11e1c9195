# The platform estimates clock wires at 51 ohm/um. The tree runs mostly on
# M5, which has 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The RTL instantiates the RVT ICGx1. The tree builder clocks each gate ahead
# of the free-running registers by all the delay behind it, which its enable
# path loses: about 200 ps with ICGx1 in the clock-tree trial of run r12,
# where the front-end window gate's enable missed setup by 101 ps. The LVT
# ICGx5 drives its registers faster and has a shorter enable setup time.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "CTS: $gates clock gates set to ICGx5_ASAP7_75t_L"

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
