# The scan flops are cut by y into strips of equal count, one for each {scan_in scan_out direction}
# of segments from south to north. A strip is walked in columns of column_width, by rising x for
# east and falling x for west, up and down in turn inside each column.
proc stitch_scan_segments { segments buffer_cell column_width } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if { $buffer_master == "NULL" } {
    error "no buffer cell $buffer_cell"
  }

  # SCAN FLOPS BY Y
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match {SDF*} [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  set segment_count [llength $segments]
  if { $count < $segment_count } {
    error "$count scan flops for $segment_count segments"
  }

  set column_dbu [expr { round($column_width * $dbu) }]
  set summary {}
  for {set index 0} {$index < $segment_count} {incr index} {
    lassign [lindex $segments $index] in_port out_port direction
    set strip [lrange $flops [expr { $index * $count / $segment_count }] \
      [expr { ($index + 1) * $count / $segment_count - 1 }]]

    # ORDER
    set columns {}
    foreach flop $strip {
      dict lappend columns [expr { ([lindex $flop 1] - [$core xMin]) / $column_dbu }] $flop
    }
    set column_order [lsort -integer [dict keys $columns]]
    if { $direction == "west" } {
      set column_order [lreverse $column_order]
    } elseif { $direction != "east" } {
      error "segment $in_port runs $direction, not east or west"
    }
    set order {}
    set upward 1
    foreach column $column_order {
      set members [lsort -integer -index 2 [dict get $columns $column]]
      if { !$upward } {
        set members [lreverse $members]
      }
      foreach flop $members {
        lappend order [lindex $flop 0]
      }
      set upward [expr { !$upward }]
    }

    # SCAN INPUT
    set in_bterm [$block findBTerm $in_port]
    if { $in_bterm == "NULL" || [$in_bterm getNet] == "NULL" } {
      error "no port $in_port"
    }
    set tag [string map {[ _ ] {}} $in_port]
    set in_buffer [place_scan_buffer $buffer_master ${tag}_buffer $in_bterm]
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set previous [odb::dbNet_create $block ${tag}_buffered]
    [$in_buffer findITerm Y] connect $previous

    # CHAIN
    # Every SI was looped to its own flop's QN at the scan swap.
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # SCAN OUTPUT
    set out_bterm [$block findBTerm $out_port]
    if { $out_bterm == "NULL" || [$out_bterm getNet] == "NULL" } {
      error "no port $out_port"
    }
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if { ![string match {TIE*} [[$tie getMaster] getName]] } {
        error "$out_port is driven by [$tie getName], not by a tie cell"
      }
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other getSigType] ni {POWER GROUND} && [$other getNet] != "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
    set tag [string map {[ _ ] {}} $out_port]
    set out_buffer [place_scan_buffer $buffer_master ${tag}_buffer $out_bterm]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net

    lappend summary [list $in_port $out_port [llength $order]]
  }
  global_connect

  set lengths [lmap segment $summary { lindex $segment 2 }]
  puts "Scan stitching: $count flops in $segment_count segments of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  return $summary
}

# A buffer at the port's pin, pulled inside the core, for the legalizer to settle.
proc place_scan_buffer { master name bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan loads reached from a net through buffers and inverters, each as {kind object inversions}:
# {flop INST n} for the SI pin of a scan flop, {port BTERM n} for an output port that matches
# port_pattern. Functional outputs are left out, since a hop register's QN reaches its stream
# output through an inverter.
proc scan_loads { net port_pattern } {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match $port_pattern [$bterm getName]] } {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match {SDF*} $master] } {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      if { ![regexp {^(BUF|HB|INV|CKINV)} $master -> kind] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set next [$output getNet]
      if { [dict exists $seen [$next getName]] } {
        continue
      }
      dict set seen [$next getName] 1
      lappend pending [list $next [expr { $inversions + ($kind in {INV CKINV}) }]]
    }
  }
  return $found
}

# Follows one segment from its input port. Returns {end flops inversions problem}: end is the scan
# output reached, or empty, flops the scan flops in order, and problem a short text when the trace stops.
proc trace_scan_segment { in_port port_pattern } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $in_port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return [list {} {} 0 "no port $in_port"]
  }
  set net [$bterm getNet]
  set flops {}
  set visited {}
  set inversions 0
  while { 1 } {
    set loads [scan_loads $net $port_pattern]
    if { [llength $loads] != 1 } {
      set after [expr { [llength $flops] ? [[lindex $flops end] getName] : $in_port }]
      return [list {} $flops $inversions "[llength $loads] scan loads after $after"]
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if { $kind == "port" } {
      return [list [$object getName] $flops $inversions {}]
    }
    if { [dict exists $visited [$object getName]] } {
      return [list {} $flops $inversions "loop at [$object getName]"]
    }
    dict set visited [$object getName] 1
    lappend flops $object
    # SDFH has QN only, so every flop inverts the chain.
    incr inversions
    set net [[$object findITerm QN] getNet]
    if { $net == "NULL" } {
      return [list {} $flops $inversions "[$object getName] has no QN net"]
    }
  }
}
