# Cutter-WDU outline

namespace eval outline {
  # Bounding box at 53% utilization. Release 1.2 gave back the height of
  # channels M, U and N, whose ends were empty, and kept the width of the
  # central gaps, which held the densest logic.
  variable width 2180.0
  variable height 1832.0

  # notch of the ADC reference and clock generator, as fractions of the box
  variable notch_width_fraction 0.3
  variable notch_height_fraction 0.4

  # placement grid of the cell library
  variable site_width 0.48
  variable row_height 3.78

  # space between the die edge (and the notch edges) and the rows
  variable margin 5.0

  # SRAM footprints
  variable sram_2p_width 702.83
  variable sram_2p_height 136.97
  variable sram_1p_width 416.64
  variable sram_1p_height 118.78

  # Channels M and U share the height between Rows 1 and 3 in the ratio of
  # 300 to 240 um, which evens out their densities (release 1.2: 37.9% and
  # 44.8%). The cross channel keeps its planned height.
  variable channel_m_share [expr {300.0 / (300.0 + 240.0)}]
  variable cross_channel 160.0
  variable edge_clearance 20.0
  variable pin_halo 40.0
  variable side_halo 10.0
  variable min_row_width 25.0

  proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
  }

  proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
  }

  # core rectangle, on the cells' track grid
  variable core_x0 [snap_up $margin 0.0 $site_width]
  variable core_y0 [snap_up $margin 0.0 $row_height]
  variable core_x1 [snap_down [expr {$width - $margin}] $core_x0 $site_width]
  variable core_y1 [snap_down [expr {$height - $margin}] $core_y0 $row_height]

  # notch in die coordinates, and the keep-out for rows and cells around it
  variable notch_x [expr {$width * (1.0 - $notch_width_fraction)}]
  variable notch_y [expr {$height * (1.0 - $notch_height_fraction)}]
  variable keepout_x [expr {$notch_x - $margin}]
  variable keepout_y [expr {$notch_y - $margin}]

  # macro rows, from the south
  variable west_x [snap_up [expr {$core_x0 + $edge_clearance}] $core_x0 $site_width]
  variable east_x [snap_down [expr {$core_x1 - $edge_clearance - $sram_2p_width}] $core_x0 $site_width]
  variable row1_y $core_y0
  variable row3_y [snap_down [expr {$keepout_y - $sram_2p_height}] $core_y0 $row_height]
  variable row2_y [snap_up [expr {$row1_y + $sram_2p_height + \
    $channel_m_share * ($row3_y - $row1_y - 2 * $sram_2p_height)}] $core_y0 $row_height]
  variable row4_y [snap_up [expr {$row3_y + $sram_2p_height + $cross_channel}] $core_y0 $row_height]
  variable coef_x [snap_down [expr {$keepout_x - $sram_1p_width}] $core_x0 $site_width]
  variable coef_y [snap_down [expr {$row4_y + $sram_2p_height - $sram_1p_height}] $core_y0 $row_height]

  # slot, instance pattern, macro kind, x, y, orientation
  variable macros [list \
    [list ring_0 {ring[^0-9]*0} 2p $west_x $row1_y MX] \
    [list ring_1 {ring[^0-9]*1} 2p $east_x $row1_y MX] \
    [list ring_2 {ring[^0-9]*2} 2p $west_x $row2_y R0] \
    [list ring_3 {ring[^0-9]*3} 2p $east_x $row2_y R0] \
    [list work_even {work_even} 2p $west_x $row3_y R0] \
    [list work_odd {work_odd} 2p $east_x $row3_y R0] \
    [list hit_fifo {hit_fifo} 2p $west_x $row4_y MX] \
    [list coef {coef} 1p $coef_x $coef_y MX]]

  variable masters [dict create \
    2p RM_IHPSG13_2P_256x32_c2_bm_bist \
    1p RM_IHPSG13_1P_256x32_c2_bm_bist]

  # pin ranges along each edge, in die coordinates
  variable row1_top [expr {$row1_y + $sram_2p_height}]
  variable row2_top [expr {$row2_y + $sram_2p_height}]
  variable row4_top [expr {$row4_y + $sram_2p_height}]
  variable pin_ranges [dict create \
    adc [list bottom [expr {$west_x + $sram_2p_width + $side_halo}] [expr {$east_x - $side_halo}]] \
    trigger [list left $row1_top $row2_y] \
    test [list left $row2_top $row3_y] \
    hit [list left $row4_top $core_y1] \
    axi [list top [expr {$core_x0 + $edge_clearance}] [expr {$keepout_x - 60.0}]] \
    clock [list top [expr {$keepout_x - 50.0}] [expr {$keepout_x - 5.0}]]]

  variable pin_groups [dict create \
    adc {adc_data*} \
    trigger {trig_in sync_in} \
    test {scan_en test_mode scan_in* scan_out*} \
    hit {hit_data* hit_valid hit_ready} \
    axi {axi_*} \
    clock {clk_core clk_cfg rst_core_n rst_cfg_n}]
}

# Cut every row that overlaps a rectangle (um), keeping the pieces either
# side that are at least min_row_width wide.
proc outline::cut_rows {x1 y1 x2 y2} {
  variable min_row_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($x1 * $dbu)}]
  set bottom [expr {round($y1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set top [expr {round($y2 * $dbu)}]
  set shortest [expr {round($min_row_width * $dbu)}]
  set cut 0

  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom} continue
    if {[$box xMin] >= $right || [$box xMax] <= $left} continue

    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr cut

    set west_sites [expr {($left - $row_left) / $step}]
    if {$west_sites * $step >= $shortest} {
      odb::dbRow_create $block ${name}_w $site $row_left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$row_left + (($right - $row_left + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_right - $east_start) / $step}]
    if {$east_sites * $step >= $shortest} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
  return $cut
}

# Print the die or core area for the flow settings (tclsh outline.tcl die|core).
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  switch -- [lindex $argv 0] {
    die { puts "0 0 $outline::width $outline::height" }
    core { puts [format "%.3f %.3f %.3f %.3f" $outline::core_x0 $outline::core_y0 $outline::core_x1 $outline::core_y1] }
    default { puts stderr "usage: tclsh outline.tcl die|core"; exit 1 }
  }
}
