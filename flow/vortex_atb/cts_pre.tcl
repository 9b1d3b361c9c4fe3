# the partitions are the only macros; an SRAM at this level would need its clock pin on the register tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] ne "atb_part"} {
    utl::error FLW 60 "macro [$inst getName] ([[$inst getMaster] getName]) at the top: its clock pin needs the register tree"
  }
}

# partition clock pins
# the tree builder balances a block to the largest insertion in its view, which put the top's registers
# about 190 ps after the partitions' own; the pins leave the tree here and get their own trunk after it
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "atb_part"} {
    continue
  }
  set pin [$inst findITerm clk_core]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 61 "partition [$inst getName] has no clock"
  }
  lappend ::partition_clock_pins [$inst getName]
  $pin disconnect
}

# clock wires on M5, as routed, and not the platform's average
set_wire_rc -clock -layer M5
