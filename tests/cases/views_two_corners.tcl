source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow corners.tcl]

# The fast view as the flow writes it, but with the slow libraries read as well, after the fast ones.
rename read_db read_db_alone
proc read_db {args} {
  foreach liberty [corner_liberty slow] {
    read_liberty $liberty
  }
  read_db_alone {*}$args
}
set ::env(VIEWS_CORNER) fast
source [file join [file dirname [info script]] .. .. flow view_liberty.tcl]
