source [file join [file dirname [info script]] aon.tcl]
source [file join [file dirname [info script]] strips.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(SECTION_CLOCK_BUFFER)]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which fits no layer here. The tile's own tree is
# estimated as M5, and the top's the same way, so that the two compare.
set_wire_rc -clock -layer M5

proc clock_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# A buffer centred on x, y that drives a new net of its own name, with its input on input_net.
proc clock_buffer { name x y input_net { cell "" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr { $cell eq "" ? $::env(SECTION_CLOCK_BUFFER) : $cell }]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# A row of count buffers from x_start to x_end, each driving the next. Returns the last net. The last
# buffer may be of another size, which trims the chain's delay by less than a whole buffer.
proc clock_chain { prefix count x_start x_end y input_net { last_cell "" } } {
  set net $input_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr { $count == 1 ? $x_start : $x_start + ($x_end - $x_start) * $index / ($count - 1) }]
    set net [clock_buffer ${prefix}_$index $x $y $net [expr { $index == $count - 1 ? $last_cell : "" }]]
  }
  return $net
}

proc clock_move { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The mean of the centres of the instances of iterms.
proc clock_centre { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# TILES AND STRIPS
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "srf_tile" } {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } }}} $tiles]
set tile_count [llength $tiles]
set pitch [expr { [lindex [[lindex $tiles 1] getLocation] 0] - [lindex [[lindex $tiles 0] getLocation] 0] }]
set centre [expr { ([[[lindex $tiles 0] getBBox] xMin] + [[[lindex $tiles end] getBBox] xMax]) / 2 }]
if { $tile_count != 8 } {
  error "the clock tree is laid out for 8 tiles, not $tile_count"
}

# Clock pins of the tiles, at the centre of their north edges.
set tile_pins {}
foreach inst $tiles {
  set box [[$inst findITerm clk] getBBox]
  lappend tile_pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMax]]
}

