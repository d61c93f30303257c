# Flops are swapped for their scan twins (sky130_fd_sc_hd__dfxtp_1 to
# sdfxtp_1, edfxtp_1 to sedfxtp_1) by recreating each instance, because odb
# refuses swapMaster between masters with different pin counts.
proc scan_replace_flops { scan_enable_port } {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set count 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> flop]} {
            continue
        }
        if {[regexp {n_[0-9]+$} $flop]} {
            error "falling-edge flop [$inst getName] would need a lockup latch in the chain"
        }
        set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name ([$inst getName])"
        }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops replaced by scan flops"
}

# A port buffer from buffer_ports may sit between a port and the chain.
proc chain_net { port_name } {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return $net
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match {sky130_fd_sc_hd__*buf_*} [[$inst getMaster] getName]]} {
        return $net
    }
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net && [$other getSigType] eq "SIGNAL"} {
            return $other
        }
    }
    return $net
}

# Where buffer_ports left a scan port unbuffered, because the port had no
# load or only a tie, a buffer is added at its pin.
# A port's name without brackets (scan_in_0 for scan_in[0]), for the names
# of the cells and nets added at it: a bracket inside an instance or net name
# is read as a bus index from the SPEF, and sign-off's parasitics, power and
# IR checks then miss the instance or net.
proc bare_name { port_name } {
    return [string map {[ _ ] {}} $port_name]
}

proc port_buffer { port_name input_net output_net } {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set buffer [odb::dbInst_create $block $master "[bare_name $port_name]_buffer"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net

    set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
}

# Every scan flop, with the centre of its cell.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {sky130_fd_sc_hd__s*df*} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# One chain by location: columns of scan flops, up the first and down the
# next, from the south-west corner to the south-east corner. An even number
# of columns ends the chain at the bottom, next to scan_out. With rows, the
# chain runs east along the first row of flops and west along the next,
# which keeps its links off macros that stand in columns.
proc scan_stitch { scan_in_port scan_out_port {direction columns} } {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$direction eq "rows"} {
        set core_start [$core yMin]
        set core_span [expr {[$core yMax] - [$core yMin]}]
    } else {
        set core_start [$core xMin]
        set core_span [expr {[$core xMax] - [$core xMin]}]
    }
    set columns [expr {2 * max(1, round([ord::dbu_to_microns $core_span] / 40.0))}]
    set column_width [expr {double($core_span) / $columns}]

    set flops {}
    foreach flop [scan_flops] {
        lassign $flop inst x y
        if {$direction eq "rows"} {
            lassign [list $y $x] x y
        }
        set column [expr {min($columns - 1, int(($x - $core_start) / $column_width))}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend flops [list $column $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    scan_connect $scan_in_port $scan_out_port [lmap flop $flops {lindex $flop 2}]
    puts "scan: chain of [llength $flops] flops in $columns columns"
}

# The chain through zones: each zone is {x_min x_max up|down} in um, visited
# in the order given, and runs in rows of about 40 um, east along one row and
# west along the next, from its south end (up) or its north end (down). The
# zones' edges are put on the macros' sides, so that no link has to cross a
# macro from one side to the other.
proc scan_stitch_zones { scan_in_port scan_out_port zones } {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [expr {max(1, round([ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]] / 40.0))}]
    set row_height [expr {double([$core yMax] - [$core yMin]) / $rows}]

    set zone_flops [lrepeat [llength $zones] {}]
    foreach flop [scan_flops] {
        lassign $flop inst x y
        set zone_index -1
        set index 0
        foreach zone $zones {
            lassign $zone x_min x_max
            if {$x >= [ord::microns_to_dbu $x_min] && $x < [ord::microns_to_dbu $x_max]} {
                set zone_index $index
                break
            }
            incr index
        }
        if {$zone_index < 0} {
            error "[$inst getName] lies in no scan zone"
        }
        set row [expr {min($rows - 1, int(($y - [$core yMin]) / $row_height))}]
        if {[lindex $zones $zone_index 2] eq "down"} {
            set row [expr {$rows - 1 - $row}]
        }
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lset zone_flops $zone_index [concat [lindex $zone_flops $zone_index] [list [list $row $key $inst]]]
    }

    set insts {}
    foreach flops $zone_flops {
        set flops [lsort -integer -index 1 $flops]
        set flops [lsort -integer -index 0 $flops]
        lappend insts {*}[lmap flop $flops {lindex $flop 2}]
    }
    scan_connect $scan_in_port $scan_out_port $insts
    puts "scan: chain of [llength $insts] flops in [llength $zones] zones of $rows rows"
}

# Links the flops in the order given, from scan_in_port to scan_out_port.
proc scan_connect { scan_in_port scan_out_port insts } {
    set block [ord::get_db_block]
    if {[llength $insts] == 0} {
        error "no scan flops to stitch"
    }

    set previous [chain_net $scan_in_port]
    if {$previous eq [[$block findBTerm $scan_in_port] getNet]} {
        set buffered [odb::dbNet_create $block "[bare_name $scan_in_port]_buffered"]
        port_buffer $scan_in_port $previous $buffered
        set previous $buffered
    }
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            error "[$inst getName] is already on a chain"
        }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # the last flop drives scan_out in place of the tie that held it low
    set out_net [chain_net $scan_out_port]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1"
                && [[$tie findITerm HI] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
    }
    if {$out_net eq [[$block findBTerm $scan_out_port] getNet]} {
        port_buffer $scan_out_port $previous $out_net
    } else {
        foreach iterm [$out_net getITerms] {
            $iterm connect $previous
        }
        odb::dbNet_destroy $out_net
    }
}
