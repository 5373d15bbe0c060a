source [file join [file dirname [info script]] aon.tcl]

set block [ord::get_db_block]
set buffer_cell BUFx2_ASAP7_75t_R

# The buffer next to a port: the driver of an output's net, or the first load of an input's net when
# every load is a buffer. scan_en has two, one for the switched domain and one for the always-on chain.
proc port_buffer { bterm } {
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] == 0 || ([$bterm getIoType] != "INPUT" && [llength $iterms] != 1) } {
    return ""
  }
  foreach iterm $iterms {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return ""
    }
  }
  return [[lindex $iterms 0] getInst]
}

# PORT BUFFERS
# Every port gets a buffer of its own between it and any logic or tile pin. buffer_ports leaves out the
# inputs that drive only tile pins and those held by case analysis, so those get one by insert_buffer.
buffer_ports -buffer_cell $buffer_cell
set clocks {clk ring_clk}
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] ni $clocks && [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    lappend ports $bterm
  }
}
set added 0
foreach bterm $ports {
  if { [$bterm getIoType] != "INPUT" || [port_buffer $bterm] != "" } {
    continue
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell -buffer_name port_buffer_$added
  incr added
}

# ALWAYS-ON PORTS
# The buffers of always-on ports join PD_AON.
puts "PD_AON: [aon_adopt_buffers] port buffers adopted"

global_connect
aon_check

# HOLD THROUGH GLOBAL PLACEMENT
# The placer would strip them with the netlist's own buffers, so they are held until it has run.
set buffers {}
foreach bterm $ports {
  set inst [port_buffer $bterm]
  if { $inst == "" } {
    error "port [$bterm getName] has no buffer of its own"
  }
  lappend buffers [$inst getName]
}
set port_count [llength $buffers]

# The scan enable buffers from the scan swap are held the same way.
foreach name {aon_scan_enable scan_enable_west} {
  if { [$block findInst $name] != "NULL" } {
    lappend buffers $name
  }
}
set_dont_touch [get_cells $buffers]
puts "Port buffers: $port_count, $added of them on inputs that buffer_ports leaves out"
