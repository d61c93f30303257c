set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition $::env(FLAT_PARTITION)
set parasitics $::env(FLAT_PARASITICS)
set pairs {u_pair0 u_pair1 u_pair2 u_pair3}

proc figure {args} {
  puts "flat: [join $args]"
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# libraries of the corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $corner {
  slow { read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { error "unknown corner $corner" }
}
if {$level eq "gila_tpg"} {
  read_liberty build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  if {$partition eq "abstract"} {
    read_liberty $::env(FLAT_PAIR_LIB)
  }
}

# netlists
if {$level eq "gila_tpg"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
if {$level eq "tower_pair" || $partition eq "netlist"} {
  read_verilog $::env(FLAT_PAIR_NETLIST)
}
link_design $level

if {$level eq "gila_tpg"} {
  foreach pair $pairs {
    set instance [get_cells -quiet $pair]
    if {$instance eq ""} {
      error "$pair is missing from the top netlist"
    }
    if {$partition eq "netlist" && [$instance is_leaf]} {
      error "$pair is not linked to the partition netlist"
    }
    if {$partition eq "abstract" && ![$instance is_leaf]} {
      error "$pair is not linked to the partition timing view"
    }
  }
}

# parasitics, both levels
proc read_parasitics {} {
  upvar #0 level level partition partition pairs pairs
  if {$level eq "gila_tpg"} {
    read_spef $::env(FLAT_TOP_SPEF)
    if {$partition eq "netlist"} {
      foreach pair $pairs {
        read_spef -path $pair $::env(FLAT_PAIR_SPEF)
      }
    }
  } else {
    read_spef $::env(FLAT_PAIR_SPEF)
  }
}

# The SDC is read after the parasitics, so that at_mean_arrival picks its
# reference register on the extracted clock tree. Its set_load then needs the
# parasitics read again, because a load set after read_spef is not seen by
# the reduced networks.
if {$parasitics eq "spef"} {
  read_parasitics
  set ::clock_tree_built 1
  source constraints/$level/$mode.sdc
  read_parasitics
  set_propagated_clock [all_clocks]
} elseif {$parasitics eq "none"} {
  # placed top without a clock tree: ideal clocks, and the partitions'
  # own trees counted from their clock pins
  if {$::env(FLAT_PAIR_SPEF) ne "" && $level eq "gila_tpg" && $partition eq "netlist"} {
    foreach pair $pairs {
      read_spef -path $pair $::env(FLAT_PAIR_SPEF)
    }
  }
  source constraints/$level/$mode.sdc
  if {$level eq "gila_tpg" && $partition eq "netlist"} {
    set_propagated_clock [get_pins [lmap pair $pairs {expr {"$pair/clk"}}]]
  }
} else {
  error "unknown parasitics setting $parasitics"
}

# annotation
# The timer also lists drivers of unloaded nets (unread inputs, spare
# outputs, tie cells), which carry no parasitics, so only loaded nets count.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet [get_full_name $port]]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation not understood: $annotation"
}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name] && [loaded $name]} {
    lappend unannotated $name
  }
}
figure unannotated [llength $unannotated] partial $partial unloaded [expr {$drivers - [llength $unannotated]}]
foreach name [lrange $unannotated 0 19] {
  puts "unannotated: $name"
}
if {$partial > 0} {
  puts [string range $annotation [string first "partially" $annotation] end]
}

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    figure $check none
    continue
  }
  figure $check wns [ns $worst] tns [ns [sta::total_negative_slack_cmd $side]] \
    failing [sta::endpoint_violation_count $side]
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
figure unconstrained $unconstrained
if {$unconstrained > 0} {
  puts [join [lrange [split $unconstrained_text "\n"] 0 20] "\n"]
}

# paths across the partition boundary
proc boundary_pins {owner direction} {
  upvar #0 level level
  if {$level eq "tower_pair"} {
    return [get_ports -quiet -filter "direction == $direction" *]
  }
  set pins {}
  foreach pin [get_pins -quiet -filter "direction == $direction" $owner/*] {
    if {[get_full_name $pin] ne "$owner/clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc path_ends {path_end} {
  set start [[$path_end path] start_path]
  return [list [get_full_name [$start pin]] [get_full_name [$path_end pin]]]
}

# Each kind of path is taken alike from the netlist and from the view:
# inputs to the registers inside, registers inside to outputs, and inputs
# straight through to outputs. A view has no registers, so there the inputs
# end at their check arcs and the outputs start at the clock pin. A path
# through both an input and an output counts only as the third kind.
set data_pins [all_registers -data_pins]
set clock_pins [all_registers -clock_pins]
proc inside {pins owner} {
  upvar #0 level level
  if {$level eq "tower_pair"} {
    return $pins
  }
  return [get_pins -quiet [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] "$owner/*"]]
}

set owners [expr {$level eq "gila_tpg" ? $pairs : {tower_pair}}]
set all_boundary {}
foreach owner $owners {
  set inputs [boundary_pins $owner input]
  set outputs [boundary_pins $owner output]
  if {$inputs eq "" || $outputs eq ""} {
    error "no boundary pins found on $owner"
  }
  lappend all_boundary {*}$inputs {*}$outputs
  if {$partition eq "abstract"} {
    set kinds [list \
      input [list -to $inputs] \
      output [list -from [get_pins $owner/clk] -through $outputs] \
      through [list -through $inputs -through $outputs]]
  } else {
    set kinds [list \
      input [list -through $inputs -to [inside $data_pins $owner]] \
      output [list -from [inside $clock_pins $owner] -through $outputs] \
      through [list -through $inputs -through $outputs]]
  }
  foreach {kind arguments} $kinds {
    foreach {check side} {setup max hold min} {
      set found [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1]
      if {$found eq ""} {
        figure boundary $owner $kind $check none
        continue
      }
      set worst [lindex $found 0]
      foreach path_end $found {
        if {[$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      lassign [path_ends $worst] from to
      figure boundary $owner $kind $check [ns [$worst slack]] from $from to $to
    }
  }
}

puts "\nworst paths across the boundary"
foreach side {max min} {
  if {$partition eq "abstract"} {
    report_checks -through $all_boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -to $all_boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
  } else {
    report_checks -through $all_boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -through $all_boundary -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {hier} -digits 3
  }
}

puts "\nworst paths"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

figure done
