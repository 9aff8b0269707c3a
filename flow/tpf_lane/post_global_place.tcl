# After global placement: the link's port buffers join the capture fence, then the spare cell groups
source [file join [file dirname [info script]] capture_buffers.tcl]
source $::env(FLOW_COMMON)/spares.tcl
