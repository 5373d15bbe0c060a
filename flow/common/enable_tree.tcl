# repair_design buffers a net of thousands of loads as chains of long runs, which cost the scan
# enable some 130 ps a stage. build_enable_tree takes out the buffers behind the port's input
# buffer and puts in a two-level tree: one leaf buffer for the SE pins of each bin of a
# columns x rows grid over the core, at their centroid, and one buffer for the leaves of each
# column. Other loads, such as a feedthrough's output buffer, go back on the root net.
proc build_enable_tree { port_name columns rows buffer_cell } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $buffer_cell]

  # ROOT NET
  # The net after the port's input buffer.
  set port_net [[$block findBTerm $port_name] getNet]
  set first [lindex [$port_net getITerms] 0]
  if { [llength [$port_net getITerms]] != 1 || ![string match BUF* [[[$first getInst] getMaster] getName]] } {
    error "$port_name has no input buffer"
  }
  set root [[[$first getInst] findITerm Y] getNet]

  # OLD TREE
  # Buffers reached from the root, except those that drive a port.
  set buffers {}
  set loads {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if { [string match BUF* [[$inst getMaster] getName]] && $output != "NULL" \
        && [llength [[$output getNet] getBTerms]] == 0 } {
        lappend buffers $inst
        lappend pending [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net != $root } {
      odb::dbNet_destroy $net
    }
  }

  # LEAF BINS
  set bins {}
  foreach iterm $loads {
    if { [[$iterm getMTerm] getName] != "SE" } {
      $iterm connect $root
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set column [expr { min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx])) }]
    set row [expr { min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy])) }]
    dict lappend bins "$column $row" $iterm
  }

  # LEAF AND COLUMN BUFFERS
  set columns_used {}
  dict for {bin iterms} $bins {
    lassign $bin column row
    set leaf [place_enable_buffer $master enable_leaf_${column}_$row $iterms]
    dict lappend columns_used $column [$leaf findITerm A]
  }
  dict for {column inputs} $columns_used {
    set driver [place_enable_buffer $master enable_column_$column $inputs]
    [$driver findITerm A] connect $root
  }
  global_connect
  puts "Enable tree on $port_name: removed [llength $buffers] buffers, [dict size $bins] leaf buffers\
    in [dict size $columns_used] columns ($buffer_cell) for [llength $loads] loads"
}

# A buffer at the centroid of its loads, which move to its output net. Returns the buffer.
proc place_enable_buffer { master name iterms } {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { $sum_x / $count - [$master getWidth] / 2 }] [expr { $sum_y / $count - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}
