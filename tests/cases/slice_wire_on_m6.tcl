# a routed slice with one signal wire on M6, above the slice's top routing layer
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block case_wire_on_m6]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
$encoder addPoint 20016 40032
$encoder addPoint 40032 40032
$encoder end
write_db $::env(CASE_OUT)
