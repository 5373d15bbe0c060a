# dbInst swapMaster refuses a master with more pins, so each DFFHQN is rebuilt as the SDFH of the same
# drive and Vt under its own name. Both have QN only with the same polarity from D, so the function is
# unchanged while SE is low. SI is looped to the flop's own QN until the chains are stitched, so that
# every QN already carries the load of one scan input.
proc swap_scan_flops { enable_net_name } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_net_name]
  if { $enable == "NULL" } {
    error "scan enable net $enable_net_name not found"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin == "NULL" } {
      error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if { [dict get $nets QN] == "NULL" } {
      error "flop $name has no QN net"
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # NO PLAIN FLOP LEFT
  foreach inst [$block getInsts] {
    if { [string match {DFF*} [[$inst getMaster] getName]] } {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "Scan swap: $swapped flops now SDFH, enable on $enable_net_name"
  return $swapped
}
