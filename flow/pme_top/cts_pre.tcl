# clock wires
# the platform estimates clock wires at 51 ohm/um, while the trees are routed on M4 and above, so
# they are built and repaired with M5 figures
set_wire_rc -clock -layer M5

# slice clocks
# the slice clock pins are taken off the net here and get a tree of their own after the register
# tree is built. Left on it, the tree builder hung their subtree on a register leaf, 440 ps into
# the tree, and balanced the registers against the subtree, which took their mean to 913 ps.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_clock_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] getName] eq "pme_slice"} {
    lappend ::slice_clock_pins $term
  }
}
if {[llength $::slice_clock_pins] != 8} {
  error "expected 8 slice clock pins on clk, found [llength $::slice_clock_pins]"
}
foreach term $::slice_clock_pins {
  $term disconnect
}
