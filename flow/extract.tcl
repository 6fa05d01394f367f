# Sign-off corner parasitics

# Extract in a session of its own. extract_parasitics rewrites the router's
# short access wires to off-grid SRAM and port pins, and a detailed route in
# the same session then cannot read them back (DRT-1010).
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Scale to the sign-off corners. The kit's rules are nominal, and sign-off
# times the slow corner at 1.12 times their capacitance and the fast corner
# at 0.88 times.
file mkdir $::env(EXTRACT_DIR)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [file join $::env(EXTRACT_DIR) slow.spef]
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef [file join $::env(EXTRACT_DIR) fast.spef]
puts "extract: [file tail $::env(EXTRACT_DB)] to $::env(EXTRACT_DIR)/slow.spef and fast.spef"
