# ---------------------------------------------------------------------------
# handoff_spef_unscaled.tcl : slow parasitics replaced by the typical ones
# ---------------------------------------------------------------------------
# expect: spef_scale
# check: views

set folder [lindex $argv 0]
set typical [file readlink [file join $folder mcb_typ.spef]]
file delete [file join $folder mcb_slow.spef]
file link -symbolic [file join $folder mcb_slow.spef] $typical
