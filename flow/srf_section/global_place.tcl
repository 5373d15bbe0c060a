source [file join [file dirname [info script]] release_buffers.tcl]

# SCAN CHAINS
# The strip flops are stitched by location once global placement has put them near their loads.
source [file join [file dirname [info script]] scan.tcl]
scan_stitch $::env(SECTION_SCAN_CHAINS)

# CLAMP ENABLE
# The enable closes 528 clamps down the height of PD_AON within its 650 ps bound. Its tree is built
# from the inverter that drives it, and the buffers' names put them in PD_AON.
set clamp {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_aon/u_clamp/* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]] } {
    set clamp $inst
    break
  }
}
set driver [[[$clamp findITerm B] getNet] getFirstOutput]
while { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
  set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
fanout_tree [[$driver getNet] getName] B 1 8 BUFx6f_ASAP7_75t_R aon_clamp_enable
