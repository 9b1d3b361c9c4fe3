# memory clocks come off the tree here and go back on a nearby register leaf after it,
# because the tree builder would give the memories a macro tree of their own that
# arrives well apart from the registers
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts_pre: [llength $::memory_clocks] memory clock pins taken off the tree"

# clock wires on M5, as routed, and not the platform's average
set_wire_rc -clock -layer M5
