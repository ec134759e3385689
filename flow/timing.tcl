# ============================================================================
# timing.tcl : constraints, wire models and repair cells for a stage
# ============================================================================

read_sdc $root/constraints/${config}_func.sdc

# The flow leaves scan enable and test mode free, so that the enable net is
# buffered and the shift paths are repaired. Sign-off holds them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use $dont_use
