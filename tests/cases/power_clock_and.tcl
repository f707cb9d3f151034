# An AND cell between a leaf clock buffer and one flop's clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
      && [string match clknet_leaf_* [[$pin getNet] getName]]} {
    break
  }
}
set leaf  [$pin getNet]
set cell  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] case_clock_and]
set gated [odb::dbNet_create $block case_clock_and_out]
[$cell findITerm A] connect $leaf
[$cell findITerm X] connect $gated
$pin disconnect
$pin connect $gated
