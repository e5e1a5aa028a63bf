# Pins by interface and edge

proc ports {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# West edge: descriptor in the lower half, reference fill in the upper half
set_io_pin_constraint -pin_names [ports {desc_valid desc_ready desc_data*}] \
  -region left:[expr {$margin + 2.0}]-[expr {$half_height - 2.0}]
set_io_pin_constraint -pin_names [ports {fill_valid fill_ready fill_data*}] \
  -region left:[expr {$half_height + 2.0}]-[expr {$height - $margin - 2.0}]

# South edge, east half: original rows under their banks, result toward the east corner
set split [expr {$half_width + 0.6 * $half_width}]
set_io_pin_constraint -pin_names [ports {org_valid org_ready org_data*}] \
  -region bottom:[expr {$half_width + 4.0}]-[expr {$split - 2.0}]
set_io_pin_constraint -pin_names [ports {res_valid res_ready res_data*}] \
  -region bottom:[expr {$split + 2.0}]-[expr {$width - $margin - 2.0}]

# North edge over the west array: register ring, its clock and reset, and scan
set_io_pin_constraint -pin_names [ports {ring_clk ring_rst_n ring_sdi ring_shift ring_update ring_sdo scan_en scan_in* scan_out*}] \
  -region top:[expr {$margin + 2.0}]-[expr {$half_width - $margin - 2.0}]

# Core clock and reset on the south edge at 0.42 W, where the tree starts
set clock_x [snap [expr {0.42 * $width}] 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
