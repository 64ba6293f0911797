# Parasitics of a routed database

# Extraction drops the router's patches from the wires, so it runs in a session of its own that writes no database.
source flow/common/open.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "Extraction: wrote $build_dir/$stage.spef"
