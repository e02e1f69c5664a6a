lassign $argv before_dir after_dir route_log seconds
set modes {func shift capture mbist}
set corners {slow typ fast}
set failures {}

proc fail {text} {
    lappend ::failures $text
}

# Each state's summaries by mode and corner, every one present.
proc read_state {directory} {
    set state {}
    foreach mode $::modes {
        foreach corner $::corners {
            set file $directory/${mode}_$corner/summary.txt
            if {![file exists $file]} {
                fail "$file is missing"
                continue
            }
            set stream [open $file]
            foreach line [split [read $stream] \n] {
                if {[regexp {^count (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> m c kind class count]} {
                    dict set state $m $c $kind $class $count
                } elseif {[regexp {^slack (\S+) (\S+) (setup|hold) (\S+) (\d+)$} $line -> m c side worst count]} {
                    dict set state $m $c $side [list $worst $count]
                } elseif {$line ne "" && ![regexp {^(violation|hold_end|setup_end) } $line]} {
                    fail "$file: unparsed line '$line'"
                }
            }
            close $stream
            foreach key {{slew signal} {capacitance signal} {fanout signal} {slew clock} {capacitance clock} {fanout clock} setup hold} {
                if {![dict exists $state $mode $corner {*}$key]} {
                    fail "$file gives no $key"
                }
            }
        }
    }
    return $state
}

set before [read_state $before_dir]
set after [read_state $after_dir]
if {[llength $failures]} {
    foreach text $failures { puts "FAIL eco: $text" }
    exit 1
}

# ELECTRICAL
# Pins over each limit, the most in any mode.
puts "Pins over each limit, the most in any mode, and worst slack in ns, before and after the ECO"
puts [format "%-12s %-7s %-6s %7s %7s" kind class corner before after]
foreach kind {slew capacitance fanout} {
    foreach class {signal clock} {
        foreach corner $corners {
            set counts {}
            foreach state [list $before $after] {
                lappend counts [tcl::mathfunc::max {*}[lmap mode $modes { dict get $state $mode $corner $kind $class }]]
            }
            lassign $counts was now
            puts [format "%-12s %-7s %-6s %7d %7d" $kind $class $corner $was $now]
            if {$class eq "signal" && $now > 0} {
                fail "$now pins over the $kind limit on signal nets at $corner"
            }
            if {$class eq "clock" && $now > $was} {
                fail "clock nets over the $kind limit at $corner went from $was to $now pins"
            }
        }
    }
}

# SLACK
# Setup may not lose more than the rerouting noise, and both must be met.
set setup_noise 0.010
puts ""
puts [format "%-8s %-6s %9s %9s %9s %9s" mode corner "setup" "after" "hold" "after"]
foreach mode $modes {
    foreach corner $corners {
        lassign [dict get $before $mode $corner setup] setup_was
        lassign [dict get $after $mode $corner setup] setup_now
        lassign [dict get $before $mode $corner hold] hold_was
        lassign [dict get $after $mode $corner hold] hold_now
        puts [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f" $mode $corner $setup_was $setup_now $hold_was $hold_now]
        if {$setup_now < $setup_was - $setup_noise} {
            fail [format "setup in %s at %s fell from %.3f to %.3f ns" $mode $corner $setup_was $setup_now]
        }
        if {$setup_now < 0.0} {
            fail [format "setup in %s at %s is %.3f ns" $mode $corner $setup_now]
        }
        if {$hold_now < 0.0} {
            fail [format "hold in %s at %s is %.3f ns" $mode $corner $hold_now]
        }
    }
}

# ROUTING
set stream [open $route_log]
set violations [regexp -all -inline {Number of violations = (\d+)\.} [read $stream]]
close $stream
if {![llength $violations]} {
    fail "$route_log has no count of router violations"
} else {
    set last [lindex $violations end]
    puts "\ndetailed_route: $last violations at the end"
    if {$last != 0} { fail "the router left $last violations" }
}
puts [format "run time: %d min" [expr {($seconds + 30) / 60}]]

foreach text $failures { puts "FAIL eco: $text" }
if {[llength $failures]} { exit 1 }
puts "PASS eco"
