set timing_view 1
source [file join [file dirname [info script]] rdu_part_func.sdc]
unset timing_view
