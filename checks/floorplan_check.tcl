# Usage: LEVEL=ltc_port CHECK_DB=build/ltc_port/4_place.odb openroad -exit checks/floorplan_check.tcl
source flow/common.tcl
source flow/scan.tcl
set misses 0

# The next scan input, or the scan output, that a net reaches through repair
# buffers and inverters
proc scan_load {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_bus*" [$bterm getName]]} {
        return [list "" [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $iterm ""]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {"" ""}
}

# TARGETS
# Pin sides, layers and keep-outs of the floorplan, per level.
set macro_halo_check 1.0
set sram_channel_check 10.0
if {$level eq "ltc_port"} {
  set planned_signal_layers M2-M6
  set planned_supply_pin_layer M6
  set top_pin_level 6
} else {
  set planned_signal_layers M2-M7
  set planned_supply_pin_layer M9
  set top_pin_level 7
}

proc expected_side {name} {
  if {$::level eq "ltc_port"} {
    foreach pattern {pclk pclk_rst_n pcs_* scan_in* scan_out*} {
      if {[string match $pattern $name]} {
        return south
      }
    }
    return north
  }
  foreach {pattern side} {pcs* south pclk* south scan_in_port* south scan_out_port* south
                          core_clk west core_rst_n west scan_clk west scan_en west scan_mode west
                          cfg_* west scan_in_top* west scan_out_top* west
                          axi_* notch mem_clk notch mem_rst_n notch} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

# Known misses stand in signoff/pending as floorplan_check.LEVEL.KEY rows
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    set prefix "floorplan_check.$::env(LEVEL)."
    set key [lindex $line 0]
    if {[string match "$prefix*" $key]} {
      lappend pending_keys [string range $key [string length $prefix] end]
    }
  }
  close $pending_file
}

