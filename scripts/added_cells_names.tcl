# Instance names of a database, one a line
read_db $::env(BASE_ODB)
set channel [open $::env(BASE_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [$inst getName]
}
close $channel
