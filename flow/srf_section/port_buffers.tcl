source [file join [file dirname [info script]] aon.tcl]

set block [ord::get_db_block]
set buffer_cell BUFx2_ASAP7_75t_R

# The buffer next to a port: the one load of an input's net, or the driver of an output's net.
proc port_buffer { bterm } {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return ""
  }
  return $inst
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
set_dont_touch [get_cells $buffers]
puts "Port buffers: [llength $buffers], $added of them on inputs that buffer_ports leaves out"
