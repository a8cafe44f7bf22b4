source flow/common.tcl
set ::clock_tree_built 1
# EXTRACT_FROM: eco for the first closing change, closed for the second
set extract_from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "eco"}]
load_checkpoint $extract_from

# Parasitics of the engineering-change stage's database, or of the first
# closing change's, for the closing change (flow/eco_close.tcl), in a session of its own as in
# flow/extract.tcl: extraction rewrites the wires it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $flow/$extract_from.spef
