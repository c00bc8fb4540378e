# Scan shift mode of the 133 MHz grade: the release's constraints unchanged.
# Shift runs at 25 MHz on scan_clk from the port-clock pad, and no core-clock
# constraint enters this mode.
source [file join [file dirname [info script]] ../shift.sdc]
