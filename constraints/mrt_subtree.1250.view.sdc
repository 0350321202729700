# mrt_subtree timing views of speed grade 1250: the functional constraints without port drivers
set ::timing_view 1
source [file join [file dirname [info script]] mrt_subtree.1250.func.sdc]
unset ::timing_view
