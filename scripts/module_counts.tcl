# Cells and flops by module from Yosys's stat report of a hierarchical synthesis (tclsh)

lassign $argv design hierarchical_report canonical_rtlil flat_report blocks

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc kind {cell} {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    return flops
  } elseif {[string match ICG* $cell]} {
    return clock_gates
  } elseif {[regexp {^(DHL|DLL)} $cell]} {
    return latches
  }
  return logic
}

# Stat report: per module its own cells by type and its submodules, and the
# hierarchy's total. Every line must be one that we know.
proc read_stat {report blocks} {
  if {![file readable $report]} {
    fail "no stat report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel

  set categories {wires {wire bits} {public wires} {public wire bits} ports {port bits} memories
    {memory bits} processes cells submodules}
  set modules [dict create]
  set section ""
  set number 0
  foreach line $lines {
    incr number
    set where "$report:$number"
    if {[regexp {^\s*$} $line]
        || [regexp {^Found gzip magic in file `[^']+', decompressing using zlib\.$} $line]
        || [regexp {^\d+\. Printing statistics\.$} $line]
        || [regexp {^\s+\|\s+\+-(Local Area, excluding|Area including) submodules\.$} $line]
        || [regexp {^\s+\|\s+\|\s*$} $line]
        || [regexp {^\s+of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$} $line]} {
      continue
    }
    if {[regexp {^=== (.+) ===$} $line -> name]} {
      if {$name eq "design hierarchy"} {
        set section hierarchy
        set hierarchy_part tree
        set tree_top ""
      } else {
        if {[dict exists $modules $name]} {
          fail "$where: module $name reported twice"
        }
        set section $name
        dict set modules $name [dict create cells {} blocks 0 submodules {} rows {} listing cells]
      }
      continue
    }
    if {$section eq ""} {
      fail "$where: line before the first module: $line"
    }
    if {[regexp {^\s+\+-+(Local Count, excluding|Count including) submodules\.$} $line]} {
      if {$section eq "hierarchy" && $tree_top ne ""} {
        set hierarchy_part total
        set listing cells
      }
      continue
    }
    if {[regexp {^\s+Chip area for (top )?module '\\(.+)': [0-9.]+$} $line -> top name]} {
      if {($top eq "" && $name ne $section) || ($top ne "" && $section ne "hierarchy")} {
        fail "$where: chip area of $name in section $section"
      }
      continue
    }
    if {[regexp {^\s+Area for cell type \\(\S+) is unknown!$} $line -> cell]} {
      if {$cell ni $blocks} {
        fail "$where: cell type $cell without area"
      }
      continue
    }

    # Design hierarchy: the tree, then the totals
    if {$section eq "hierarchy" && $hierarchy_part eq "tree"} {
      if {![regexp {^\s+(\d+)\s+\S+ (\s*)(\S+)$} $line -> count indent name]} {
        fail "$where: not understood: $line"
      }
      if {$tree_top eq ""} {
        set tree_top $name
        set tree_cells $count
      }
      continue
    }
    if {![regexp {^\s+(\d+|-)\s+\S+ (.*)$} $line -> count tail]} {
      fail "$where: not understood: $line"
    }
    if {$tail in $categories} {
      if {$section eq "hierarchy"} {
        dict set hierarchy_rows $tail $count
        if {$tail eq "submodules"} {
          set listing submodules
        }
      } else {
        dict set modules $section rows $tail $count
        if {$tail eq "submodules"} {
          dict set modules $section listing submodules
        }
      }
      continue
    }
    if {![regexp {^  (\S+)$} $tail -> name] || ![string is integer -strict $count]} {
      fail "$where: not understood: $line"
    }
    if {$section eq "hierarchy"} {
      if {$listing eq "cells" && [regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
        dict incr hierarchy_cells $name $count
      } elseif {$listing eq "cells" && $name in $blocks} {
        dict incr hierarchy_blocks $name $count
      } elseif {$listing ne "submodules"} {
        fail "$where: unknown cell type $name"
      }
      continue
    }
    if {[dict get $modules $section listing] eq "submodules"} {
      dict set modules $section submodules $name $count
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
      dict set modules $section cells $name $count
    } elseif {$name in $blocks} {
      dict set modules $section blocks [expr {[dict get $modules $section blocks] + $count}]
    } else {
      fail "$where: unknown cell type $name in $section"
    }
  }
  if {![dict size $modules]} {
    fail "no module in $report"
  }
  set result [dict create modules $modules]
  if {[info exists tree_top]} {
    if {$tree_top eq "" || ![info exists hierarchy_rows] || ![dict exists $hierarchy_rows cells]} {
      fail "$report: design hierarchy without its totals"
    }
    dict set result top $tree_top
    dict set result tree_cells $tree_cells
    dict set result total_cells [dict get $hierarchy_rows cells]
    dict set result total_by_type [expr {[info exists hierarchy_cells] ? $hierarchy_cells : {}}]
  }
  return $result
}

# Cells of a module by kind, and the rows its listing must add up to
proc module_figures {module} {
  set figures [dict create cells 0 flops 0 clock_gates 0 latches 0]
  dict for {cell count} [dict get $module cells] {
    dict incr figures cells $count
    set type [kind $cell]
    if {$type ne "logic"} {
      dict incr figures $type $count
    }
  }
  set listed [expr {[dict get $figures cells] + [dict get $module blocks]}]
  return [list $figures $listed]
}

# Hierarchical run
set stat [read_stat $hierarchical_report $blocks]
set modules [dict get $stat modules]
if {![dict exists $stat top] || [dict get $stat top] ne $design} {
  fail "$hierarchical_report: no design hierarchy with top $design"
}

dict for {name module} $modules {
  lassign [module_figures $module] figures listed
  if {![dict exists $module rows cells] || [dict get $module rows cells] != $listed} {
    fail "$hierarchical_report: module $name lists $listed cells against its cells row"
  }
  set submodule_count 0
  dict for {child count} [dict get $module submodules] {
    if {![dict exists $modules $child]} {
      fail "$hierarchical_report: submodule $child of $name has no report"
    }
    incr submodule_count $count
  }
  if {$submodule_count && [dict get $module rows submodules] != $submodule_count} {
    fail "$hierarchical_report: module $name lists $submodule_count submodules against its submodules row"
  }
}

# Every module of the design must carry keep_hierarchy into synthesis. One that
# is missing from the report was then removed, not flattened.
if {![file readable $canonical_rtlil]} {
  fail "no canonical RTLIL $canonical_rtlil"
}
set channel [open $canonical_rtlil]
set design_modules {}
set attributes {}
while {[gets $channel line] >= 0} {
  if {[regexp {^attribute \\(\S+)} $line -> attribute]} {
    lappend attributes $attribute
  } elseif {[regexp {^module \\(\S+)$} $line -> name]} {
    if {"blackbox" ni $attributes && "liberty_cell" ni $attributes} {
      if {"keep_hierarchy" ni $attributes} {
        fail "$canonical_rtlil: module $name without keep_hierarchy"
      }
      lappend design_modules $name
    }
    set attributes {}
  } elseif {![regexp {^\s} $line]} {
    set attributes {}
  }
}
close $channel
if {$design ni $design_modules} {
  fail "$canonical_rtlil: no module $design"
}
set removed {}
foreach name $design_modules {
  if {![dict exists $modules $name]} {
    lappend removed $name
  }
}
foreach name [dict keys $modules] {
  if {$name ni $design_modules} {
    fail "$hierarchical_report: module $name is not in the design"
  }
}

# Instances of each module, from the top down
set instances [dict create $design 1]
set queue [list $design]
while {[llength $queue]} {
  set queue [lassign $queue name]
  dict for {child count} [dict get $modules $name submodules] {
    dict incr instances $child [expr {[dict get $instances $name] * $count}]
    lappend queue $child
  }
}
if {[dict size $instances] != [dict size $modules]} {
  fail "$hierarchical_report: [expr {[dict size $modules] - [dict size $instances]}] modules not under $design"
}

# Group the unique modules by the module they were made from
set groups [dict create]
set parents [dict create]
dict for {name module} $modules {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(\$.*)?$} $name -> base]} {
    fail "$hierarchical_report: module name $name not understood"
  }
  lassign [module_figures $module] figures
  set copies [dict get $instances $name]
  for {set copy 0} {$copy < $copies} {incr copy} {
    dict lappend groups $base $figures
  }
  dict for {child count} [dict get $module submodules] {
    regexp {^([A-Za-z_][A-Za-z0-9_]*)} $child -> child_base
    dict incr parents "$child_base $base" [expr {$copies * $count}]
  }
}

set order [list $design]
foreach base [lsort [dict keys $groups]] {
  if {$base ne $design && $base ni {cpe_clock_gate cpe_sync}} {
    lappend order $base
  }
}
foreach base {cpe_sync cpe_clock_gate} {
  if {[dict exists $groups $base]} {
    lappend order $base
  }
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low-$high"}]
}

puts "$design hierarchical synthesis, own cells of each module (its submodules not included)"
puts [format "%-20s %5s | %11s %11s %6s %7s | %7s %6s %6s %7s | %s" module inst \
  cells/inst flops/inst ICG/inst latch/inst cells flops ICG latches "instances in"]
set totals [dict create cells 0 flops 0 clock_gates 0 latches 0]
foreach base $order {
  set copies [dict get $groups $base]
  set row [list $base [llength $copies]]
  foreach key {cells flops clock_gates latches} {
    set values {}
    foreach figures $copies {
      lappend values [dict get $figures $key]
    }
    lappend row [span $values]
    set sum($key) [tcl::mathop::+ {*}$values]
    dict incr totals $key $sum($key)
  }
  set where {}
  dict for {pair count} $parents {
    lassign $pair child parent
    if {$child eq $base} {
      lappend where "$parent $count"
    }
  }
  puts [format "%-20s %5d | %11s %11s %6s %7s | %7d %6d %6d %7d | %s" {*}$row \
    $sum(cells) $sum(flops) $sum(clock_gates) $sum(latches) [expr {[llength $where] ? [join $where {, }] : "-"}]]
}

set blocks_total 0
dict for {name module} $modules {
  incr blocks_total [expr {[dict get $instances $name] * [dict get $module blocks]}]
}
if {[dict get $stat total_cells] != [dict get $totals cells] + $blocks_total
    || [dict get $stat tree_cells] != [dict get $stat total_cells]} {
  fail "$hierarchical_report: design hierarchy counts [dict get $stat total_cells] cells, the modules add up to [dict get $totals cells] and $blocks_total blocks"
}
lassign [module_figures [dict create cells [dict get $stat total_by_type] blocks 0]] hierarchy_figures
if {$hierarchy_figures ne $totals} {
  fail "$hierarchical_report: design hierarchy's cell types give $hierarchy_figures, the modules $totals"
}
foreach name $removed {
  puts "removed by synthesis: $name"
}
set block_note [expr {$blocks_total ? ", $blocks_total hardened blocks ([join $blocks])" : ""}]
puts [format "%s hierarchical: %d cells, %d flops, %d clock gates, %d latches%s" $design \
  [dict get $totals cells] [dict get $totals flops] [dict get $totals clock_gates] [dict get $totals latches] $block_note]

# Flat run, for comparison
if {$flat_report eq ""} {
  exit 0
}
set flat [read_stat $flat_report $blocks]
set flat_modules [dict get $flat modules]
if {[dict keys $flat_modules] ne [list $design] || [dict size [dict get $flat_modules $design submodules]]} {
  fail "$flat_report: not a flat $design ([dict keys $flat_modules])"
}
set module [dict get $flat_modules $design]
lassign [module_figures $module] figures listed
if {[dict get $module rows cells] != $listed} {
  fail "$flat_report: $listed cells listed against the cells row"
}
puts [format "%s flat: %d cells, %d flops, %d clock gates, %d latches" $design \
  [dict get $figures cells] [dict get $figures flops] [dict get $figures clock_gates] [dict get $figures latches]]
set difference [expr {[dict get $totals cells] - [dict get $figures cells]}]
puts [format "%s hierarchical against flat: %+d cells (%+.1f%%), %+d flops" $design $difference \
  [expr {100.0 * $difference / [dict get $figures cells]}] [expr {[dict get $totals flops] - [dict get $figures flops]}]]
