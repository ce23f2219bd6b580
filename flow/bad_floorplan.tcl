# A floorplan spoiled on purpose, for make -f flow/flow.mk check-floorplan-fails:
# bank 5 is flipped in place to R0, so that its pins face the back of bank 6
# across the 40 um gap instead of bank 4 across the channel.
read_db $::env(RESULTS_DIR)/3_place.odb
set bank [[ord::get_db_block] findInst {u_core.u_store.g_bank\[5\].u_bank.u_macro}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
file mkdir $::env(WORK_HOME)/check
write_db $::env(WORK_HOME)/check/bad_floorplan.odb
