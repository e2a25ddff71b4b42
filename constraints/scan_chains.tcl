# Chains of each clock domain, from a chain report of the scan stage
# ("index domain flops" a line). Any other line, a gap in the indices, a
# domain not in the list, a domain without a chain or a count other than
# the expected one is an error, so that no scan port is timed against a
# guessed clock.
proc read_chain_report {path count domains} {
  if {![file readable $path]} {
    error "scan chains: no chain report $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  set result {}
  foreach domain $domains {
    dict set result $domain {}
  }
  set index 0
  foreach line $lines {
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> chain domain flops] ||
        [scan $chain %d] != $index || ![dict exists $result $domain]} {
      error "scan chains: $path line [expr {$index + 1}] reads \"$line\", not chain $index on\
        [join $domains { or }] with its flop count"
    }
    dict lappend result $domain $index
    incr index
  }
  if {$index != $count} {
    error "scan chains: $path lists $index chains, expected $count"
  }
  dict for {domain chains} $result {
    if {[llength $chains] == 0} {
      error "scan chains: $path lists no chain on $domain"
    }
  }
  return $result
}
