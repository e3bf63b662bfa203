# Scan chain stitching

set block [ord::get_db_block]
set core_flops [llength [all_registers -clock core_clk -edge_triggered]]
set ring_flops [llength [all_registers -clock ring_clk -edge_triggered]]
set max_length [expr {max(($core_flops + 1) / 2, $ring_flops)}]
puts "scan: $core_flops core_clk flops, $ring_flops ring_clk flops, chains of at most $max_length"

# Free the top's scan outputs from the last partition
#
# The RTL runs scan_in through the four partitions to scan_out. The top's own
# chains go behind them, so that every partition input stays as the RTL has
# it: they start on temporary ports, which are joined to the last partition's
# scan outputs below, and end on temporary ports that scan_out takes over.
set last_partition [$block findInst u_regen3]
set in_port scan_in
set out_port scan_out
set partition_out {}
if {$last_partition ne "NULL"} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set net [[$last_partition findITerm "scan_out\[$bit\]"] getNet]
    if {$bterm eq "NULL" || $net eq "NULL" || [$bterm getNet] ne $net} {
      puts "Error: scan_out\[$bit\] is not driven by [$last_partition getName]"
      exit 1
    }
    $bterm disconnect
    $net rename "scan_link\[$bit\]"
    lappend partition_out $net
  }
  set in_port scan_top_in
  set out_port scan_top_out
}

# Stitch two core chains and one ring chain by location
set_dft_config -clock_mixing no_mix -max_length $max_length \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "$in_port\[{}\]" \
  -scan_out_name_pattern "$out_port\[{}\]"
report_dft_plan
execute_dft_plan

# Find the ring chain
set ring_registers {}
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  lappend ring_registers [[sta::sta_to_db_inst $cell] getName]
}
set ring_chain -1
for {set bit 0} {$bit < 3} {incr bit} {
  set net [[$block findBTerm "$in_port\[$bit\]"] getNet]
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

# Move the ring chain to bit 2
#
# The stitcher numbers chains in its own order, while bit 2 of scan_in and
# scan_out is the ring_clk chain at both levels.
proc swap_ports { first second } {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  if {[$first_net getName] eq [$first getName] && [$second_net getName] eq [$second getName]} {
    $first_net rename "[$first getName].swap"
    $second_net rename [$first getName]
    $first_net rename [$second getName]
  }
}
if {$ring_chain != 2} {
  foreach port [list $in_port $out_port] {
    set moved [$block findBTerm "$port\[$ring_chain\]"]
    set last [$block findBTerm "$port\[2\]"]
    if {$moved ne "NULL" && $last ne "NULL"} {
      swap_ports $moved $last
    }
  }
  puts "scan: ring_clk chain moved from bit $ring_chain to bit 2"
}

# Keep chain ends off synchronizer first stages
#
# A chain that ends on a synchronizer's first stage breaks the crossing rules,
# and the stitcher orders flops by location alone, so where that happens the
# last two flops of the chain change places.
proc chain_flops { net } {
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops [$iterm getInst]
        set next [[[$iterm getInst] findITerm Q] getNet]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    set net $next
  }
}
for {set bit 0} {$bit < 3} {incr bit} {
  set flops [chain_flops [[$block findBTerm "$in_port\[$bit\]"] getNet]]
  set last [lindex $flops end]
  if {[llength $flops] < 2 || ![regexp {(^|[.])meta[$]} [$last getName]]} {
    continue
  }
  set previous [lindex $flops end-1]
  set into_previous [[$previous findITerm SCD] getNet]
  set previous_out [[$previous findITerm Q] getNet]
  set last_out [[$last findITerm Q] getNet]
  [$last findITerm SCD] disconnect
  [$previous findITerm SCD] disconnect
  [$last findITerm SCD] connect $into_previous
  [$previous findITerm SCD] connect $last_out
  foreach bterm [$last_out getBTerms] {
    if {[string match scan_*out* [$bterm getName]]} {
      $bterm disconnect
      $bterm connect $previous_out
    }
  }
  puts "scan: chain $bit now ends on [$previous getName] instead of [$last getName]"
}

# Join the top's chains to the last partition
#
# The stitcher reuses a port already on the last flop's net instead of making
# scan_top_out, so each chain is traced to its last flop here.
proc chain_end { net } {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}
if {$last_partition ne "NULL"} {
  # The stitcher's chain records start on the temporary ports, which a DEF
  # could then no longer write, so each record starts on the partition pin.
  # Tcl cannot read a record's ends; the records come in the stitcher's port
  # order, from before the ring chain moved to bit 2.
  set chains [[$block getDft] getScanChains]
  if {[llength $chains] != 3} {
    puts "Error: [llength $chains] chain records, 3 expected"
    exit 1
  }
  set record 0
  foreach chain $chains {
    set bit $record
    if {$record == $ring_chain} {
      set bit 2
    } elseif {$record == 2} {
      set bit $ring_chain
    }
    $chain setScanIn [$last_partition findITerm "scan_out\[$bit\]"]
    $chain setScanOut [$block findBTerm "scan_out\[$bit\]"]
    incr record
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    set start_port [$block findBTerm "$in_port\[$bit\]"]
    set start_net [$start_port getNet]
    set net [lindex $partition_out $bit]
    foreach iterm [$start_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbBTerm_destroy $start_port
    odb::dbNet_destroy $start_net
    set end [chain_end $net]
    foreach bterm [$end getBTerms] {
      if {[string match scan_top_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
      }
    }
    [$block findBTerm "scan_out\[$bit\]"] connect $end
    puts "scan: chain $bit runs from [$last_partition getName] to [$end getName] and scan_out\[$bit\]"
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_top_* [$bterm getName]]} {
      puts "Error: temporary scan port [$bterm getName] is left"
      exit 1
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_top_* [$net getName]]} {
      if {[llength [$net getITerms]] > 0} {
        puts "Error: temporary scan net [$net getName] still connects cells"
        exit 1
      }
      odb::dbNet_destroy $net
    }
  }
}