# The north strip is the rows above the tiles. Its buffers sit on the row of the clk port, and the
# leaf buffers on the third row, clear of the per-tile register regions.
set north_bottom [$core yMax]
foreach row [$block getRows] {
  if { [string match ROW_NORTH_* [$row getName]] } {
    set north_bottom [expr { min($north_bottom, [[$row getBBox] yMin]) }]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set leaf_y [expr { $north_bottom + 2.5 * $row_height }]

# The balanced tree runs on the strip's second row from the top, away from the trunk. On the trunk's
# row its western half ran beside the trunk and arrived 25 ps after the eastern half once extracted.
set tree_y [expr { [$core yMax] - 1.5 * $row_height }]
if { abs($tree_y - $trunk_y) < 4 * $row_height } {
  error "the tree row lies within four rows of the clk port's"
}
set aon_box [lindex [[aon_region] getBoundaries] 0]
set north_west [$core xMax]
foreach row [$block getRows] {
  if { [string match ROW_NORTH_* [$row getName]] } {
    set north_west [expr { min($north_west, [[$row getBBox] xMin]) }]
  }
}

# SINKS
# Every load of clk moves to its branch: the tiles' pins to their leaves, the west and east strips to
# their taps, and the north registers and relay copies above each tile to that tile's north tap.
set clock_net [$block findNet clk]
set sinks [dict create west {} east {} tile {}]
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if { [[[$iterm getInst] getMaster] getName] == "srf_tile" } {
    continue
  }
  set strip [section_strip $name]
  if { $strip ni {west east} && ![string match north_* $strip] } {
    error "clock load $name/[[$iterm getMTerm] getName] lies in no strip"
  }
  dict lappend sinks $strip $iterm
}

# TRUNK
# From the west port along the north strip to its middle, over the tiles' centre. The first buffer
# stands at the first site east of PD_AON and serves as the port's buffer.
set trunk_count $::env(SECTION_CLOCK_TRUNK_BUFFERS)
set net [clock_chain clk_trunk $trunk_count [expr { $north_west + [$buffer_master getWidth] }] \
  [expr { $centre - ($centre - $north_west) / $trunk_count }] $trunk_y $clock_net]
set root [clock_buffer clk_root $centre $trunk_y $net]

# BALANCED TREE
# The root drives a repeater 100 um each way, which drives the first branch point two tile pitches
# from the centre. Each branch point drives two children half its span away: then one pitch, then
# half a pitch, which is the centre of a tile. So every tile's leaf is four buffers and the same
# length of wire from the root.
set branch_nets {}
foreach side {-1 1} name {west east} {
  set repeater [clock_buffer clk_repeater_$name [expr { $centre + $side * $pitch }] $tree_y $root]
  lappend branch_nets [list [expr { $centre + 2 * $side * $pitch }] $repeater]
}
set level 1
foreach span [list $pitch [expr { $pitch / 2 }]] {
  set children {}
  set index 0
  foreach branch $branch_nets {
    lassign $branch x input
    set net [clock_buffer clk_branch_${level}_$index $x $tree_y $input]
    lappend children [list [expr { $x - $span }] $net] [list [expr { $x + $span }] $net]
    incr index
  }
  set branch_nets $children
  incr level
}

# LEAVES
# One leaf buffer straight above each tile's clk pin. The end strips' leaves sit beside the outer
# tiles' leaves on the same branch net, so that their input wires match.
set leaf_nets {}
foreach branch $branch_nets pin $tile_pins inst $tiles {
  regexp {(\d+)$} [$inst getName] -> index
  lassign $branch x input
  lassign $pin pin_x pin_y
  if { abs($x - $pin_x) > $dbu } {
    error "branch at [expr { double($x) / $dbu }] um misses the clk pin of [$inst getName]"
  }
  set leaf [clock_buffer clk_leaf_$index $pin_x $leaf_y $input]
  clock_move [list [$inst findITerm clk]] $leaf
  lappend leaf_nets $leaf
}
set west_input [lindex [lindex $branch_nets 0] 1]
set east_input [lindex [lindex $branch_nets end] 1]
set west_x [lindex [lindex $tile_pins 0] 0]
set east_x [lindex [lindex $tile_pins end] 0]
set west_leaf [clock_buffer clk_leaf_west [expr { $west_x - [$buffer_master getWidth] * 2 }] $leaf_y $west_input]
set east_leaf [clock_buffer clk_leaf_east [expr { $east_x + [$buffer_master getWidth] * 2 }] $leaf_y $east_input]

# STRIP DELAYS
# The end strips and the north registers sit beside tile registers, so their clock copies the tile's
# insertion delay: a chain of the tree's buffer type from the leaf, then for the end strips a tree of
# their own. The chain lengths are set from the tile's database.
# An end strip's chain runs from its leaf along the leaf row and down the strip to the centre of the
# strip's registers, where its tree's root stands. Its last buffer sits at the given share of that
# route and the others are evenly spaced before it, so that the chain's wire is cut where its delay
# is wanted and not left as one run in front of the root.
proc strip_chain { prefix count share leaf_x leaf_y sinks input_net last_cell } {
  lassign [clock_centre $sinks] centre_x centre_y
  set across [expr { abs($centre_x - $leaf_x) }]
  set route [expr { $across + abs($centre_y - $leaf_y) }]
  set net $input_net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr { $route * $share * ($index + 1) / $count }]
    if { $distance <= $across } {
      set x [expr { $leaf_x + ($centre_x > $leaf_x ? 1 : -1) * $distance }]
      set y $leaf_y
    } else {
      set x $centre_x
      set y [expr { $leaf_y + ($centre_y > $leaf_y ? 1 : -1) * ($distance - $across) }]
    }
    set net [clock_buffer ${prefix}_$index $x $y $net [expr { $index == $count - 1 ? $last_cell : "" }]]
  }
  return $net
}

set west_tap [strip_chain clk_delay_west $::env(SECTION_CLOCK_WEST_DELAY) $::env(SECTION_CLOCK_WEST_SHARE) \
  [expr { $west_x - [$buffer_master getWidth] * 2 }] $leaf_y [dict get $sinks west] $west_leaf $::env(SECTION_CLOCK_WEST_LAST)]
