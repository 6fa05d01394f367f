# Parasitics with grounded metal fill

# The fill lies in the GDS only. Load its metal shapes as wires of a
# grounded net, so that the extractor counts every fill shape as a grounded
# neighbour. Floating fill couples less than that, so these parasitics bound
# its effect from above.
read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set net [odb::dbNet_create $block FILL_GROUND]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

# Add each fill box
set layers [dict create]
set count 0
set handle [open $::env(FILL_SHAPES)]
while {[gets $handle line] >= 0} {
  lassign $line name x0 y0 x1 y1
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      puts "fill_parasitics: FAIL unknown layer $name"
      exit 1
    }
    dict set layers $name $layer
  }
  odb::dbSBox_create $wire [dict get $layers $name] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
  incr count
}
close $handle
if {$count == 0} {
  puts "fill_parasitics: FAIL no fill shapes in $::env(FILL_SHAPES)"
  exit 1
}
puts "fill_parasitics: $count fill boxes on [dict keys $layers]"

# Extract at the sign-off corners, as the flow's routed timing does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

file mkdir $::env(EXTRACT_DIR)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [file join $::env(EXTRACT_DIR) slow.spef]
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef [file join $::env(EXTRACT_DIR) fast.spef]
puts "fill_parasitics: $::env(EXTRACT_DIR)/slow.spef and fast.spef"
