# ============================================================================
# final.tcl : the final database, DEF and netlist
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/swap.odb

global_connect

file mkdir $build/final
write_db      $build/final/6_final.odb
write_def     $build/final/6_final.def
write_verilog $build/final/6_final.v
