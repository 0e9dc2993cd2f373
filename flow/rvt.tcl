# RVT timing for the sessions that read the finish stage's database

# Reads the RVT libraries of each named corner, beside those that read_corners has read.
proc read_rvt_corners {corners} {
    foreach corner $corners {
        set process [string toupper $corner]
        foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_${process}_nldm_2*.lib*]] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}
