# ============================================================================
# views_worst.tcl
# Worst slack of a timed design over every endpoint but the output ports
# ============================================================================

# The delivered constraints place an output's required time by the clock's
# mean insertion delay, not by the launching register's own arrival, so an
# output port may read worse in the views than in the database (views_timing
# compares the ports on their own, one-sided). The worst slack that the views
# must reproduce is therefore taken over the other endpoints: register,
# clock gate and macro inputs, reached from registers or input ports.
# Returns the slack in ps, or "" where no such path is timed.
proc views_worst_inside {delay} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 4000 -endpoint_path_count 1 \
                      -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        if {[llength [get_ports -quiet $end]]} continue
        return [get_property $path slack]
    }
    return ""
}
