# NAMES WITHOUT BRACKETS
# A name that a command makes for a new buffer or net from a bus port's
# name (the tree stage's port buffers, buffer_ports on the outputs) holds
# that port's brackets as written, in the middle of the name, while the
# netlist's own names keep their brackets escaped. The timer then found no
# instance or net for the extracted parasitics at those names (run
# top-rt-3's sign-off timing named 414 such nets before its warnings
# stopped), so it timed those nets without their wires. Every instance and
# net whose name holds a bracket that is not escaped, other than a bus
# bit's name that ends in one, loses its brackets. Returns the number
# renamed.
proc unbracket_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {(^|[^\\])[\[\]]} $name] || [string index $name end] eq "\]"} {
      continue
    }
    set new [string map {[ _ ] ""} $name]
    if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
      error "names: $new, for $name, is taken"
    }
    if {![$object rename $new]} {
      error "names: $name could not be renamed to $new"
    }
    incr renamed
  }
  puts "names: $renamed instances and nets renamed without brackets"
  return $renamed
}
