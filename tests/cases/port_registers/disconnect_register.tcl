# A copy of a database with the data pin of one register left open, for the port register report's failure run
read_db $::env(TRU_ODB)
set inst [[ord::get_db_block] findInst $::env(TRU_REGISTER)]
if {$inst eq "NULL"} { error "no instance $::env(TRU_REGISTER)" }
[$inst findITerm D] disconnect
write_db $::env(TRU_BROKEN)
