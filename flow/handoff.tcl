# Bhola-ACQ abstract and mode constraints
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set lef_file $::env(HANDOFF_WORK)/${design}_blocked.lef
set sdc_files [lmap mode {func shift} { file join $handoff_dir ${design}_$mode.sdc }]

# Remove the earlier views, so that a failed session leaves none behind
file delete {*}$sdc_files $lef_file

# Open the routed block at both corners, with the routing stage's extracted wires
read_corner_libraries
read_db $::env(HANDOFF_ODB)
read_spef -corner slow $::env(HANDOFF_SPEF)
read_spef -corner fast $::env(HANDOFF_SPEF)

# Read both modes, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
add_shift_mode

# Write each mode's constraints
foreach mode {func shift} file $sdc_files {
    write_sdc -mode $mode $file
    puts "handoff: $mode constraints written to $file"
}

# Write the abstract with every layer that the block uses blocked, so the supply layers can be opened after
write_abstract_lef -bloat_occupied_layers $lef_file
puts "handoff: abstract written to $lef_file"
