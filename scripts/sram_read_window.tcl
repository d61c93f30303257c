# One session of the SRAM read window checks, in openroad, whose timer is
# OpenSTA; the standalone sta reads no database and estimates no parasitics.
# Run by scripts/sram_read_window.sh, which sets the WINDOW_* variables.

set check $::env(WINDOW_CHECK)
set corner $::env(WINDOW_CORNER)
set database $::env(WINDOW_DB)
set spef $::env(WINDOW_SPEF)
set sram_lib $::env(WINDOW_SRAM_LIB)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc figure {args} {
  puts "window: [join $args]"
}

proc stop {message} {
  puts "window: error $message"
  exit 1
}

# libraries of the corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $corner {
  slow { set cell_lib $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set cell_lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { stop "unknown corner $corner" }
}
foreach lib [list $cell_lib $sram_lib build/tower_pair/abstract/tower_pair_$corner.lib] {
  if {![file exists $lib]} {
    stop "missing $lib"
  }
  read_liberty $lib
}
read_db $database

# A database with a clock tree has a few buffers on the clock port's net,
# one without it has every register there.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no clk port in $database"
}
set clock_sinks [llength [[$clock_port getNet] getITerms]]
set clock_tree [expr {$clock_sinks < 50}]

# parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
if {$clock_tree} {
  set ::clock_tree_built 1
}
source constraints/gila_tpg/func.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
figure clocks [expr {$clock_tree ? "propagated" : "ideal"}] $clock_sinks sinks on the clk port
if {$check eq "clock" && !$clock_tree} {
  stop "$database has no clock tree ($clock_sinks pins on the clk net)"
}

# Read registers are the registers that each dout pin reaches through
# buffers only. Every dout bit feeds one bit of read register A and one of
# read register B.
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  stop "[llength $banks] instances of $sram_master, not 8"
}
foreach bank $banks {
  foreach port {0 1} {
    set registers($bank,$port) {}
    foreach pin [get_pins $bank/dout$port*] {
      set ends [get_fanout -from $pin -endpoints_only -flat]
      set count 0
      foreach end $ends {
        set cell [get_cells -of_objects $end]
        # antenna diodes from the repair after global routing
        if {[get_property $cell ref_name] eq "sky130_fd_sc_hd__diode_2"} {
          continue
        }
        set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} {
          stop "[get_full_name $pin] reaches [get_full_name $end], which is not a register data pin"
        }
        lappend registers($bank,$port) [get_full_name $clock_pins]
        incr count
      }
      if {$count != 2} {
        stop "[get_full_name $pin] reaches $count registers, not 2"
      }
    }
    if {[llength $registers($bank,$port)] != 64} {
      stop "$bank dout$port reaches [llength $registers($bank,$port)] registers, not 64"
    }
  }
}

proc ns {value} {
  return [format %.3f $value]
}

# R10: worst setup slack of the paths through each bank's read data
if {$check eq "read"} {
  foreach bank $banks {
    foreach port {0 1} {
      set worst ""
      foreach path [find_timing_paths -through [get_pins $bank/dout$port*] -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
          set arrival [sta::time_sta_ui [$path data_arrival_time]]
        }
      }
      if {$worst eq ""} {
        stop "no timed path through $bank/dout$port"
      }
      figure read $bank $port [ns $worst] [ns $arrival] $endpoint
    }
  }
}

# R11: clock arrival at each read register against its bank's clock pin,
# both as the late rising arrival of this corner
if {$check eq "clock"} {
  foreach bank $banks {
    set worst ""
    foreach port {0 1} {
      set bank_arrival [get_property [get_pins $bank/clk$port] arrival_max_rise]
      set arrivals($port) $bank_arrival
      foreach pin $registers($bank,$port) {
        set difference [expr {[get_property [get_pins $pin] arrival_max_rise] - $bank_arrival}]
        if {$worst eq "" || $difference > $worst} {
          set worst $difference
          set worst_pin $pin
        }
      }
    }
    figure clock $bank [ns $arrivals(0)] [ns $arrivals(1)] [ns $worst] $worst_pin
  }
}
figure done
