source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl

# rows stop at the memories' keep-outs
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::plan(pin_halo) \
  -halo_width_y $::plan(row_halo)
