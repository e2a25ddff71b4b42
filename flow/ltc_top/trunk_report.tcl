source flow/common.tcl
set clock_tree_built 1
set stage [expr {[info exists ::env(TRUNK_STAGE)] ? $::env(TRUNK_STAGE) : "5_cts"}]

# VIEWS
# The partition is timed by the first of its views that exists: the routed
# hand-off views carry its tree's latency and a buffered clock pin, the
# early views from placement neither.
foreach view_dir $partition_views {
  if {[file exists $view_dir/ltc_port_SS.lib]} {
    break
  }
}
read_db $out/$stage.odb
define_corners {*}$corners
foreach corner $corners {
  foreach tag $vt_tags {
    foreach lib [kit_libs $tag $corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach cell $level_macros {
    read_liberty -corner $corner [corner_copy [macro_lib $cell] $corner]
  }
  read_liberty -corner $corner $view_dir/ltc_port_$corner.lib
}
finish_open
set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed top reads its hand-off SPEF, every earlier stage the placement
# estimate.
if {$stage eq "6_final"} {
  foreach corner $corners {
    read_spef -corner $corner $out/handoff/${top}_$corner.spef
  }
  set parasitics "Parasitics are extracted (the hand-off SPEF)."
} else {
  estimate_parasitics -placement
  set layer [expr {[info exists clock_estimate_layer] ? $clock_estimate_layer : "M5"}]
  set parasitics "Parasitics are placement estimates, with clock wires on $layer."
}
set block [ord::get_db_block]

# Targets at SS, from the specification's clock budgets
set window_min 230.0
set window_max 270.0
set insertion_max 590.0
set block_skew_max 100.0
set partition_skew_max 80.0

# PARTITION LATENCY
# The partition's own tree is read from its Liberty view, as the latency of
# its core_clk pin (min and max clock tree path) at each corner.
proc view_latency {corner} {
  set file [open $::view_dir/ltc_port_$corner.lib]
  set text [read $file]
  close $file
  set first [string first {pin("core_clk")} $text]
  if {$first < 0} {
    error "no core_clk pin in the $corner view"
  }
  set last [string first {pin(} $text [expr {$first + 1}]]
  set body [string range $text $first $last]
  set latency {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.eE]+)"\)} $side]
    if {![regexp $pattern $body -> value]} {
      error "no ${side}_clock_tree_path on core_clk in the $corner view"
    }
    dict set latency $side $value
  }
  if {![regexp {capacitance : ([0-9.]+)} $body -> load]} {
    error "no core_clk capacitance in the $corner view"
  }
  dict set latency load $load
  return $latency
}

# ARRIVALS
# Early and late arrival of a rising core_clk edge at a pin, in ps from the
# clock pin, at one corner. The mean of the two is what the budgets count.
# Searching for the worst slacks first makes the timer find every arrival.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock key_corner edge
      if {$clock eq "core_clk" && $key_corner eq $corner && $edge eq "rise"} {
        dict set found $side [expr {$seconds * 1e12}]
      }
    }
  }
  if {[dict size $found] != 2} {
    error "no core_clk arrival at [get_full_name $pin] at $corner"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# The regional gate or free tap that a clock pin hangs under, through the
# trees' buffers and inverters
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      regexp {^([^.]+)} $name -> name
      return $name
    }
    if {[regexp {^fline_port(\d)_} $name -> port]} {
      return spine$port
    }
    if {[string match free_* $name]} {
      return free
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [expr {[string match u_mux_core.* $name] ? "free" : $name}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return undriven
}

# GATES
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^(u_gate_\w+)\.} [$inst getName] -> gate]} {
    dict set gates $gate $inst
  }
}
set gates [dict create {*}[lsort -dictionary -stride 2 $gates]]

set report [open $out/reports/${stage}.trunk.txt w]
puts $report "ltc_top core_clk trunk at $stage"
puts $report ""
puts $report "Arrivals are in ps from the core_clk pin, early/late with the 5% derate,"
puts $report "and judged on their mean. $parasitics"
foreach corner $corners {
  set latency [view_latency $corner]
  puts $report [format "Partition view %s at %s: core_clk latency %.1f to %.1f ps, pin %.1f fF." \
    $view_dir $corner [dict get $latency min] [dict get $latency max] [dict get $latency load]]
}

foreach corner $corners {
  puts $report ""
  puts $report "REGIONAL GATES AT $corner"
  puts $report [format "%-16s %15s %15s %7s %9s %9s %6s" gate "clock pin" "output" mean \
                  "en setup" "en hold" target]
  foreach {gate inst} $gates {
    set clock_pin [get_pins [$inst getName]/CLK]
    set output_pin [get_pins [$inst getName]/GCLK]
    set enable_pin [get_pins [$inst getName]/ENA]
    lassign [arrival $clock_pin $corner] clock_early clock_late
    lassign [arrival $output_pin $corner] early late
    set mean [expr {($early + $late) / 2}]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $enable_pin -path_delay $delay -corner $corner] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [expr {[get_property $path slack]}]]}]
    }
    set verdict ""
    if {$corner eq "SS"} {
      set verdict [expr {$mean >= $window_min && $mean <= $window_max ? "ok" : "MISS"}]
    }
    dict set gate_figures $corner $gate [list $early $late]
    puts $report [format "%-16s %7.1f/%-7.1f %7.1f/%-7.1f %7.1f %9s %9s %6s" $gate $clock_early $clock_late \
                    $early $late $mean {*}$slacks $verdict]
  }
}

