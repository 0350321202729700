# A level's DEF with the kit's cell, SRAM and block abstracts; DEF, PLATFORM_DIR and BLOCK_LEFS come from the environment

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set def $::env(DEF)
if {![file readable $def]} {
  fail "no layout at $def"
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getInsts]] == 0} {
  fail "$def holds no instances"
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
