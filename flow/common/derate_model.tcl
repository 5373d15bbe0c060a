namespace eval derate_model {}

# MEASUREMENT
# Each check is measured as the model builds it: data delay from the port, less the capture clock
# latency, plus the register's own setup or hold, the largest over every endpoint. Output ports are
# left out, because the model gives a feedthrough its own arc and no check.
proc derate_model::input_checks { ports } {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} check {setup hold} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set edge [$end target_clk_edge]
          if { $edge eq "NULL" || [[$end pin] is_top_level_port] } {
            continue
          }
          set path [$end path]
          set data [expr { [$path arrival] - [[$path start_path] arrival] }]
          set latency [$end target_clk_delay]
          set value [sta::time_sta_ui [expr { $side eq "max" ? $data - $latency + [$end margin] \
            : $latency - $data + [$end margin] }]]
          set key [list $name [get_name [$edge clock]] $check $rf]
          if { ![dict exists $found $key] || $value > [dict get $found $key] } {
            dict set found $key $value
          }
        }
      }
    }
  }
  return $found
}

proc derate_model::output_arrivals { ports clocks } {
  set found {}
  foreach port $ports {
    foreach clock $clocks {
      foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -group_path_count 100] {
        set key [list [get_full_name $port] $clock]
        set value [sta::time_sta_ui [$end data_arrival_time]]
        if { ![dict exists $found $key] || $value > [dict get $found $key] } {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

proc derate_model::clock_latency { clock side } {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies {}
  dict for {pin corners} $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    lappend latencies [sta::time_sta_ui [$path arrival]]
  }
  return [tcl::mathop::+ {*}$latencies]
}

proc derate_model::raw_checks { file } {
  set found {}
  set type ""
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*pin\("(.*)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {related_pin : "(.*)";} $line -> related] } {
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    } elseif { [regexp {^\s*(rise|fall)_constraint} $line -> rf] } {
    } elseif { [regexp {values\("([^"]*)"\)} $line -> values] && [regexp {^(setup|hold)_rising$} $type -> check] } {
      dict set found [list $pin $related $check $rf] $values
    }
  }
  close $stream
  return $found
}

# Measures every input's checks with the session's derates, then sets the derates aside, measures
# every tenth input again and requires the model's own values. With delays "scaled", the clocked
# outputs and clock tree paths get their derated-to-plain ratios too. The session is left without
# derates. Given transitions (ps), every check is measured once with each of them on every input
# but the clocks, and written as a table on that axis.
proc derate_model::measure { corner clocks raw delays { transitions {} } } {
  set inputs [get_ports -filter "direction == input" *]
  set outputs [get_ports -filter "direction == output" *]
  set sample [lmap {port skip1 skip2 skip3 skip4 skip5 skip6 skip7 skip8 skip9} $inputs { set port }]
  set figures [dict create delays $delays transitions $transitions]
  if { $delays eq "scaled" } {
    set derated_arrivals [output_arrivals $outputs $clocks]
    set derated_latency {}
    foreach clock $clocks {
      dict set derated_latency $clock [list [clock_latency $clock min] [clock_latency $clock max]]
    }
  }

  # DERATED CHECKS
  if { [llength $transitions] == 0 } {
    dict set figures checks [input_checks $inputs]
  } else {
    set data_inputs [all_inputs -no_clocks]
    set tables {}
    foreach transition $transitions {
      set started [clock seconds]
      set_input_transition $transition $data_inputs
      set checks [input_checks $inputs]
      if { [dict size $tables] > 0 && [lsort [dict keys $checks]] ne [lsort [dict keys $tables]] } {
        puts "FAIL  $corner: the checks measured at $transition ps are not those of the first transition"
        exit 1
      }
      dict for {key value} $checks {
        dict lappend tables $key $value
      }
      puts [format "%s: %d checks measured at %s ps input transition in %d s" $corner [dict size $checks] \
        $transition [expr { [clock seconds] - $started }]]
    }
    dict set figures checks $tables

    # The raw model was written with ideal input edges, so the method check below goes back to them.
    set_input_transition 0 $data_inputs
  }

  unset_timing_derate
  set plain_checks [input_checks $sample]
  if { $delays eq "scaled" } {
    set plain_arrivals [output_arrivals $outputs $clocks]
    set ratios {}
    dict for {key value} $derated_arrivals {
      if { ![dict exists $plain_arrivals $key] } {
        puts "FAIL  $corner: no arrival at [lindex $key 0] from [lindex $key 1] without derates"
        exit 1
      }
      dict set ratios $key [expr { $value / [dict get $plain_arrivals $key] }]
    }
    set factors {}
    foreach clock $clocks {
      lassign [dict get $derated_latency $clock] early late
      dict set factors $clock min_clock_tree_path [expr { $early / [clock_latency $clock min] }]
      dict set factors $clock max_clock_tree_path [expr { $late / [clock_latency $clock max] }]
    }
    dict set figures ratios $ratios
    dict set figures factors $factors
  }

  # CHECK OF THE METHOD
  set raw_values [raw_checks $raw]
  set compared 0
  set worst 0.0
  dict for {key value} $plain_checks {
    if { ![dict exists $raw_values $key] } {
      puts "FAIL  $corner: measured check [join $key { }] has no arc in the model"
      exit 1
    }
    set worst [expr { max($worst, abs($value - [dict get $raw_values $key])) }]
    incr compared
  }
  if { $compared == 0 || $worst > 0.5 } {
    puts [format "FAIL  %s: %d checks measured without derates, largest difference from the model %.2f ps" \
      $corner $compared $worst]
    exit 1
  }
  puts [format "PASS  %s: %d checks measured without derates equal the model's within %.3f ps" $corner $compared $worst]
  return $figures
}

# REWRITE
# Setup and hold values are replaced, transitions and capacitances kept. Checks measured on a
# transition axis become tables on a template of the constrained pin's transition. With delays
# "scaled", clocked output tables and clock tree paths are multiplied by their ratios and any other
# delay arc stops the run; with "plain", clocked output, combinational and clock tree path tables stay as written. An arc
# of any other kind stops the run. The model writes the block's supplies as plain inputs, which the
# netlist does not have, so they become supply pins at the library's voltage. A bus or bundle ends the
# supply pin before it, or the bus's own direction would be taken for the supply's.
proc derate_model::write { corner raw model figures comment } {
  set delays [dict get $figures delays]
  set derated_checks [dict get $figures checks]
  set transitions [expr { [dict exists $figures transitions] ? [dict get $figures transitions] : {} }]
  set template check_transition_template
  set templated 0
  set supplies {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      dict set supplies [$net getName] [expr { [$net getSigType] eq "POWER" ? "primary_power" : "primary_ground" }]
    }
  }
  set supply ""
  set source [open $raw]
  set target [open $model.new w]
  set type ""
  set replaced 0
  set scaled 0
  set kept 0
  set largest_shift 0.0
  while { [gets $source line] >= 0 } {
    if { [regexp {^(\s*)(pin|bus|bundle)\("(.*)"\)(.*)$} $line -> indent level pin rest] } {
      set related ""
      set type ""
      set group ""
      set supply [expr { $level eq "pin" && [dict exists $supplies $pin] ? [dict get $supplies $pin] : "" }]
      if { $supply ne "" } {
        set line "${indent}pg_pin(\"$pin\")$rest"
      }
    } elseif { $supply ne "" && [regexp {^(\s*)direction : input;} $line -> indent] } {
      set line "${indent}pg_type : $supply;"
    } elseif { $supply ne "" && [regexp {^(\s*)capacitance : } $line -> indent] } {
      set line "${indent}voltage_name : $pin;"
    } elseif { [regexp {^(\s*)nom_voltage\s*: ([0-9.]+);} $line -> indent voltage] } {
      dict for {name kind} $supplies {
        append line "\n${indent}voltage_map($name, [expr { $kind eq "primary_power" ? $voltage : 0.0 }]);"
      }
    } elseif { [llength $transitions] > 0 && !$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent] } {
      set axis [join [lmap transition $transitions { format %.5f $transition }] {,  }]
      set line "${indent}lu_table_template($template) \{\n${indent}  variable_1 : constrained_pin_transition;\n${indent}  index_1(\"$axis\");\n${indent}\}\n$line"
      set templated 1
    } elseif { [regexp {related_pin : "(.*)";} $line -> related] } {
    } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
    } elseif { [regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)(.*)$} \
      $line -> indent group table rest] } {
      if { [llength $transitions] > 0 && [regexp {^(setup|hold)_rising$} $type] } {
        if { $table ne "scalar" } {
          puts "FAIL  $corner: $type arc of $pin to $related has table '$table', not a single value"
          exit 1
        }
        set line "$indent$group\($template\)$rest"
      }
    } elseif { [regexp {comment\s*: ""} $line] } {
      set line "  comment : \"$comment\";"
    } elseif { [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] } {
      set delay [expr { $group in {cell_rise cell_fall} }]
      if { [regexp {^(setup|hold)_rising$} $type -> check] } {
        set key [list $pin $related $check [lindex [split $group _] 0]]
        if { ![dict exists $derated_checks $key] } {
          puts "FAIL  $corner: no derated figure for the $check arc of $pin to $related"
          exit 1
        }
        set measured [dict get $derated_checks $key]
        foreach value $measured {
          set largest_shift [expr { max($largest_shift, abs($value - $values)) }]
        }
        set line "$head[join [lmap value $measured { format %.5f $value }] {, }]$tail"
        incr replaced
      } elseif { $delays eq "plain" && $delay && $type in {rising_edge combinational min_clock_tree_path max_clock_tree_path} } {
        incr kept
      } elseif { $delays eq "scaled" && $delay && $type eq "rising_edge" } {
        set key [list $pin $related]
        if { ![dict exists $figures ratios $key] } {
          puts "FAIL  $corner: no arrival at $pin from $related"
          exit 1
        }
        set ratio [dict get $figures ratios $key]
        set line "$head[join [lmap value [split $values ,] { format %.5f [expr { $value * $ratio }] }] ,]$tail"
        incr scaled
      } elseif { $delays eq "scaled" && $delay && $type in {min_clock_tree_path max_clock_tree_path} } {
        set ratio [dict get $figures factors $pin $type]
        set line [format "%s%.5f%s" $head [expr { $values * $ratio }] $tail]
        incr scaled
      } elseif { $group ni {rise_transition fall_transition} } {
        puts "FAIL  $corner: arc of type '$type' with table '$group' at $pin, which the derating does not cover"
        exit 1
      }
    }
    puts $target $line
  }
  close $source
  close $target
  if { [llength $transitions] > 0 && !$templated } {
    puts "FAIL  $corner: the model has no table template to put the transition axis beside"
    exit 1
  }
  file rename -force $model.new $model

  if { $delays eq "scaled" } {
    set ratios [lsort -real [dict values [dict get $figures ratios]]]
    puts [format "PASS  %s: %d check values derated (largest change %.1f ps), %d delay tables scaled by %.4f to %.4f" \
      $corner $replaced $largest_shift $scaled [lindex $ratios 0] [lindex $ratios end]]
  } else {
    puts [format "PASS  %s: %d check values derated (largest change %.1f ps), %d delay tables kept" \
      $corner $replaced $largest_shift $kept]
  }
}
