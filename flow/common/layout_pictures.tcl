# routing and clock pictures of a database, for the run records
read_db $::env(PICTURE_ODB)
set ::picture_prefix $::env(PICTURE_PREFIX)
gui::show "source [file join [file dirname [info script]] layout_views.tcl]" false
