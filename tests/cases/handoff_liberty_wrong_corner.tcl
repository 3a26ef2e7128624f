# ---------------------------------------------------------------------------
# handoff_liberty_wrong_corner.tcl : slow timing view handed off as the fast
# ---------------------------------------------------------------------------
# expect: lib_corner
# check: timing fast

set folder [lindex $argv 0]
set slow [file readlink [file join $folder mcb_slow.lib]]
file delete [file join $folder mcb_fast.lib]
file link -symbolic [file join $folder mcb_fast.lib] $slow
