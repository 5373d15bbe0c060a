# FANOUT TREES
# repair_design strings a net of a thousand loads as long chains of buffers, each of which drives a
# hundred loads. Such a net gets a two level tree instead: a leaf buffer at the centroid of each bin of
# rows x columns over the loads on pins named pin_name, and one buffer that drives the leaves. Buffers
# that the timing-driven placer already put behind the root are taken out first, and other loads go
# back on the root. New cells take their names from prefix.
proc fanout_tree { net_name pin_name columns rows master_name prefix } {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  if { $root == "NULL" } {
    error "no net $net_name"
  }
  set master [[ord::get_db] findMaster $master_name]

  # OLD BUFFERS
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
      if { [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && $output != "NULL" \
        && [$output getNet] != "NULL" && [llength [[$output getNet] getBTerms]] == 0 } {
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
    odb::dbNet_destroy $net
  }

  # LEAF BINS
  set enables {}
  foreach iterm $loads {
    if { [[$iterm getMTerm] getName] == $pin_name } {
      lappend enables $iterm
    } else {
      $iterm connect $root
    }
  }
  if { [llength $enables] == 0 } {
    error "no $pin_name pins behind $net_name"
  }
  set x_values [lmap iterm $enables { lindex [[$iterm getInst] getLocation] 0 }]
  set y_values [lmap iterm $enables { lindex [[$iterm getInst] getLocation] 1 }]
  set x_low [tcl::mathfunc::min {*}$x_values]
  set y_low [tcl::mathfunc::min {*}$y_values]
  set dx [expr { [tcl::mathfunc::max {*}$x_values] - $x_low + 1 }]
  set dy [expr { [tcl::mathfunc::max {*}$y_values] - $y_low + 1 }]
  set bins {}
  foreach iterm $enables {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins [list [expr { ($x - $x_low) * $columns / $dx }] [expr { ($y - $y_low) * $rows / $dy }]] $iterm
  }

  # LEAF AND ROOT BUFFERS
  set leaves {}
  dict for {bin iterms} $bins {
    lassign $bin column row
    set leaf [fanout_buffer $master ${prefix}_leaf_${column}_$row $iterms]
    lappend leaves [$leaf findITerm A]
  }
  set driver [fanout_buffer $master ${prefix}_root $leaves]
  [$driver findITerm A] connect $root
  puts "Fanout tree on $net_name: removed [llength $buffers] buffers, [dict size $bins] leaf buffers for\
    [llength $enables] $pin_name pins"
}

proc fanout_buffer { master name iterms } {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}
