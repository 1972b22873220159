# ==============================================================================
# pending.tcl  Listed misses of the project's own checks
# ==============================================================================

# signoff/pending lists what is not met yet, a row each: a key, then the
# reason with its figure. Rows of the project's own checks have keys of the
# form own:CHECK:ITEM, where CHECK is the make target that runs the check and
# ITEM a figure of its report (* matches any text). The sign-off command reads
# its own rows from the same file and leaves these alone.
#
# A check that fails an item under such a row still runs it and prints it as
# a listed miss, and ends OPEN rather than PASS. A row of the check under
# which nothing fails is a failure, since it must be removed. A line that is
# not a key and a reason, or a missing file, stops the check.

set pending_root [file dirname [file dirname [file normalize [info script]]]]

# The rows of one check, as a dict of key to reason. PENDING_FILE names
# another list, as the checks on faulty inputs do.
proc pending_rows {check} {
    if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} {
        set path $::env(PENDING_FILE)
    } else {
        set path [file join $::pending_root signoff pending]
    }
    if {![file exists $path]} {
        puts "pending: FAIL no pending list $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set rows {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
            puts "pending: FAIL line $number of $path is not a key and a reason: $line"
            exit 1
        }
        if {[string match "own:$check:*" $key]} {
            dict set rows $key $reason
        }
    }
    set ::pending_path $path
    set ::pending_used {}
    return $rows
}

# The row that lists a failed item, or "" if none does
proc pending_row {rows check item} {
    dict for {key reason} $rows {
        if {[string match $key "own:$check:$item"]} {
            dict set ::pending_used $key 1
            return $key
        }
    }
    return ""
}

# Rows under which nothing failed
proc pending_unused {rows} {
    set unused {}
    foreach key [dict keys $rows] {
        if {![dict exists $::pending_used $key]} {
            lappend unused $key
        }
    }
    return $unused
}