# PARTITION PINS
set pin_min 330.0
set pin_max 345.0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltc_port"} {
    lappend partitions [$inst getName]
  }
}
foreach corner $corners {
  puts $report ""
  puts $report "PARTITION CORE_CLK PINS AT $corner"
  puts $report [format "%-16s %15s %7s %6s" partition "early/late" mean target]
  foreach inst [lsort -dictionary $partitions] {
    lassign [arrival [get_pins $inst/core_clk] $corner] early late
    set mean [expr {($early + $late) / 2}]
    set verdict ""
    if {$corner eq "SS"} {
      set verdict [expr {$mean >= $pin_min && $mean <= $pin_max ? "ok" : "MISS"}]
    }
    puts $report [format "%-16s %7.1f/%-7.1f %7.1f %6s" $inst $early $late $mean $verdict]
  }
}

# SINKS
# Every core_clk register, SRAM and partition clock pin, grouped by the gate
# or free tap above it. A partition's leaves are its pin plus the view's
# latency range.
set sinks_file [open $out/reports/${stage}.trunk_sinks.txt w]
puts $sinks_file [format "%-60s %-16s %s" sink group "early/late ps at each corner ([join $corners {, }])"]
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set group [clock_group $iterm]
  set inst [$iterm getInst]
  set is_partition [expr {[[$inst getMaster] getName] eq "ltc_port"}]
  set line [format "%-60s %-16s" [get_full_name $pin] $group]
  foreach corner $corners {
    lassign [arrival $pin $corner] early late
    if {$is_partition} {
      set latency [view_latency $corner]
      set leaf_early [expr {$early + [dict get $latency min]}]
      set leaf_late [expr {$late + [dict get $latency max]}]
      set leaf_low [expr {($early + $late) / 2 + [dict get $latency min]}]
      set leaf_high [expr {($early + $late) / 2 + [dict get $latency max]}]
      append line [format " %7.1f/%-7.1f (leaves %.1f to %.1f)" $early $late $leaf_low $leaf_high]
      dict lappend groups $corner,$group [list $leaf_low $leaf_high $leaf_late]
    } else {
      set mean [expr {($early + $late) / 2}]
      append line [format " %7.1f/%-7.1f" $early $late]
      dict lappend groups $corner,$group [list $mean $mean $late]
    }
  }
  puts $sinks_file $line
}
close $sinks_file

foreach corner $corners {
  puts $report ""
  puts $report "CORE_CLK SINKS AT $corner, mean arrival"
  puts $report [format "%-16s %7s %9s %9s %9s %9s" group sinks min max spread "late max"]
  set low 1e9
  set high -1e9
  set latest -1e9
  foreach key [lsort -dictionary [dict keys $groups $corner,*]] {
    set items [dict get $groups $key]
    set group_low [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
    set group_high [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set group_late [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
    set low [expr {min($low, $group_low)}]
    set high [expr {max($high, $group_high)}]
    set latest [expr {max($latest, $group_late)}]
    puts $report [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f" [lindex [split $key ,] 1] [llength $items] \
                    $group_low $group_high [expr {$group_high - $group_low}] $group_late]
  }
  set skew [expr {$high - $low}]
  set latency [view_latency $corner]
  set partition_skew [expr {[dict get $latency max] - [dict get $latency min]}]
  puts $report ""
  if {$corner eq "SS"} {
    puts $report [format "insertion (latest leaf, late)   %7.1f ps   target at most %.0f   %s" $latest $insertion_max \
                    [expr {$latest <= $insertion_max ? "ok" : "MISS"}]]
    puts $report [format "skew over the block             %7.1f ps   target at most %.0f   %s" $skew $block_skew_max \
                    [expr {$skew <= $block_skew_max ? "ok" : "MISS"}]]
    puts $report [format "skew within a partition (view)  %7.1f ps   target at most %.0f   %s" $partition_skew \
                    $partition_skew_max [expr {$partition_skew <= $partition_skew_max ? "ok" : "MISS"}]]
  } else {
    puts $report [format "insertion %.1f ps, skew over the block %.1f ps, within a partition %.1f ps" \
                    $latest $skew $partition_skew]
  }
}
close $report
# Line by line, since the tool repeats bytes at the 4 KiB mark of one long puts
foreach line [split [exec cat $out/reports/${stage}.trunk.txt] \n] {
  puts $line
}
