# Procedures of the hand-off sessions

# Libraries of one corner
# The flow's own lists are not used, because the top has no typical one and they name the lane's views in the
# folder of the run that made the database. The lane's model (DESIGN_slow.lib among the additional libraries) is
# swapped for the same corner's model from HANDOFF_BLOCK_VIEWS.
proc handoff_libraries {corner} {
    set kit [dict get {slow WC typical TC fast BC} $corner]
    set libraries $::env(${kit}_NLDM_LIB_FILES)
    foreach library $::env(ADDITIONAL_LIBS) {
        if {[regexp {^(.+)_slow\.lib$} [file tail $library] -> block]} {
            set library [file join $::env(HANDOFF_BLOCK_VIEWS) ${block}_$corner.lib]
        }
        lappend libraries $library
    }
    foreach library $libraries {
        if {![file readable $library]} {
            error "handoff: no library $library for the $corner corner"
        }
    }
    return $libraries
}

proc handoff_read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc handoff_write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}
