# ==============================================================
# failing_paths.tcl
# Worst setup path of every failing endpoint
# ==============================================================

# Runs on a placed or later database with the flow's set-up, at the slow corner with placement
# parasitics. Each line gives slack, data arrival, cells on the path, start and end.
set input_db $::env(PATHS_DB)
source [file dirname [info script]]/../flow/setup.tcl

estimate_parasitics -placement

set out [open $::env(PATHS_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
            incr cells
        }
    }
    puts $out [format "%.1f %.1f %d %s %s" [get_property $path slack] [get_property $path arrival] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count
}
close $out
puts "failing_paths: $count endpoints below zero slack"
