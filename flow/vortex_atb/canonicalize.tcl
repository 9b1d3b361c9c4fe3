# slang leaves every parameter of the black box on its instances, which the
# netlist reader of the later stages rejects; the partition runs on its defaults
foreach name {LANES TAG_W DOT_MID_LATENCY READ_DELAY} {
  setparam -unset $name t:atb_part
}
