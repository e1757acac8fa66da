# Slice constraints for its timing views

set ::xfb_views 1
source [file join [file dirname [info script]] xfb_slice_flow.sdc]
