# Filled and unfilled extraction for the power of the workload

source scripts/checks/load_routed.tcl
set folder $::env(FILL_POWER_DIR)

# write the filled wires, then extract again without the fill
write_spef $folder/filled.spef
remove_fill
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $folder/unfilled.spef
puts "fill_power: wrote $folder/filled.spef and $folder/unfilled.spef"
