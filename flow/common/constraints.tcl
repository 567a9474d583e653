# CONSTRAINTS
# A query in the SDC that matches nothing is only a warning in the timer, so the stage stops on it here.
proc read_checked_sdc {file} {
    tee -variable messages [list read_sdc $file]
    if {[regexp -line {^.*not found.*$} $messages unmatched]} {
        error "[file tail $file] names an object that does not exist: $unmatched"
    }
}
read_checked_sdc $::env(SDC_FILE)

# WIRE MODEL
source $::env(SET_RC_TCL)
