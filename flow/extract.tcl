# ------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database, in a session of its own
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_2_route.odb

# Extraction orders each net's wire again and drops the router's patch
# rectangles, so this session writes the parasitics and never the database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_3_eco_routed.spef
