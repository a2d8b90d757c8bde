# Bad input for scripts/check_clock_tree.tcl: four delay cells ahead of the burst-state macro's clock pin, in the
# session only. The check must report that pin for both skew and insertion delay.
set block [ord::get_db_block]
set macro [$block findInst u_burst_state.u_macro]
set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set delay [odb::dbInst_create $block $delay_master clock_tree_test_delay_$index]
  $delay setLocation {*}[$macro getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_tree_test_delay_$index]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
