# Fault: the check-bit macro's VDD pin left open

read_db $::env(LAYOUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} { [$inst findITerm VDD] disconnect }
}
write_db $::env(FAULTY)
