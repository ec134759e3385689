# ============================================================================
# taps.tcl : well taps, end caps and macro keep-outs
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/floorplan.odb

# Rows stop 1 um short of a macro's sides and two rows short of its top or
# bottom. The channels keep 3 um of rows for the pin registers.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 0.54

write_db $build/taps.odb