proc item {ok text {key ""}} {
  set listed [expr {$key ne "" && [lsearch -exact $::pending_keys $key] >= 0}]
  if {$ok && $listed} {
    puts "FAIL  $text, but a pending row lists it: remove the row"
    incr ::misses
  } elseif {$ok} {
    puts "PASS  $text"
  } elseif {$listed} {
    puts "OPEN  $text (pending)"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

if {[catch {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # UTILIZATION
  # The partition's core is sized for 58% after the tree and repair, so a
  # placed partition lies a few points below that.
  set cell_area 0.0
  set row_area 0.0
  set placed 1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  item $placed "every instance is placed"
  if {$level eq "ltc_port"} {
    item [expr {$utilization >= 48.0 && $utilization <= 58.0}] \
      [format "utilization %.1f%% within 48 to 58%% before the tree" $utilization]
  } else {
    item [expr {$utilization <= 60.0}] [format "utilization %.1f%% at most 60%%" $utilization]
  }

  # MACROS, KEEP-OUTS AND ORIENTATION
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set halo [expr {round($macro_halo_check * $units)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [plain_name [$inst getName]]
    set clear 1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
          [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
        set clear 0
      }
    }
    item $clear [format "%s keeps a %.2f um row keep-out" $name $macro_halo_check]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "ltc_port"} {
      item [expr {$orient eq "R0"}] "$name stands in R0 ($orient)"
      continue
    }
    # SRAM pins are on the west edge in R0 and on the east edge in MY; the
    # side must face a channel of rows with no other macro in it.
    if {$orient eq "R0"} {
      set x0 [expr {[$box xMin] - round($sram_channel_check * $units)}]
      set x1 [$box xMin]
    } elseif {$orient eq "MY"} {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + round($sram_channel_check * $units)}]
    } else {
      item 0 "$name pins face a channel: orientation $orient is neither R0 nor MY"
      continue
    }
    set blocked 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set blocked 1
      }
    }
    set rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 &&
          [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        incr rows
      }
    }
    item [expr {!$blocked && $rows > 0}] [format "%s (%s) pins face a %.1f um channel with %d rows" \
      $name $orient $sram_channel_check $rows]
  }

  # PARTITION ROW AND CHANNELS
  if {$level eq "ltc_top"} {
    set partitions {}
    foreach inst $macros {
      if {[regexp {^u_port(\d)$} [$inst getName] -> port]} {
        dict set partitions $port $inst
      }
    }
    item [expr {[dict size $partitions] == 8}] "eight partitions u_port0 to u_port7"
    set south [[dict get $partitions 0] getBBox]
    for {set port 1} {$port < 8} {incr port} {
      set west [[dict get $partitions [expr {$port - 1}]] getBBox]
      set east [[dict get $partitions $port] getBBox]
      set channel [expr {([$east xMin] - [$west xMax]) / double($units)}]
      item [expr {$channel > 0 && $channel <= 10.0 && [$east yMin] == [$south yMin]}] \
        [format "channel u_port%d to u_port%d %.3f um, at most 10, same row" [expr {$port - 1}] $port $channel]
    }
  }

  # PIN SIDES
  set outline [die_outline]
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set edge other
    if {$x < 0.5} {
      set edge west
    } elseif {$y < 0.5} {
      set edge south
    } elseif {abs($y - [dict get $outline height]) < 0.5} {
      set edge north
    } elseif {[dict get $outline notch_x] ne "" && (abs($x - [dict get $outline notch_x]) < 0.5 ||
              abs($y - [dict get $outline notch_y]) < 0.5)} {
      set edge notch
    }
    set wanted [expected_side $name]
    if {$level eq "ltc_top" && [regexp {^(?:pcs|pclk|scan_in_port|scan_out_port)(\d)} $name -> port]} {
      set under [$block findInst u_port$port]
      if {$under eq "NULL" || [$box xMin] < [[$under getBBox] xMin] || [$box xMax] > [[$under getBBox] xMax]} {
        set wanted "south, under u_port$port"
      }
    }
    if {$wanted ne $edge} {
      dict lappend sides "$name on $edge, wanted $wanted" 1
    } else {
      dict lappend sides $edge $name
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_pin_level} {
      dict lappend sides "$name on [$layer getName], above the routing layers" 1
    }
  }
  dict for {key names} $sides {
    if {$key in {west south north notch}} {
      item 1 "[llength $names] pins on the $key edge as planned"
    } else {
      item 0 $key
    }
  }

  # ROUTING LAYERS
  item [expr {$signal_layers eq $planned_signal_layers}] "signal layers $signal_layers (planned $planned_signal_layers)"
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_pins [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  item [expr {[dict keys $supply_pins] eq [list $planned_supply_pin_layer]}] \
    "supply pins on [dict keys $supply_pins] (planned $planned_supply_pin_layer)"

  # SCAN CHAINS
  # Each chain must hold registers of the clock that the scan port
  # constraints give it. The top's constraints read the partition's split
  # from its chain report with the same procedure, and fix the top's own
  # chains 45 to 47 on mem_clk.
  source constraints/scan_chains.tcl
  set constrained {}
  if {$level eq "ltc_port"} {
    dict for {clock indices} [read_chain_report $out/reports/3_gpl.chains.txt $scan_chains {core_clk pclk}] {
      foreach chain $indices {
        dict set constrained $chain $clock
      }
    }
  } else {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      dict set constrained $chain [expr {$chain >= 45 ? "mem_clk" : "core_clk"}]
    }
  }
  set longest 0
  set chains 0
  set mixed {}
  set misplaced {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_in_bus\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
      lassign [scan_load $net] next end
      if {$next eq ""} {
        break
      }
      set flop [$next getInst]
      incr length
      dict set domains [clock_source [$flop findITerm CLK]] 1
      set net [[$flop findITerm QN] getNet]
    }
    if {$end eq "" || $length == 0} {
      item 0 "chain $chain from $scan_in_bus\[$chain\] does not reach a scan output"
      continue
    }
    incr chains
    set longest [expr {max($longest, $length)}]
    if {[dict size $domains] > 1} {
      lappend mixed $chain
    }
    set expected [dict get $constrained $chain]
    if {[dict keys $domains] ne [list $expected]} {
      lappend misplaced "$chain ([dict keys $domains], constrained as $expected)"
    }
  }
  item [expr {$chains == $scan_chains}] "$chains of $scan_chains chains stitched"
  item [expr {$longest <= $scan_max_length}] "longest chain $longest flops, at most $scan_max_length" chain_length
  item [expr {[llength $mixed] == 0}] "chains in one clock domain each ([llength $mixed] mixed)"
  item [expr {[llength $misplaced] == 0}] \
    "chain clocks as the scan port constraints give them ([llength $misplaced] otherwise: [join $misplaced {, }])"
} message]} {
  puts "FAIL  check could not run: $message"
  incr misses
}

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: PASS"
exit 0
