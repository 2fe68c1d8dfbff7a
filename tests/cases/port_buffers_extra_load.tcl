# Routed database in which the net of one port (CASE_NET) also feeds an inverter

read_db $::env(CASE_INPUT)

set block [ord::get_db_block]
set net [$block findNet $::env(CASE_NET)]
if {$net eq "NULL"} {
  error "no net $::env(CASE_NET)"
}
# The flow marks the PHY nets dont-touch.
$net setDoNotTouch 0
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $master extra_port_load]
[$inverter findITerm A] connect $net

write_db $::env(CASE_OUTPUT)
