# After detailed routing and its antenna rounds: the routing keep-outs are taken out again
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
puts "Routing keep-outs removed"
