# interface timing model of the routed chip, one mode and one corner a session

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)

# The constraints as signed off, less set_driving_cell, which the model would otherwise count into every
# input arc. The board's driver belongs to the integrator's constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_checks -path_delay min_max -format end -group_path_count 1

write_timing_model -library_name $::env(LIBRARY) -cell_name cierzo_chip $::env(MODEL).new
file rename -force $::env(MODEL).new $::env(MODEL)
puts "timing model: $::env(MODEL)"
