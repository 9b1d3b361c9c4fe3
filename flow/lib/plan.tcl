proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# bank number: the last bracketed index in the instance path, 0 if none
proc bank_index {inst} {
  set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
  if {[llength $indices] == 0} {
    return 0
  }
  return [lindex $indices end]
}

proc find_memories {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [bank_index $inst] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc require_count {what insts count} {
  if {[llength $insts] != $count} {
    utl::error FLW 1 "expected $count $what memories, found [llength $insts]"
  }
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] \
            [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [dbu_to_um [$die xMin]] [dbu_to_um [$die yMin]] \
            [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
}

proc hard_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] \
    [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
}

proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
