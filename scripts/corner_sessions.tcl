proc require {path} {
    if {![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

# Runs the calling script once for each corner, side by side, each in an
# OpenROAD session of its own with the corner in the named environment
# variable, and stops the caller unless every session wrote OUT/CORNER.tsv.
proc run_corner_sessions {variable corners out_dir name} {
    set sessions {}
    foreach corner $corners {
        file delete -force $out_dir/$corner.tsv
        set ::env($variable) $corner
        set command [list openroad -no_init -no_splash -threads 1 -exit [info script]]
        dict set sessions $corner [open |[list {*}$command >& $out_dir/$corner.log] w]
    }
    unset ::env($variable)
    set failed {}
    dict for {corner channel} $sessions {
        if {[catch {close $channel}] || ![file exists $out_dir/$corner.tsv]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        foreach corner $failed {
            puts "$name: $corner failed, see $out_dir/$corner.log"
        }
        exit 1
    }
}
