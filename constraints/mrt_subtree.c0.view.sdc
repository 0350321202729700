# mrt_subtree C0 timing views: the functional constraints without port drivers
set ::timing_view 1
source [file join [file dirname [info script]] mrt_subtree.c0.func.sdc]
unset ::timing_view
