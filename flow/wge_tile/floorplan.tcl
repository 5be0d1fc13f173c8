set block [ord::get_db_block]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]

# Activation banks are stacked on the west edge, mirrored about the y axis so
# that their pins (on the macro's left side) face the MAC array.
lassign [instances_of fakeram_256x64] activation0 activation1
set master [[$block findInst $activation0] getMaster]
set activation_width [microns [$master getWidth]]
set activation_height [microns [$master getHeight]]
place_macro_at $activation0 0 0 MY
place_macro_at $activation1 0 [expr {$height - $activation_height}] MY

# error banks on the east edge, unmirrored, pins facing west
lassign [instances_of fakeram7_256x32] error0 error1
set master [[$block findInst $error0] getMaster]
set error_width [microns [$master getWidth]]
set error_height [microns [$master getHeight]]
place_macro_at $error0 [expr {$width - $error_width}] 0 R0
place_macro_at $error1 [expr {$width - $error_width}] [expr {$height - $error_height}] R0

# Signal pins are all on the south edge, which faces the spine in the north
# row and, mirrored about x, in the south row too. West to east they follow
# the data: bank writes and commits arrive from the distributor in the west,
# so they sit beside the activation banks, and the drain port leaves for the
# arbiter in the east column, so it sits beside the error banks. Clock,
# reset and scan take the middle, with clk at the centre of the edge.
set pitch 0.216
set gap 1.0
set west [expr {$activation_width + 2.0}]
set east [expr {$width - $error_width - 2.0}]

set x [place_pin_row south M3 $west $pitch [ports_of act_wr_en act_wr_bank act_wr_addr* act_wr_data*]]
set x [place_pin_row south M3 [expr {$x + $gap}] $pitch [ports_of err_wr_en err_wr_bank err_wr_addr* err_wr_data*]]
set x [place_pin_row south M3 [expr {$x + $gap}] $pitch [ports_of bank_commit* bank_release*]]

set control [ports_of rst_n scan_en scan_in* clk scan_out*]
set centre [expr {$width / 2 - $pitch * [lsearch $control clk]}]
place_pin_row south M3 [expr {max($centre, $x + $gap)}] $pitch $control

set drain [ports_of drain_stall drain_valid drain_value* drain_row* drain_col* drain_first drain_last drain_parity]
place_pin_row south M3 [expr {$east - $pitch * [llength $drain]}] $pitch $drain
