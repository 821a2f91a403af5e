# Placed layout with three spares in a wrong state
source flow/settings.tcl
source flow/common.tcl
load_stage 10_detail_place
set block [ord::get_db_block]

# Hold a spare flop under dont_touch, free a spare gate from it, and unfix another gate
[$block findInst ${spare_prefix}00_flop_0] setDoNotTouch 1
[$block findInst ${spare_prefix}00_inv_0] setDoNotTouch 0
[$block findInst ${spare_prefix}00_nand2_0] setPlacementStatus PLACED
write_db $results_dir/bad_spare_state.odb
puts "bad spare state: wrote $results_dir/bad_spare_state.odb"
