# Each AXI write strobe pin axi_wstrb[k] is driven, through buffers and
# inverters only, by the strobe register of its own 64-bit slice,
# u_axi_writer.g_strobe[k/8]: the synthesised netlist once named the net
# between one slice's strobe logic and its port buffers axi_wstrb[8] while
# it carried another slice's strobe (run top-cts-5). Reads CHECK_DB; with
# CHECK_SLICE_OFFSET set, it expects slice k/8 + offset instead, which must
# fail (the check's own test).
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_DB)
set block [[$db getChip] getBlock]
set offset [expr {[info exists ::env(CHECK_SLICE_OFFSET)] ? $::env(CHECK_SLICE_OFFSET) : 0}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set bad 0
for {set bit 0} {$bit < 64} {incr bit} {
  set bterm [$block findBTerm "axi_wstrb\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL  axi_wstrb\[$bit\]: no port or no net"
    incr bad
    continue
  }
  set net [$bterm getNet]
  set path {}
  set register ""
  for {set step 0} {$step < 20} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[$inst getName] ($master)"
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set register [string map {"\\" ""} [$inst getName]]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set slice [expr {($bit / 8 + $offset) % 8}]
  if {![string match "u_axi_writer.g_strobe\\\[$slice\\\].strobe_q*" $register]} {
    puts "FAIL  axi_wstrb\[$bit\]: driven by [join $path { <- }], wanted slice $slice"
    incr bad
  }
}
if {$bad > 0} {
  puts "FAIL  wstrb-drivers: $bad of 64 strobe pins not driven by their own slice's register"
  exit 1
}
puts "PASS  wstrb-drivers: every axi_wstrb bit is driven by its own slice's strobe register"
exit 0
