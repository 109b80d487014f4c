source [file join [file dirname [info script]] setup.tcl]
read_stage_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

set codebook [unit_macros $codebook_unit]
set frame_buffer [unit_macros $frame_buffer_unit]
set coefficient [unit_macros $coefficient_unit]
lassign [macro_box [lindex $codebook 1]] - - column_ux band_ly
lassign [macro_box [lindex $codebook 2]] - band_uy
lassign [macro_box [lindex $coefficient 0]] coefficient_lx
lassign [macro_box [lindex $frame_buffer 0]] frame0_lx

# west: host port in the central band, a channel clear of the bank corners
set host_ly [expr {$band_ly + $macro_channel}]
set host_uy [expr {$band_uy - $macro_channel}]
set_io_pin_constraint -pin_names [get_ports {host_req_* host_rsp_*}] -region left:$host_ly-$host_uy

# south: streams east of the codebook column, clock and reset at the south-east corner
set clock_lx [expr {$core_ux - $pin_corner}]
set stream_lx [expr {$column_ux + $macro_channel}]
set stream_ux [expr {$clock_lx - $macro_channel}]
set_io_pin_constraint -pin_names [get_ports {s_axis_* m_axis_*}] -region bottom:$stream_lx-$stream_ux
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] -region bottom:$clock_lx-$core_ux

# north: ring west of the coefficient memory, bist up to frame-buffer bank 0, test pins east of bist
set ring_lx [expr {$core_lx + $edge_standoff}]
set ring_ux [expr {$coefficient_lx - $macro_halo}]
set test_ux [expr {$frame0_lx + $test_pin_span}]
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region top:$ring_lx-$ring_ux
set_io_pin_constraint -pin_names [get_ports {bist_*}] -region top:$coefficient_lx-$frame0_lx
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] -region top:$frame0_lx-$test_ux

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

stage_output $design
