# cpe_tile clock tree and post-tree repair at SS and FF

source flow/common/stage.tcl

# Slow and fast corners
# The files are named one by one, because SIMPLE_RVT_FF_nldm_211120 is a link
# to the 250407 release and a glob reads that library twice. Its XOR, XNOR and
# HA arcs differ from the SS release (STA-1111 warnings).
proc read_corner_libraries {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner slow $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib.gz
      read_liberty -corner fast $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_${release}.lib.gz
    }
    read_liberty -corner slow $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty -corner fast $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  }
}

read_db build/cpe_tile/4_place.odb
read_corner_libraries
read_sdc constraints/cpe_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform estimates clock wires at 51 ohm/um, well above the M4 and M5
# that the tree is routed on.
set_wire_rc -clock -layer M5

# Clock gates keep the drive chosen in RTL. ICG* is dont-use, so neither the
# tree builder nor repair resizes them, and the check below holds that.
set block [ord::get_db_block]
proc gate_drives {block} {
  set drives {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set drives [$inst getName] $master
    }
  }
  return $drives
}
set gates_before [gate_drives $block]

# Port registers
# The registers behind the data pins clock the crossings with the top, so they
# come off the stock tree onto a net of their own and get a branch that is
# built below. Scan ports are left out, since shift runs at 100 MHz.
proc port_registers {net direction} {
  set found {}
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend work [[$inst findITerm Y] getNet]
        }
      } elseif {$direction eq "back" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend work [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}
set clock_net [[$block findBTerm core_clk] getNet]
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name eq "core_clk" || [string match scan* $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach inst [port_registers [$bterm getNet] $direction] {
    dict set port_registers $inst 1
  }
}
# A clock gate that clocks nothing but port registers (the out_wsum
# registers' gate) moves to the branch with them and serves as one of its
# leaves.
set port_net [odb::dbNet_create $block core_clk_port]
$port_net setSigType CLOCK
set port_sinks {}
set port_gates {}
set port_gated 0
foreach inst [dict keys $port_registers] {
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq $clock_net} {
    $pin disconnect
    $pin connect $port_net
    lappend port_sinks $pin
    continue
  }
  set gate NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  set only_ports [expr {$gate ne "NULL" && [[$gate findITerm CLK] getNet] eq $clock_net}]
  if {$only_ports} {
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $port_registers [$iterm getInst]]} {
        set only_ports 0
      }
    }
  }
  if {$only_ports && $gate ni $port_gates} {
    lappend port_gates $gate
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $port_net
  } elseif {!$only_ports} {
    incr port_gated
  }
}
puts "port registers: [llength $port_sinks] on the port branch, [llength $port_gates] clock gates of port registers\
  on it, $port_gated port registers left behind other gates"
if {[llength $port_sinks] < 100} {
  error "only [llength $port_sinks] port registers found"
}

# Clock tree through the gates
# Dummy loads are left out, because with the fast corner loaded the builder
# finds no physical master for its dummy inverter (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

