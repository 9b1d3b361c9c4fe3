# Room at the spine pin block. Every spine port passes through the window between the Q/dO
# banks 0 and 1, and the port registers, port buffers and their hold cells packed it to 82% to
# 92% of its area in run route3, where all of the detailed router's 3,300 markers lay. Each
# standard cell in the window and in a margin west of it gets placement padding, so that the
# legaliser keeps free sites beside it and moves what does not fit into the lane channel. The
# padding lives in the session only, so each stage that legalises calls pad_pin_block again,
# and hold cells that land in the window are padded from the next stage on.
source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/atb_part/setup.tcl

# sites of padding on each side, and the margin west of the window, um
set ::plan(pin_block_pad)      2
set ::plan(pin_block_margin)   6.0

proc pin_block_box {} {
  set banks [find_memories $::plan(qd_master) $::plan(qd_path)]
  require_count Q/dO $banks 4
  set upper [[lindex $banks 0] getBBox]
  set lower [[lindex $banks 1] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {[$upper xMin] - [um_to_dbu $::plan(pin_block_margin)]}]
  return [list $x0 [$lower yMax] [$die xMax] [$upper yMin]]
}

proc pad_pin_block {} {
  lassign [pin_block_box] x0 y0 x1 y1
  set padded {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend padded $cell
    }
  }
  if {[llength $padded] == 0} {
    utl::error FLW 70 "no cell found in the spine pin block"
  }
  set_placement_padding -instances $padded -left $::plan(pin_block_pad) -right $::plan(pin_block_pad)
  utl::info FLW 71 [format "pin block %.2f to %.2f x %.2f to %.2f um: %d cells padded by %d sites" \
    [dbu_to_um $x0] [dbu_to_um $x1] [dbu_to_um $y0] [dbu_to_um $y1] [llength $padded] $::plan(pin_block_pad)]
}
