# check: flow
# expect: FLW-0043
# A cell added after the supplies were connected, without global_connect.
set master [[ord::get_db] findMaster sg13g2_buf_4]
odb::dbInst_create [ord::get_db_block] $master spare_buffer
