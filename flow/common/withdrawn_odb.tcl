# a database holding one fakeram_256x128, for the negative test of check_no_withdrawn.sh
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/fakeram_256x128.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip withdrawn]
odb::dbInst_create $block [$db findMaster fakeram_256x128] u_withdrawn
write_db $::env(WITHDRAWN_ODB)
