# clock wires
# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5, so the
# tree is built and repaired with M5 figures.
set_wire_rc -clock -layer M5

# sram clocks
# the tree builder would give the srams a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