set east_tap [strip_chain clk_delay_east $::env(SECTION_CLOCK_EAST_DELAY) $::env(SECTION_CLOCK_EAST_SHARE) \
  [expr { $east_x + [$buffer_master getWidth] * 2 }] $leaf_y [dict get $sinks east] $east_leaf $::env(SECTION_CLOCK_EAST_LAST)]
clock_move [dict get $sinks west] $west_tap
clock_move [dict get $sinks east] $east_tap
$west_tap rename clk_tap_west
$east_tap rename clk_tap_east

# STRIP TREES
# Each end strip's registers get a tree built here in the tile's proportions: leaves of about 30
# registers, nine leaves to a quarter buffer and two quarters to a half. Every split cuts its group
# across the longer side of the group's bounding box, so that the groups stay compact where the strip
# widens beside the fabric reset. In runs E4 and E5 a leaf cut from the strip by height alone spanned
# 21 um in x there, and its M2 and M3 wiring took up to 14.5 ps to its last register.
# Clock gates get a buffer of their own beside the root, because the tree that the tree builder grows
# below a gate is about as deep as a half, a quarter and a leaf. On S8's placement the mask shadow's
# registers came 60 ps after the west strip's at FF (118 at SS) with the gate on a leaf. With the
# gate on the root's net, its 39 um run spread the strip's leaves 2 ps further.
proc sink_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc sink_span { sinks } {
  set xs [lmap iterm $sinks { lindex [sink_centre $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [sink_centre $iterm] 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Splits sinks into count groups of equal size, each cut across the longer side of the group's box.
proc split_sinks { sinks count } {
  if { $count <= 1 } {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks { lindex [sink_centre $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [sink_centre $iterm] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index 0 [lmap iterm $sinks { list [lindex [sink_centre $iterm] $axis] $iterm }]]
  set sorted [lmap entry $sorted { lindex $entry 1 }]
  set first [expr { $count / 2 }]
  set cut [expr { round([llength $sorted] * double($first) / $count) }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr { $count - $first }]]]
}

proc strip_tree { name tap } {
  set sinks {}
  set gates {}
  foreach iterm [$tap getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    } elseif { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set root_xy [clock_centre $sinks]
  set root [clock_buffer clk_${name}_root {*}$root_xy $tap]
  if { [llength $gates] } {
    clock_move $gates [clock_buffer clk_${name}_gate {*}$root_xy $tap]
  }
  set leaves {}
  set quarter 0
  foreach half_sinks [split_sinks $sinks 2] half {0 1} {
    set quarters [split_sinks $half_sinks 2]
    lassign [clock_centre [lindex $quarters 0]] x0 y0
    lassign [clock_centre [lindex $quarters 1]] x1 y1
    set half_net [clock_buffer clk_${name}_half_$half [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $root]
    foreach members $quarters {
      set quarter_net [clock_buffer clk_${name}_quarter_$quarter {*}[clock_centre $members] $half_net]
      foreach group [split_sinks $members [expr { max(1, round([llength $members] / 30.0)) }]] {
        lappend leaves [list $quarter_net $group]
      }
      incr quarter
    }
  }

  # A group spread over more than one and a half times the strip's median box (width plus height) is
  # driven as two halves, each by a buffer of half the leaf's drive. Each half then sees about half the
  # load through half the wire, and the pair loads the quarter net as one leaf would.
  set spans [lmap leaf $leaves { sink_span [lindex $leaf 1] }]
  set median [lindex [lsort -real $spans] [expr { [llength $spans] / 2 }]]
  set leaf_index 0
  foreach leaf $leaves span $spans {
    lassign $leaf quarter_net group
    set parts [expr { $span > 1.5 * $median ? [split_sinks $group 2] : [list $group] }]
    set cell [expr { [llength $parts] > 1 ? $::env(SECTION_CLOCK_HALF_LEAF) : "" }]
    foreach part $parts {
      clock_move $part [clock_buffer clk_${name}_leaf_$leaf_index {*}[clock_centre $part] $quarter_net $cell]
      incr leaf_index
    }
  }
  return $leaf_index
}

set west_leaves [strip_tree west $west_tap]
set east_leaves [strip_tree east $east_tap]

foreach leaf $leaf_nets pin $tile_pins inst $tiles {
  regexp {(\d+)$} [$inst getName] -> index
  set pin_x [lindex $pin 0]
  set step [expr { [$buffer_master getWidth] * 2 }]
  set tap [clock_chain clk_delay_north_$index $::env(SECTION_CLOCK_NORTH_DELAY) [expr { $pin_x + $step }] \
    [expr { $pin_x + $step * $::env(SECTION_CLOCK_NORTH_DELAY) }] [expr { $leaf_y + 2 * $row_height }] $leaf]
  clock_move [dict get $sinks north_$index] $tap
  $tap rename clk_tap_north_$index
}

if { [llength [$clock_net getITerms]] != 1 } {
  error "clk still has [expr { [llength [$clock_net getITerms]] - 1 }] loads beside the trunk"
}

# RING CLOCK
# A root buffer by the port and a leaf buffer for each third of PD_AON's height, all inside the fence.
set ring_net [$block findNet ring_clk]
set ring_sinks [$ring_net getITerms]
set ring_port [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set fence_x [expr { ([$aon_box xMin] + [$aon_box xMax]) / 2 }]
set ring_root [clock_buffer aon_ring_clk_root $fence_x [expr { max([$ring_port yMin], [$aon_box yMin] + $row_height) }] $ring_net]
aon_adopt [$block findInst aon_ring_clk_root]
set ring_sinks [lsort -command {apply {{a b} { expr { [lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1] } }}} $ring_sinks]
set groups $::env(SECTION_RING_CLOCK_LEAVES)
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $ring_sinks [expr { $group * [llength $ring_sinks] / $groups }] \
    [expr { ($group + 1) * [llength $ring_sinks] / $groups - 1 }]]
  set y [expr { [tcl::mathop::+ {*}[lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $members] }]
  set leaf [clock_buffer aon_ring_clk_leaf_$group $fence_x $y $ring_root]
  aon_adopt [$block findInst aon_ring_clk_leaf_$group]
  clock_move $members $leaf
}

global_connect
aon_check

# TRUNK AND TREE WIRES
# Double spacing on the routing layers keeps the neighbours' coupling off the hand-built nets, which
# the tree builder's own rule does not reach. The end strips' chains, roots, halves and quarters take
# it too. Their leaf nets, which reach 30 register pins on M1, are kept short by the grouping instead.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net [$block getNets] {
  if { [regexp {^clk_(trunk|root|repeater|branch|leaf)(_.*)?_net$} [$net getName]]
       || [regexp {^clk_(delay_(west|east)_\d+_net|tap_(west|east)|(west|east)_(root|gate|half_\d+|quarter_\d+)_net)$} [$net getName]] } {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  }
}

# LEGAL AND HELD
# The trunk, the tree, the leaves and the end strips' chains and trees are legalized and then held, so
# that the tree builder and the legalizers after it leave every buffer's input wire as placed.
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|root|repeater|branch|leaf|delay_west|delay_east|west|east)} [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr held
  }
}

# TREE BUILDER
# It builds only the mask shadow's gated clock, which is listed because a net that is not listed gets
# no tree. Everything above it stays as placed.
set gated [[[$block findInst u_fabric_reset/u_shadow_gate/u_icg] findITerm GCLK] getNet]
set ::env(CTS_ARGS) [concat $::env(SECTION_CTS_ARGS) [list -clk_nets [list [$gated getName]]]]
puts [format "Clock trunk: %d buffers to the root at x = %.3f um, %d leaves, %d trunk, tree and leaf buffers held" \
  [expr { $trunk_count + 1 }] [expr { double($centre) / $dbu }] [expr { [llength $leaf_nets] + 2 }] $held]
puts "Clock taps: west [llength [dict get $sinks west]] sinks after $::env(SECTION_CLOCK_WEST_DELAY) buffers\
  on $west_leaves leaves, east [llength [dict get $sinks east]] after $::env(SECTION_CLOCK_EAST_DELAY) on $east_leaves,\
  north registers after $::env(SECTION_CLOCK_NORTH_DELAY)"
puts "Ring clock: [llength $ring_sinks] sinks on $groups leaf buffers in PD_AON"
