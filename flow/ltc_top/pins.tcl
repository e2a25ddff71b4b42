# Top pins, placed one by one so that each lands where its logic is.

proc pin_layer_width {layer} {
  return [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::units)}]
}

# A pin on an edge of the outline: west and the notch's west inner edge are
# vertical (M4), south and the notch's south inner edge horizontal (M5).
proc edge_pin {name edge position} {
  set depth 0.240
  switch $edge {
    west {
      set layer $::pin_layer_vertical_edge
      set location [list [expr {$depth / 2}] $position]
      set size [list $depth [pin_layer_width $layer]]
    }
    south {
      set layer $::pin_layer_horizontal_edge
      set location [list $position [expr {$depth / 2}]]
      set size [list [pin_layer_width $layer] $depth]
    }
    notch_west {
      set layer $::pin_layer_vertical_edge
      set location [list [expr {$::notch_x - $depth / 2}] $position]
      set size [list $depth [pin_layer_width $layer]]
    }
    notch_south {
      set layer $::pin_layer_horizontal_edge
      set location [list $position [expr {$::half_height - $depth / 2}]]
      set size [list [pin_layer_width $layer] $depth]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# A row of pins along an edge, from start at the given pitch
proc edge_row {names edge start pitch} {
  set position $start
  foreach name $names {
    edge_pin $name $edge $position
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# SOUTH: each partition's PCS, pclk, reset and chain pins, straight below
# the partition's own pin of the same name.
dict for {port inst} $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(pcs_.*|pclk|pclk_rst_n|scan_in|scan_out)(\[\d+\])?$} $pin -> base bit]} {
      continue
    }
    switch -glob $base {
      pcs_* { set name pcs$port[string range $base 3 end]$bit }
      pclk { set name pclk$port }
      pclk_rst_n { set name pclk${port}_rst_n }
      scan_in { set name scan_in_port$port$bit }
      scan_out { set name scan_out_port$port$bit }
    }
    set box [$iterm getBBox]
    edge_pin $name south [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}

# WEST: core_clk and the scan controls at the trunk root in the spine,
# the configuration stream above them in the spine's upper half, below the
# window columns, whose wires would otherwise cross the columns over M6,
# and the top's chain ends beside partition 0.
set spine_middle [expr {$spine_bottom + $spine_height / 2}]
edge_row [port_names {core_clk core_rst_n scan_clk scan_mode scan_en}] west $spine_middle 0.960
edge_row [port_names {cfg_in_valid cfg_in_ready cfg_in_data* cfg_out_valid cfg_out_ready cfg_out_data*}] \
  west [expr {$spine_middle + 7.0}] 0.480
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ends "scan_in_top\[$chain\]" "scan_out_top\[$chain\]"
}
edge_row $chain_ends west [expr {$south_margin + 10.0}] 0.960

# NOTCH: the W channel along the west inner edge beside the crossing SRAMs,
# AW, B, mem_clk and mem_rst_n along the south inner edge near the corner.
edge_row [port_names {axi_wready axi_wvalid axi_wlast axi_wstrb* axi_wdata*}] \
  notch_west [expr {$half_height + $sram_spine_gap}] 0.240
edge_row [port_names {mem_clk mem_rst_n axi_awready axi_awvalid axi_awid* axi_awaddr* axi_awlen*
  axi_awsize* axi_awburst* axi_bready axi_bvalid axi_bid* axi_bresp*}] \
  notch_south [expr {$notch_x + 4.0}] 0.480
