# The final slice with the first spare flop's scan enable taken off its tie
# net and left open.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set spare [$block findInst spare_00_flop0]
if {$spare eq "NULL"} {
  error "$::env(DATABASE) holds no spare_00_flop0"
}
[$spare findITerm SE] disconnect
write_db $::env(OUTPUT)
