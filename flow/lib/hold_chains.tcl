# hold cells beside the register
#
# Hold repair puts its delay cells next to the driver. On the operand inputs of run route7 that left a
# chain of three delay cells at the spine pins, each driving 9 to 16 fF of wire towards its register:
# at SS each cell took 140 to 175 ps instead of about 115, and the port paths missed setup by up to
# 46.6 ps. Every cell of a chain between an input port and a register's D pin, with one load each, is
# moved onto the register, and the legaliser places it beside it, so that the wire is the port's to drive.
proc hold_chains_to_registers {} {
  set block [ord::get_db_block]
  set chains 0
  set cells 0
  foreach register [$block getInsts] {
    set data [$register findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || ![cb_is_register $register]} {
      continue
    }
    set chain {}
    set delay_cells 0
    set net [$data getNet]
    set from_port 0
    while 1 {
      if {[llength [$net getBTerms]] > 0} {
        set from_port [expr {[[lindex [$net getBTerms] 0] getIoType] eq "INPUT"}]
        break
      }
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$driver eq "NULL" || $loads != 1} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match HB* $master] && ![string match BUF* $master]} {
        break
      }
      if {[string match HB* $master]} {
        incr delay_cells
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$from_port || $delay_cells == 0} {
      continue
    }
    lassign [$register getLocation] x y
    foreach inst $chain {
      $inst setLocation $x $y
    }
    incr chains
    incr cells [llength $chain]
  }
  utl::info FLW 57 "$cells cells of $chains input port chains with delay cells moved onto their registers"
  return $chains
}
