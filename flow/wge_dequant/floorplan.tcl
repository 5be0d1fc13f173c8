set block [ord::get_db_block]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]

# Each lane's gradient bank sits on the east edge at the lane's end of the
# partition, lane 0 in the north, unmirrored so that its pins face the lane.
lassign [instances_of fakeregfile_128x64] gradient0 gradient1
set master [[$block findInst $gradient0] getMaster]
set bank_width [microns [$master getWidth]]
set bank_height [microns [$master getHeight]]
place_macro_at $gradient0 [expr {$width - $bank_width}] [expr {$height - $bank_height}] R0
place_macro_at $gradient1 [expr {$width - $bank_width}] 0 R0

# Partials and scale writes arrive from the spine on the west edge, lane 0
# at the north end and lane 1 at the south, with the scale write, clock,
# reset and scan between them. Final values leave for the statistics on the
# east edge, between the two banks.
set pitch 0.192
set top [expr {$height - 2.0}]
place_pin_row west M4 $top -$pitch [ports_of lane0_valid lane0_value* lane0_out_ch* lane0_in_ch* lane0_first lane0_last lane0_parity]
place_pin_row west M4 2.0 $pitch [ports_of lane1_valid lane1_value* lane1_out_ch* lane1_in_ch* lane1_first lane1_last lane1_parity]

set middle [ports_of scale_wr_en scale_wr_set scale_wr_beat* scale_wr_data* scale_busy* rst_n scan_en scan_in* clk scan_out*]
place_pin_row west M4 [expr {($height - $pitch * [llength $middle]) / 2}] $pitch $middle

place_pin_row east M4 [expr {$height - $bank_height - 2.0}] -$pitch [ports_of lane0_final_valid lane0_final_value* lane0_final_out_ch*]
place_pin_row east M4 [expr {$bank_height + 2.0}] $pitch [ports_of lane1_final_valid lane1_final_value* lane1_final_out_ch*]
