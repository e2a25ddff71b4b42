source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC leaves its drivers out for these views.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set timing_model_view 1

# The early views come from placement. The hand-off views come from the
# final database with its extracted parasitics and built trees, so that
# they carry the clock arrivals.
set source $::env(VIEW_SOURCE)
set routed [expr {$source eq "6_final"}]
set views [expr {$routed ? "$out/handoff" : $out}]
set clock_tree_built $routed
open_checkpoint $out/$source.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
  read_spef $views/${top}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # The abstract's obstructions cover what the block holds when it is
  # written: at placement its rows, while its router later lays pin wires
  # beside them (port-rt-8's M2 to M5 from x 0.108 um, west of its rows at
  # 0.576 um). A top laid out against the early views put its own grid and
  # wires there (top-rt-6: shorts in sign-off's LVS). Every routing layer's
  # obstruction therefore covers the whole bounding box, cut back to an L
  # outline below.
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set outline [die_outline]
  set file [open $views/$top.lef]
  set text [read $file]
  close $file
  set lines {}
  set section ""
  set layer ""
  set widened 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set done 0
    } elseif {$section eq "OBS" && [lsearch -exact $routing $layer] >= 0
              && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {!$done} {
        lappend lines [format {%sRECT  0 0 %.3f %.3f ;} $indent [dict get $outline width] \
                         [dict get $outline height]]
        set done 1
        incr widened
      }
      continue
    }
    lappend lines $line
  }
  if {$widened == 0} {
    error "abstract: no routing layer obstruction to widen"
  }
  set file [open $views/$top.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "abstract: $widened routing layer obstructions cover the whole outline"

  # The abstract's obstructions fill the bounding box on every layer, the
  # notch of an L outline included. They are cut back to the L, so that the
  # chip can place and route the capture memory controller in the notch.
  set outline [die_outline]
  if {[dict get $outline notch_x] ne ""} {
    set file [open $views/$top.lef]
    set text [read $file]
    close $file
    set width [dict get $outline width]
    set height [dict get $outline height]
    set notch_x [dict get $outline notch_x]
    set notch_y [dict get $outline notch_y]
    set lines {}
    set count 0
    foreach line [split $text \n] {
      if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent right upper] &&
          abs($right - $width) < 1e-6 && abs($upper - $height) < 1e-6} {
        lappend lines [format {%sRECT  0 0 %.3f %.3f ;} $indent $width $notch_y]
        lappend lines [format {%sRECT  0 %.3f %.3f %.3f ;} $indent $notch_y $notch_x $height]
        incr count
      } else {
        lappend lines $line
      }
    }
    if {$count == 0} {
      error "abstract: no obstruction of the whole bounding box to cut back to the L"
    }
    set text [join $lines \n]
    set file [open $views/$top.lef w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $count obstructions cut back to the L outline"
  }
}
