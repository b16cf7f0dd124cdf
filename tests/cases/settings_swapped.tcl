source [file join [file dirname [info script]] .. .. flow settings.tcl]

# A 3:1 outline with the fail input and the readout on each other's edges, which the placed design must not meet.
set aspect 3.0
set west_ports {rd_*}
set east_ports {fail_*}
