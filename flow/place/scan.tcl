# Scan chain stitching

set core_flops [llength [all_registers -clock core_clk -edge_triggered]]
set ring_flops [llength [all_registers -clock ring_clk -edge_triggered]]
set max_length [expr {max(($core_flops + 1) / 2, $ring_flops)}]
puts "scan: $core_flops core_clk flops, $ring_flops ring_clk flops, chains of at most $max_length"

# Stitch two core chains and one ring chain by location
set_dft_config -clock_mixing no_mix -max_length $max_length \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan
execute_dft_plan

# Move the ring chain to bit 2
#
# The stitcher numbers chains in its own order, while bit 2 of scan_in and
# scan_out is the ring_clk chain at both levels.
set block [ord::get_db_block]
set ring_registers {}
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  lappend ring_registers [[sta::sta_to_db_inst $cell] getName]
}
set ring_chain -1
for {set bit 0} {$bit < 3} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $ring_registers [[$iterm getInst] getName]] >= 0} {
      set ring_chain $bit
    }
  }
}
if {$ring_chain < 0} {
  puts "Error: no scan_in bit feeds the ring_clk chain"
  exit 1
}
if {$ring_chain != 2} {
  foreach port {scan_in scan_out} {
    set moved [$block findBTerm "$port\[$ring_chain\]"]
    set last [$block findBTerm "$port\[2\]"]
    set moved_net [$moved getNet]
    set last_net [$last getNet]
    $moved disconnect
    $last disconnect
    $moved connect $last_net
    $last connect $moved_net
    if {[$moved_net getName] eq [$moved getName] && [$last_net getName] eq [$last getName]} {
      $moved_net rename "$port.swap"
      $last_net rename [$moved getName]
      $moved_net rename [$last getName]
    }
  }
  puts "scan: ring_clk chain moved from bit $ring_chain to bit 2"
}