set_placement_padding -global -left 0 -right 0
detailed_placement

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $title $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Port budgets now count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/cpe_tile_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port branch
# The port registers lie along the pin edge and in two groups further in,
# so the branch is a binary tree that halves its registers at the median of
# the longer side until a leaf drives at most 20, with every buffer at the
# centroid of the registers below it. A chain from a root beside the clock
# pin feeds the tree. Placing each node half way between its children
# instead spread the leaves 17 ps on a trial, against 9 ps here before the
# leaves are sized.
proc add_clock_buffer {block name master input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  return $inst
}
# Nets take the name of their driver with _net, since Verilog holds nets
# and instances in one name space.
proc clock_net {block name} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
proc port_tree {block sinks name} {
  set net [clock_net $block $name]
  if {[llength $sinks] <= 20} {
    set x 0
    set y 0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $net
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
  } else {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first [port_tree $block [lrange $sorted 0 [expr {$half - 1}]] ${name}_0]
    set second [port_tree $block [lrange $sorted $half end] ${name}_1]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach child [list $first $second] {
      [$child findITerm A] connect $net
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return $inst
}
set sinks [lmap pin $port_sinks {list $pin {*}[[$pin getInst] getLocation]}]
set tree [port_tree $block $sinks port_clock_tree]

# Each gate hangs from the nearest node that drives leaves, since a gate
# and its unbuffered registers take about as long as a leaf and its
# registers (17 ps longer on the first trial). It moves up the tree, about
# 35 ps a level, only if it is later than that.
set parents {}
foreach inst [$block getInsts] {
  if {![string match port_clock_tree* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set driver [net_driver [[$inst findITerm A] getNet]]
      dict set parents [$driver getName] $driver
      break
    }
  }
}
foreach gate $port_gates {
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set distance 1e12
  dict for {name parent} $parents {
    lassign [$parent getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) < $distance} {
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      set nearest $parent
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$nearest findITerm Y] getNet]
}
odb::dbNet_destroy $port_net
set feed_net [clock_net $block port_clock_feed]
[$tree findITerm A] connect $feed_net
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [$clock_box xMin]
set root_y [expr {min(max([$clock_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 1000)}]
set port_root [add_clock_buffer $block port_clock_root BUFx12_ASAP7_75t_L $clock_net $feed_net $root_x $root_y]
detailed_placement

set port_insts {}
foreach sink $port_sinks {
  dict set port_insts [$sink getInst] 1
}
foreach gate $port_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set port_insts [$iterm getInst] 1
    }
  }
}
set port_pins {}
set core_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[dict exists $port_insts $inst]} {
    lappend port_pins $pin
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend core_pins $pin
  }
}
if {[llength $port_pins] != [dict size $port_insts]} {
  error "found [llength $port_pins] of [dict size $port_insts] port register clock pins"
}
proc arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc group_mean {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  return [lindex [arrivals $pins] 0]
}
set leaf_pins {}
foreach inst [$block getInsts] {
  if {[string match port_clock_tree* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $port_gates
          && [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaf_pins [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
}

# Gates
# A gate and its unbuffered registers take longer than a leaf and its
# registers. Each gate tries its node and the two nodes above it, straight
# or through one buffer of each size, and keeps the choice that brings its
# registers nearest the leaves' mean.
foreach gate $port_gates {
  set clock_pin [$gate findITerm CLK]
  set nodes [list [net_driver [$clock_pin getNet]]]
  foreach level {1 2} {
    set above [net_driver [[[lindex $nodes end] findITerm A] getNet]]
    if {![string match port_clock_tree* [$above getName]]} break
    lappend nodes $above
  }
  lassign [$gate getLocation] gate_x gate_y
  set feed_name port_clock_gate_[lsearch $port_gates $gate]
  set feed [clock_net $block $feed_name]
  set feed_buffer [add_clock_buffer $block $feed_name BUFx2_ASAP7_75t_L [[[lindex $nodes 0] findITerm Y] getNet] \
    $feed $gate_x $gate_y]
  set best ""
  set best_error 1e9
  foreach node $nodes {
    set node_net [[$node findITerm Y] getNet]
    [$feed_buffer findITerm A] disconnect
    [$feed_buffer findITerm A] connect $node_net
    foreach choice {direct BUFx2 BUFx3 BUFx4 BUFx8 BUFx12} {
      $clock_pin disconnect
      if {$choice eq "direct"} {
        $clock_pin connect $node_net
      } else {
        $feed_buffer swapMaster [[ord::get_db] findMaster ${choice}_ASAP7_75t_L]
        $clock_pin connect $feed
      }
      estimate_parasitics -placement
      set error [expr {[group_mean $gate] - [lindex [arrivals $leaf_pins] 0]}]
      puts [format "port branch: %s from %s %s, %+.1f ps against the leaves" \
        [$gate getName] [$node getName] $choice $error]
      if {abs($error) < abs($best_error)} {
        set best [list $node $choice]
        set best_error $error
      }
    }
  }
  lassign $best node choice
  $clock_pin disconnect
  [$feed_buffer findITerm A] disconnect
  if {$choice eq "direct"} {
    $clock_pin connect [[$node findITerm Y] getNet]
    odb::dbInst_destroy $feed_buffer
    odb::dbNet_destroy $feed
  } else {
    [$feed_buffer findITerm A] connect [[$node findITerm Y] getNet]
    $feed_buffer swapMaster [[ord::get_db] findMaster ${choice}_ASAP7_75t_L]
    $clock_pin connect $feed
  }
  puts [format "port branch: %s from %s %s" [$gate getName] [$node getName] $choice]
}

# Leaf sizes
# Each leaf in turn takes the drive that brings its registers' mean nearest
# the target, the gates' registers or else the leaves' median. A swap keeps
# the wires, so only the timing is updated. Two passes, since a leaf's input
# loads its parent. A step-by-step search had diverged on a trial, because
# the f variants make the delay against size uneven.
set leaves {}
foreach pin $leaf_pins {
  dict lappend leaves [net_driver [[sta::sta_to_db_pin $pin] getNet]] $pin
}
estimate_parasitics -placement
if {[llength $port_gates] > 0} {
  set target [tcl::mathfunc::max {*}[lmap gate $port_gates {group_mean $gate}]]
} else {
  set means [lsort -real [lmap {inst pins} $leaves {lindex [arrivals $pins] 0}]]
  set target [lindex $means [expr {[llength $means] / 2}]]
}
set drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {inst pins} $leaves {
    set best ""
    set best_error 1e9
    foreach drive $drives {
      $inst swapMaster [[ord::get_db] findMaster ${drive}_ASAP7_75t_L]
      set error [expr {abs([lindex [arrivals $pins] 0] - $target)}]
      if {$error < $best_error} {
        set best $drive
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_L]
  }
  set means [lmap {inst pins} $leaves {lindex [arrivals $pins] 0}]
  puts [format "port branch leaves %.1f to %.1f ps against %.1f ps, pass %d" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $pass]
}

# Delay buffers add about 34 ps each. The chain stops while the branch is
# still up to 20 ps early, rather than late, to keep hold buffers off the
# inputs. Sizing the root is no finer a step, since its input loads the
# clock port and moves the core's tree with it.
set delay_buffers 0
while {1} {
  estimate_parasitics -placement
  lassign [arrivals $core_pins] core_mean core_low core_high
  lassign [arrivals $port_pins] port_mean port_low port_high
  puts [format "port branch %.1f ps (%.1f to %.1f), core registers %.1f ps (%.1f to %.1f), %d delay buffers" \
    $port_mean $port_low $port_high $core_mean $core_low $core_high $delay_buffers]
  if {$core_mean - $port_mean <= 20.0 || $delay_buffers >= 16} {
    break
  }
  set tree_input [$tree findITerm A]
  set feed [$tree_input getNet]
  set net [clock_net $block port_clock_delay_$delay_buffers]
  $tree_input disconnect
  $tree_input connect $net
  add_clock_buffer $block port_clock_delay_$delay_buffers BUFx4_ASAP7_75t_L $feed $net $root_x $root_y
  incr delay_buffers
  detailed_placement
}
if {$core_mean - $port_mean > 20.0 || $port_mean - $core_mean > 14.0 || $port_high - $port_low > 10.0} {
  error [format "port branch at %.1f ps with a spread of %.1f ps against the core's %.1f ps" \
    $port_mean [expr {$port_high - $port_low}] $core_mean]
}

# The branch's nets are held against repair
foreach net [$block getNets] {
  if {[string match port_clock_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

report_corners "Clock tree"

# Repair at both corners. The hold margin covers the block's hold loss when
# timed flat with the top.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

if {[gate_drives $block] ne $gates_before} {
  error "a clock gate was resized or removed"
}
puts "Clock gates: [dict size $gates_before], drives unchanged"

global_connect

# reports
estimate_parasitics -placement
file mkdir build/cpe_tile/reports
report_corners "Clock tree after repair"
report_clock_skew
report_clock_min_period
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/cpe_tile/reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/cpe_tile/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/cpe_tile/reports/5_cts_electrical.rpt

save_stage build/cpe_tile/5_cts.odb
