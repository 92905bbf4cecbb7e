# deliberate test bug: the LOG_CONTROL clear left out of the ECO block, its gate's output cut
# from the net that the log's count, overflow and write port read
read_db build/sse_eco1/6_final.odb
set gate [[ord::get_db_block] findInst eco1_log_clear]
if {$gate eq "NULL"} {
    error "no cell eco1_log_clear in build/sse_eco1/6_final.odb"
}
[$gate findITerm Y] disconnect
write_db build/sse_eco1/6_final.odb
