source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set corner $::env(CORNERS)

# The SDC leaves out every driver here, because write_timing_model would
# count a driver's delay into every arc.
set ::timing_view 1
if {[string index $::env(ABSTRACT_SOURCE) 0] >= 4} {
    set ::clock_tree_built 1
}
source $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the corner
# The routed view is read with the kit's extraction for its corner, as
# sign-off and flat timing read the layout, rather than with the flow's
# single nominal 6_final.spef.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
    source [file join [file dirname [info script]] extract.tcl]
    set spef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.spef
    extract_corner $corner $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# port slews
# The ports take the range of slews that the routed top gives the partition
# pins, so that the first stages inside are timed as they are at the top.
# The long end of each range times setup, the short end hold. The read
# address has a range of its own, because it crosses the crossbar band to
# all four instances. The typical view takes the slow and fast ranges
# together.
set slews [dict get {
    slow    {clk {0.43 0.52} cfg_addr* {0.38 1.23} * {0.12 0.92}}
    fast    {clk {0.19 0.24} cfg_addr* {0.22 0.58} * {0.05 0.42}}
    typical {clk {0.19 0.52} cfg_addr* {0.22 1.23} * {0.05 0.92}}
} $corner]
foreach port [all_inputs] {
    set name [get_full_name $port]
    dict for {pattern range} $slews {
        if {[string match $pattern $name]} {
            lassign $range shortest longest
            set_input_transition -min $shortest $port
            set_input_transition -max $longest $port
            break
        }
    }
}

set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# derated input checks
# write_timing_model sets the SDC's derates aside, and the top derates no
# check arc, so the setup and hold values of the inputs would leave out the
# 5% on the partition's own clock and data paths. Each value is measured
# again with the derates on and written over the model's. As in the model,
# a setup value is the data delay from the pin less the clock latency plus
# the register's setup time, and a hold value the reverse.
proc input_margin {port edge side} {
    set worst ""
    set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 64 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained]} {
            continue
        }
        set start [[[$end path] start_path] arrival]
        set data [expr {[$end data_arrival_time] - $start}]
        set clock [$end target_clk_delay]
        if {$side eq "max"} {
            set margin [expr {$data - $clock + [$end margin]}]
        } else {
            set margin [expr {$clock - $data + [$end margin]}]
        }
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    return $worst
}

set margins {}
foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
            set margin [input_margin $port $edge $side]
            if {$margin ne ""} {
                dict set margins [get_full_name $port] $check $edge \
                    [format %.5f [sta::time_sta_ui $margin]]
            }
        }
    }
}

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set written 0
set kept 0
set check ""
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type} $line]} {
        set check ""
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        if {[dict exists $margins $pin $check $edge]} {
            set line "${indent}values(\"[dict get $margins $pin $check $edge]\");"
            incr written
        } else {
            incr kept
        }
    }
    lappend output $line
}
if {$kept > 0 || $written == 0} {
    error "abstract: $written input checks derated, $kept left as the model wrote them"
}
set file [open $view w]
puts -nonewline $file [join $output "\n"]
close $file

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: $view from $::env(ABSTRACT_SOURCE), $written input checks derated"
