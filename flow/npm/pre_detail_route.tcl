# Outside the flow: the top routes every signal and clock net on M7 and below, with M8 and M9 for the
# supply. The flow of commit bce33bf runs it ahead of the top's detailed routing.
# Signal wires may use M8 where global routing's guides put them. With signals held to M2 to M7
# and the clock to M5 to M8 (slice_blockages.tcl), the resistance-aware global route of run top-r30
# still gave 385 signal nets guides on M8, and detailed routing stopped at once on the first of
# them (DRT-0155, cfg_rsp_data[35]).
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]
$block setMaxRoutingLayer [$layer getRoutingLevel]
puts "pre_detail_route: signal routing up to M8"
