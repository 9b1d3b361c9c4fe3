# openroad -exit flow/lib/abstract.tcl with DB and LEF set
#
# Every obstruction of the abstract covers the whole outline of its layer. The bloated obstructions of
# write_abstract_lef follow what the block holds near its edges, so an abstract written from global route
# and one written from the final database differ though their pins are equal (route7: x from 0.54 against
# 0.229 um), and a level laid out on one fails sign-off's comparison with the other. Over the whole outline
# the abstract is as strict as before, since nothing of the level above is placed or routed inside the
# block below M7, and the same for every database with the same pins.
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "RECT  %s %s %s %s ;" \
  [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set handle [open $::env(LEF)]
set lines [split [read $handle] "\n"]
close $handle
set out {}
set in_obs 0
set layers 0
foreach line $lines {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obs 1
    lappend out $line
    continue
  }
  if {$in_obs && [regexp {^\s+END\s*$} $line]} {
    set in_obs 0
    lappend out $line
    continue
  }
  if {$in_obs} {
    if {[regexp {^\s+LAYER\s} $line]} {
      incr layers
      lappend out $line
      lappend out "     $outline"
    } elseif {![regexp {^\s+RECT\s} $line]} {
      error "abstract: unexpected line in the obstructions of $::env(LEF): $line"
    }
    continue
  }
  lappend out $line
}
if {$layers == 0} {
  error "abstract: no obstruction layer in $::env(LEF)"
}
set handle [open $::env(LEF) w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "abstract: $layers obstruction layers set to the outline $outline"
