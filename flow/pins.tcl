# Pin sides

# Place the clock and estimator link on the west edge
set west_pins [get_ports {clk rst_n est_* scan_en scan_mode scan_in*}]
set_io_pin_constraint -region left:* -pin_names $west_pins

# Place the report link, register port and scan outputs on the east edge
set east_pins [get_ports {rpt_* cfg_* scan_out*}]
set_io_pin_constraint -region right:* -pin_names $east_pins

# Check that no port is left for the long edges
set sided [llength [concat $west_pins $east_pins]]
set total [llength [get_ports *]]
if {$sided != $total} {
  error "Only $sided of $total ports have a side."
}
