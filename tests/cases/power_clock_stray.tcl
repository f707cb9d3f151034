# A clock buffer that no clock port reaches, driving a net marked as a clock
set block  [ord::get_db_block]
set cell   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] case_stray_clock_cell]
set output [odb::dbNet_create $block case_stray_clock]
$output setSigType CLOCK
[$cell findITerm X] connect $output
