read_db $::env(TARGET_DB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT AND HOLD HEAVY
# Every second logic cell goes to SLVT and every eighth is renamed as a hold buffer,
# which the target check must refuse on both counts.
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match {*_R} $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
    continue
  }
  incr index
  if { $index % 2 == 0 } {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if { $twin ne "NULL" } {
      $inst swapMaster $twin
    }
  }
  if { $index % 8 == 0 } {
    $inst rename "hold_case_$index"
  }
}
write_db $::env(TARGET_BAD)
