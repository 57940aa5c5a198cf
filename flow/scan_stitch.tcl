set block [ord::get_db_block]

# scan flops by clock domain
set domain_of [dict create clk {} safety_clk {}]
foreach clock {clk safety_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domain_of $clock $inst
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set core_flops [dict get $domain_of clk]
set safety_flops [dict get $domain_of safety_clk]
if {[llength $core_flops] + [llength $safety_flops] != $scan_flops} {
  error "scan: $scan_flops scan flops, but [llength $core_flops] on clk and [llength $safety_flops] on safety_clk"
}

proc placed_at {inst} {
  return [list $inst {*}[$inst getLocation]]
}

# Chains 0 to 14 share the core flops equally. The flops are cut into 15
# horizontal bands of equal count, chain 0 at the south, and each band runs
# west to east, from its scan_in on the west edge to its scan_out on the east.
set core_chains 15
set by_height [lsort -integer -index 2 [lmap inst $core_flops {placed_at $inst}]]
set count [llength $by_height]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set band [lsort -integer -index 1 [lrange $by_height $first $last]]
  lappend chains [lmap entry $band {lindex $entry 0}]
}

# chain 15 holds the safety_clk flops, west to east
lappend chains [lmap entry [lsort -integer -index 1 [lmap inst $safety_flops {placed_at $inst}]] {lindex $entry 0}]

set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$scan_out_gate eq "NULL" || $scan_out_buffer eq "NULL"} {
  error "scan: no AND2x2_ASAP7_75t_L or BUFx2_ASAP7_75t_L for the scan_out ports"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan outputs are tied low in the RTL. Each tie is removed as its port
# takes the last flop of its chain.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  puts $chain_file "chain $chain length [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_file "  [$inst getName]"
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect

  # The tie, and the port buffer that the flow put after it, lose their only
  # load here and are removed with their nets; the old port net keeps the
  # port's name and would stand beside the port in a written netlist.
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0
         && [llength [lmap iterm [$tied getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]] == 0} {
    set next "NULL"
    foreach driver [$tied getITerms] {
      set cell [$driver getInst]
      set master_name [[$cell getMaster] getName]
      if {[string match BUF* $master_name]} {
        set next [[$cell findITerm A] getNet]
      } elseif {![string match TIE* $master_name]} {
        error "scan: scan_out\[$chain\] was driven by $master_name [$cell getName]"
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $tied
    set tied $next
  }

  # The flow buffered the ports before this stitch, so each scan_out gets
  # its own gate and port buffer here, both placed at the port; the resizer
  # sizes them and the detailed placer legalizes them. The gate holds
  # scan_out low outside shift, where the last flop of a chain may have no
  # reset, and the buffer stands between the gate and the port, as sign-off's
  # electrical check asks of every port that switches.
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
  set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  $port connect $out_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  foreach cell [list $gate $buffer] {
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# flops that stay out of the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master_name] && ![string match SDFH* $master_name]} {
    puts $chain_file "excluded $master_name [$inst getName]"
  }
}
close $chain_file

puts "scan: [llength $chains] chains, core lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}],\
  safety length [llength [lindex $chains end]]"

# Buffers that timing-driven placement inserted have no supply connection yet.
global_connect
