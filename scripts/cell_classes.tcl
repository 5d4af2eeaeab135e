read_db $env(CELL_DB)

set out [open $env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName]\t[$master getName]\t[$master getType]"
}
close $out
