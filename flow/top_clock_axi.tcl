# axi_clk against the core flops that it exchanges data with (review finding R13), shared by the tree stage
# (flow/top_clock_branch.tcl) and the balance after the first global route (flow/top_clock_rebalance.tcl).
# Both delay the whole axi_clk tree by a chain of delay buffers behind the axi_clk port.

# The core_clk flops' clock pins, of those given, whose flops launch to or capture from axi_clk
proc axi_partner_pins {flop_pins} {
  set partners {}
  foreach {from to} [list axi_clk $::clock_port $::clock_port axi_clk] {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {$to eq $::clock_port} {
        set pin [$end pin]
      } else {
        set pin [[[$end path] start_path] pin]
      }
      dict set partners [get_full_name [$pin instance]] 1
    }
  }
  set partner_pins [lmap pin $flop_pins {
    if {![dict exists $partners [get_full_name [$pin instance]]]} continue
    set pin
  }]
  if {![llength $partner_pins]} {
    utl::error FLW 96 "no core_clk flop exchanges data with axi_clk"
  }
  return $partner_pins
}

# The delay buffers behind the axi_clk port, nearest the port first: each the one load of the net before it
proc axi_root_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm axi_clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_delay_buffer_* [$inst getName]] || [[[lindex $loads 0] getMTerm] getName] ne "A"} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Takes the chain's first buffer out: its loads move to the port's net.
proc axi_chain_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
