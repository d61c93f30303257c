# The flow's own checks, made fatal so that a run stops where sign-off
# would fail later.

# Every object that the SDC names must exist. Each pattern is looked up
# alone, because one pattern that matches nothing is lost among others.
proc check_sdc_objects { sdc_file } {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command { args } [string map [list @ $command] {
            set flags {}
            set patterns {}
            foreach arg $args {
                if {[string match -* $arg]} {
                    lappend flags $arg
                } else {
                    lappend patterns $arg
                }
            }
            if {"-quiet" ni $flags && "-of_objects" ni $flags && "-filter" ni $flags} {
                foreach pattern [concat {*}$patterns] {
                    if {[llength [::loose_@ -quiet {*}$flags $pattern]] == 0} {
                        error "SDC: @ $pattern matches nothing"
                    }
                }
            }
            return [::loose_@ {*}$args]
        }]
    }
    set failed [catch {source $sdc_file} message]
    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
    puts "check: every object named in $sdc_file exists"
}

# check_setup only warns, so its report is read back
proc check_timing_setup {} {
    set report [file join $::env(REPORTS_DIR) check_setup.rpt]
    check_setup -verbose > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "check_setup:\n$text"
    }
    puts "check: no unconstrained endpoint, unclocked register or loop"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set missing {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing] > 0} {
        error "[llength $missing] supply pins unconnected, first [lrange $missing 0 9]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
            error "supply net [$net getName] has no block pin"
        }
    }
    puts "check: every supply pin is connected"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isFixed]} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro
                && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "check: [llength $macros] macros legal"
}

proc check_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                    error "pin [$bterm getName] lies outside the die"
                }
            }
        }
    }
    puts "check: every pin lies inside the die"
}

# A net that shares its name with a cell makes a written netlist that
# netlist readers refuse (a cell and a wire of one name), and its parasitics
# do not map by name.
proc check_unique_names {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] 1
    }
    set clashes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $cells [$net getName]]} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes] > 0} {
        error "check: [llength $clashes] nets share a cell's name: [lrange $clashes 0 4]"
    }
    puts "check: no net shares a cell's name"
}
