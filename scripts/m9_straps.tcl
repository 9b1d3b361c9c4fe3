# openroad -exit scripts/m9_straps.tcl with DB set: one line a vertical M9 supply strap,
# "strap NET XCENTRE YLOW YHIGH" in um, then "m9_straps: done"
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "m9_straps: no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box getDY] <= [$box getDX]} {
        continue
      }
      puts [format "strap %s %.4f %.4f %.4f" $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
      incr count
    }
  }
}
if {$count == 0} {
  puts "m9_straps: no vertical M9 straps"
  exit 1
}
puts "m9_straps: done"
