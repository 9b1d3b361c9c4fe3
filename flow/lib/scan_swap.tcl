# every DFFHQN becomes the SDFH of the same drive and threshold; the reset
# synchronizer flops (DFFASRHQN) have no scan twin and stay off the chains
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

global_connect
utl::info FLW 21 "$swapped flops swapped to scan flops"
