foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)
set block [ord::get_db_block]
set out $::env(OUT)
set chains $::env(CHAINS)
set problems {}

# the cell pin or input port behind a net, through buffers and inverters
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return [list none unconnected $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on [$net getName]" $inversions]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[string match *INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "a loop of buffers" $inversions]
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# scan stages and what feeds each of them
set stages [dict create]
set follows [dict create]
set unscanned 0
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^SDF[HL]x} [$master getName]]} {
    set output [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
    set source [source_of [[$inst findITerm SI] getNet]]
    dict set stages $name [list flop $output $source]
  } elseif {[regexp {^D[HL]Lx} [$master getName]]} {
    set source [source_of [[$inst findITerm D] getNet]]
    dict set stages $name [list latch Q $source]
  } else {
    if {[regexp {^DFF} [$master getName]]} {
      incr unscanned
    } elseif {[physical_only $master]} {
      dict set physical [$master getName] 1
    }
    continue
  }
  lassign $source kind driver inversions
  dict lappend follows "$kind $driver" [list $name $inversions]
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    lassign [source_of [$bterm getNet]] kind source inversions
    dict lappend follows "$kind $source" [list "port [$bterm getName]" $inversions]
  }
}

# each chain from scan_in[k] to scan_out[k]
set on_chain [dict create]
set lengths {}
set parities {}
set rows {}
set latch_rows {}
set order [open $out/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set head "scan_in\[$chain\]"
  if {[$block findBTerm $head] eq "NULL"} {
    lappend problems "no port $head for chain $chain"
    continue
  }
  set key "port $head"
  set flops 0
  set latches 0
  set parity 0
  set end ""
  set segments {}
  set lockups {}
  while 1 {
    if {![dict exists $follows $key]} {
      lappend problems "chain $chain stops after $flops flops at [regsub {^\S+ } $key {}], which feeds no scan input"
      break
    }
    set next [dict get $follows $key]
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks at [regsub {^\S+ } $key {}] into [llength $next] scan inputs"
      break
    }
    lassign [lindex $next 0] sink inversions
    set parity [expr {$parity ^ ($inversions & 1)}]
    if {[string match "port *" $sink]} {
      set end [string range $sink 5 end]
      break
    }
    if {[dict exists $on_chain $sink]} {
      lappend problems "chain $chain runs into $sink of chain [dict get $on_chain $sink]"
      break
    }
    dict set on_chain $sink $chain
    lassign [dict get $stages $sink] type output
    if {$type eq "flop"} {
      incr flops
      puts $order "$chain $flops $sink"
      set parity [expr {$parity ^ ($output eq "QN")}]
      set segment [expr {[string first / $sink] > 0 ? [lindex [split $sink /] 0] : $::env(LEVEL)}]
      if {[lindex $segments end-1] ne $segment} {
        lappend segments $segment 0
      }
      lset segments end [expr {[lindex $segments end] + 1}]
    } else {
      incr latches
      lappend lockups "$sink after $flops"
    }
    set key "pin $sink/$output"
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
  }
  if {$end ne "" && $flops == 0} {
    lappend problems "chain $chain has no flops"
  }
  lappend lengths $flops
  lappend parities $parity
  lappend rows [format "%-5d  %5d  %7d  %-8s  %s" $chain $flops $latches [expr {$parity ? "inverted" : "true"}] \
    [join $segments " "]]
  if {$latches > 0} {
    lappend latch_rows "chain $chain lockup latches, each after a count of flops: [join $lockups {, }]"
  }
}
close $order
if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  lappend problems "more than $chains chains: port scan_in\[$chains\] exists"
}

# stages that no chain reaches, listed where such a run starts
set stray 0
set listed 0
dict for {name stage} $stages {
  if {[dict exists $on_chain $name]} {
    continue
  }
  incr stray
  lassign [lindex $stage 2] kind source
  set behind [regsub {/[^/]*$} $source {}]
  if {$kind eq "pin" && [dict exists $stages $behind] && ![dict exists $on_chain $behind]} {
    continue
  }
  if {[incr listed] <= 10} {
    lappend problems "[lindex $stage 0] $name is on no chain, fed by $source"
  }
}
if {$stray > 0} {
  lappend problems "$stray scan stages are on no chain"
}

set report [open $out/chains.rpt w]
set counts [dict create flop 0 latch 0]
dict for {name stage} $stages {
  dict incr counts [lindex $stage 0]
}
puts $report "scan flops [dict get $counts flop], latches [dict get $counts latch], non-scan flops $unscanned"
puts $report "chain  flops  latches  parity    segments"
puts $report [join $rows \n]
foreach row $latch_rows {
  puts $report $row
}
foreach problem $problems {
  puts $report "scan_flush: FAIL $problem"
}
close $report
if {[llength $problems] > 0} {
  exit 1
}

# ports of the level: held, clocked, scanned or driven at random
set held {scan_en 1 scan_mode 1 core_rst_n 1 hresetn 1}
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set width 1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
    set width [expr {$index + 1}]
  }
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] < $width} {
    dict set ports $name [list [$bterm getIoType] $width]
  }
}
foreach port {clk_core scan_en scan_mode scan_in scan_out} {
  if {![dict exists $ports $port]} {
    puts "scan_flush: FAIL no port $port on $::env(LEVEL)"
    exit 1
  }
}
set noise 0
set connections {}
dict for {name port} $ports {
  lassign $port direction width
  if {$name in {clk_core hclk}} {
    lappend connections ".$name\(clock)"
  } elseif {$name in {scan_in scan_out}} {
    lappend connections ".$name\($name)"
  } elseif {[dict exists $held $name]} {
    lappend connections ".$name\($width'b[dict get $held $name])"
  } elseif {$direction eq "INPUT"} {
    lappend connections ".$name\(noise\[[expr {$noise + $width - 1}]:$noise\])"
    incr noise $width
  } else {
    lappend connections ".$name\()"
  }
}

set file [open $out/scan_flush_dut.vh w]
puts $file "// generated by scripts/scan_flush from [join $::env(NETLISTS) {, }]"
puts $file "$::env(LEVEL) u_dut (\n  [join $connections ",\n  "]\n);"
close $file

set longest [tcl::mathfunc::max {*}$lengths]
set file [open $out/scan_flush_size.vh w]
puts $file "// generated by scripts/scan_flush"
puts $file "localparam CHAINS = $chains;"
puts $file "localparam CYCLES = [expr {$longest + 64}];"
puts $file "localparam NOISE = [expr {32 * (($noise + 31) / 32 + 1)}];"
puts $file "localparam \[32*CHAINS-1:0\] LENGTHS = {32'd[join [lreverse $lengths] {, 32'd}]};"
puts $file "localparam \[CHAINS-1:0\] PARITIES = [llength $parities]'b[join [lreverse $parities] {}];"
close $file

# cells without pins, such as taps, get empty models
set file [open $out/physical.v w]
puts $file "// generated by scripts/scan_flush"
foreach master [dict keys $physical] {
  puts $file "module $master;\nendmodule"
}
close $file
