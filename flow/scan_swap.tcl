# Scan flop swap

set input build/$::env(LEVEL)/3_pdn.odb
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Flops that a net reaches through buffers and inverters
proc flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet]]
        }
      }
    } elseif {[regexp {^DFF} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# Find the synchronizer stages
# The first stage keeps its name through synthesis, and the second is the
# flop that samples it.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {[./]stage1\M} [$inst getName]]} {
    lappend synchronizers $inst {*}[flops_fed_by [[$inst findITerm QN] getNet]]
  }
}

# Swap every other plain flop for the scan flop of its size and flavour
# Synchronizer stages stay plain, so that no chain passes through them and
# no chain ends on a first stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> size flavour] || $inst in $synchronizers} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  # The scan flop has other pins, so it replaces the flop under the same name.
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops $swapped, synchronizer flops [llength $synchronizers]"

global_connect
write_db $build/4_scan.odb
