source flow/common.tcl
source flow/scan.tcl

# STITCHED NETLIST
# The flow stitches the chains in global placement, so the netlist comes from
# a database and not from synthesis.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CHAIN MUTANT
# The check's own test: the head flop of the first chain is moved onto the
# tree of another clock port, so that the chain crosses domains. The shift
# still works with one clock at every port, but the link from the moved
# flop becomes a crossing, and the X driven there must break the chain.
set mutant ""
if {[info exists ::env(CHECK_MUTANT)] && $::env(CHECK_MUTANT) ne ""} {
  set nets [list [[$block findBTerm "${scan_in_bus}\[0\]"] getNet]]
  set head ""
  while {$head eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$head eq ""} {
    error "scan mutant: no flop at the head of ${scan_in_bus}\[0\]"
  }
  set head_clock [[$head findITerm CLK] getNet]
  set other ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne $head_clock && [clock_source [$inst findITerm CLK]] ne [clock_source [$head findITerm CLK]]} {
      set other $net
      break
    }
  }
  if {$other eq ""} {
    error "scan mutant: no flop on another clock port"
  }
  [$head findITerm CLK] disconnect
  [$head findITerm CLK] connect $other
  set mutant "${scan_in_bus}\[0\] [plain_name [$head getName]] [$other getName]"
  puts "scan mutant: $mutant"
}

write_verilog $::env(CHECK_NETLIST)

# CROSSINGS
# Mode func names the domains, one clock each. Every path from a register of
# one domain to a register input of another is a crossing, and its endpoint
# is driven to X in the simulation, as is every synchronizer first stage.
set corners SS
read_libraries
read_sdc constraints/${level}_func.sdc
set file [open $::env(CHECK_CROSSINGS) w]
if {$mutant ne ""} {
  puts $file "mutant $mutant"
}
set firsts 0
set sync_file [open $out/1_synth.sync.txt]
foreach name [split [read $sync_file] \n] {
  if {[regexp {\.stage_q\[0\]} $name]} {
    puts $file "first $name"
    incr firsts
  }
}
close $sync_file
set ends 0
foreach clock [all_clocks] {
  set others [lsearch -all -inline -not [all_clocks] $clock]
  set launch [all_registers -clock $clock -clock_pins]
  if {![llength $others] || ![llength $launch]} {
    continue
  }
  foreach path [find_timing_paths -path_delay max -from $launch -to $others -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    # A hardened block's view is one cell with several clock pins, so the
    # path must also start on this clock.
    set pin [get_property $path endpoint]
    set launch_clock [get_property $path startpoint_clock]
    if {$launch_clock in {"" NULL} || [get_name $launch_clock] ne [get_name $clock] || [llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    puts $file "end [plain_name [get_full_name $cell]] [get_property $pin lib_pin_name] [get_property $cell ref_name]"
    incr ends
  }
}
close $file
if {$firsts == 0} {
  error "scan shift: no synchronizer first stage in $out/1_synth.sync.txt"
}
puts "scan shift: $firsts synchronizer first stages, $ends crossing endpoints"
