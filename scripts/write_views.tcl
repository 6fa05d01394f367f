# Hand-off views of one corner and mode

# Load one corner only. With several corners in one session the fast model
# takes the slow clock to output, which hides hold misses at the chip level.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without their input driving cells. The timing
# model would otherwise count the driver into every arc from an input, and
# the chip level adds its own.
rename set_driving_cell cutter_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename cutter_set_driving_cell set_driving_cell

set corner $::env(VIEW_CORNER)
set mode [file rootname [file tail $::env(VIEW_SDC)]]
set stem [file join $::env(VIEW_DIR) cutter_wdu]
puts "write_views: $mode mode at the $corner corner"

# Write the mode's constraints as the chip level reads them
write_sdc -no_timestamp ${stem}_$mode.sdc

# Write the timing model without the ports' own drivers and the clock source
# latency, which the chip level times itself
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name cutter_wdu_$corner ${stem}_$corner.lib
  puts "write_views: wrote ${stem}_$corner.lib"
}

# Write the abstract once. The tool obstructs each layer over the whole
# bounding box, so cut every such box down to the L and leave the notch free.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers ${stem}.lef
  source [file join [file dirname [info script]] .. flow outline.tcl]
  set box [format "RECT  0 0 %g %g ;" $outline::width $outline::height]
  set l_shape [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" \
    $outline::width $outline::notch_y $outline::notch_y $outline::notch_x $outline::height]
  set file [open ${stem}.lef]
  set text [read $file]
  close $file
  set count [regsub -all -- [string map {. \\.} $box] $text $l_shape text]
  if {$count == 0} {
    error "write_views: no full-box obstruction found in ${stem}.lef"
  }
  set file [open ${stem}.lef w]
  puts -nonewline $file $text
  close $file
  puts "write_views: wrote ${stem}.lef, $count layer obstructions cut to the L"
}
