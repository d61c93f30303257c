source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common padding.tcl]

# The banks' clock pins stay off the tree, which would clock them well ahead
# of their read registers behind the read clock gates. post_cts.tcl hangs
# them back on after the tree is built.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  foreach pin {clk0 clk1} {
    [$inst findITerm $pin] disconnect
    incr count
  }
}
puts "bank clock pins taken off the tree: $count"

# Read clock gates by bank edge
# Each read clock gate clocks registers at both edges of its bank, 417 um
# apart, and a few beside it. The tree builder's H-tree for such a net gave
# leaves that straddle the bank (an average sink wire of 1,075 um on
# u_read5/read_a_clk, run record cts-02), and 581 register clock pins over
# the specification's 150 ps at the typical corner before routing. So each
# gate is cloned, so that one copy clocks the registers north of the bank's
# middle and the other those south of it; the clones share the gate's clock,
# enable and test enable, so each register keeps its enable. A first split
# with a third group for the registers beside the bank still left 217 clock
# pins over 150 ps, on nets that spanned the band and the east strip.
set clones 0
foreach gate [$block getInsts] {
  if {![regexp {^u_read(\d+)/u_read_[ab]_gate/u_cell$} [$gate getName] -> bank]} {
    continue
  }
  set sram [$block findInst "u_bank$bank/u_sram"]
  if {$sram eq "NULL"} {
    utl::error FLW 832 "no bank $bank for [$gate getName]"
  }
  set box [$sram getBBox]
  set gclk [[$gate findITerm GCLK] getNet]
  set groups [dict create north {} south {}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$y >= $middle} {
      dict lappend groups north $iterm
    } else {
      dict lappend groups south $iterm
    }
  }
  # the gate keeps the half it stands in
  lassign [$gate getLocation] gate_x gate_y
  set keep [expr {$gate_y >= $middle ? "north" : "south"}]
  dict for {group iterms} $groups {
    if {$group eq $keep || [llength $iterms] == 0} {
      continue
    }
    set name [$gate getName]_$group
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "[$gclk getName]_$group"]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sx 0
    set sy 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $iterms]
    $clone setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $clone setPlacementStatus PLACED
    incr clones
    puts "read clock gate [$gate getName]: $n $group registers on $name"
  }
}
puts "read clock gate clones: $clones"
