# Clock spread trial (run record 29): runs make clock-check's script on the
# database with its exit held back, so that the calling trial goes on with
# its loaded design, sinks and arrivals
rename exit __real_exit
proc exit {{code 0}} {}
source [file join $::env(VTX_ROOT_DIR) scripts check_clock.tcl]
rename exit {}
rename __real_exit exit
