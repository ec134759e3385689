# ============================================================================
# stage_digest.tcl : content digest of each saved stage database
# ============================================================================

# Two builds of one commit at one thread count repeat exactly only if every
# stage's database has the same content. The DEF carries cells, places,
# nets and wires but no date, so its hash stands for the stage.

if {![info exists ::env(BUILD_DIR)] || ![info exists ::env(DIGEST_DIR)]} {
  puts "stage_digest: BUILD_DIR and DIGEST_DIR must be set"
  exit 1
}
set build  [file normalize $::env(BUILD_DIR)]
set digest [file normalize $::env(DIGEST_DIR)]
file mkdir $digest

set stages {floorplan taps pdn scan place resize detail cts postcts grt route eco final/6_final}
set found 0
foreach stage $stages {
  set database $build/$stage.odb
  if {![file exists $database]} {
    continue
  }
  incr found
  set name [file tail $stage]
  set def  $digest/$name.def
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  odb::write_def $block $def
  set hash [lindex [exec sha256sum $def] 0]
  puts [format "%-10s %8d cells %8d nets  %s" $name [llength [$block getInsts]] [llength [$block getNets]] $hash]
  odb::dbDatabase_destroy $db
  file delete $def
}

if {$found == 0} {
  puts "stage_digest: no stage database in $build"
  exit 1
}
