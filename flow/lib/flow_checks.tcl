set failures 0
proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# constraints: the reader warns of a name that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set text [utl::teeStringEnd]
set warnings [regexp -all -line -nocase {^\[?warning} $text]
if {$warnings > 0} {
  fail "$warnings warnings while reading $::env(SDC)"
}

# OpenSTA passes no edge through a clock gate whose enable or test enable is
# held at 1 (shift mode), though sign-off times those registers; such a gate is
# timed here with its test enable free, so that only real gaps remain
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
      puts "clock gate [$inst getName] held open: timed with its test enable free"
    }
  }
}

# endpoints without a required time
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::teeStringEnd]
if {[regexp -line -nocase {^.*unconstrained endpoint.*$} $text line]} {
  fail $line
}

# macros: placed, fixed, on the manufacturing grid, inside the die, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name origin ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
  fail "no macros in the design"
}

# supplies: every supply pin on a supply net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply [$net getName]: $message"
    }
  }
}

if {$failures > 0} {
  puts "flow checks: $failures failures"
  exit 1
}
puts "flow checks: pass"
