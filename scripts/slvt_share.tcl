# SLVT share of the cells of juliet_cpe with every tile copy (openroad)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

proc open_level {file name} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$file can't be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $name} {
    fail "$file holds no $name"
  }
  return [$chip getBlock]
}

# Cells by Vt flavour, from the master's suffix (_L, _R, _SL). Taps, fillers
# and decaps (LEF classes CORE WELLTAP and CORE SPACER) are left out, and
# hardened blocks are counted apart.
proc count_cells {block} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    switch -regexp -- $name {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      default { fail "[$inst getName] is a $name, which has no ASAP7 flavour" }
    }
  }
  return [list $counts $blocks]
}

proc describe {title counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  puts [format "%-28s %8d cells: LVT %d, RVT %d, SLVT %d, SLVT %.1f%%" $title $total \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $share]
  return $share
}

set limit [setting SLVT_LIMIT_PCT 28]
if {![string is double -strict $limit] || $limit > 28} {
  fail "SLVT_LIMIT_PCT = $limit would relax the specification's limit of 28%"
}
set tile_block [open_level [setting TILE_ODB build/cpe_tile/6_final.odb] cpe_tile]
set top_block [open_level [setting TOP_ODB build/juliet_cpe/6_final.odb] juliet_cpe]

lassign [count_cells $tile_block] tile_counts tile_blocks
lassign [count_cells $top_block] top_counts top_blocks
if {[dict size $tile_blocks]} {
  fail "the tile holds blocks: $tile_blocks"
}

# The top carries two scan chains for each tile and three of its own
set chains [llength [lsearch -all -regexp [lmap bterm [$top_block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set tile_count [expr {($chains - 3) / 2}]
set copies [expr {[dict exists $top_blocks cpe_tile] ? [dict get $top_blocks cpe_tile] : 0}]
if {$tile_count < 1 || $copies != $tile_count || [dict size $top_blocks] != 1} {
  fail "the top holds $copies copies of cpe_tile (blocks: $top_blocks), and its $chains scan chains call for $tile_count"
}

set whole [dict map {flavour count} $top_counts {
  expr {$count + $copies * [dict get $tile_counts $flavour]}
}]

puts "Standard cells without taps, fillers and decaps"
set tile_share [describe "cpe_tile" $tile_counts]
set top_share [describe "juliet_cpe, own cells" $top_counts]
set share [describe "juliet_cpe with $copies tiles" $whole]
puts "FIGURE slvt_share_tile_pct [format %.1f $tile_share]"
puts "FIGURE slvt_share_top_pct [format %.1f $top_share]"
puts "FIGURE slvt_share_pct [format %.1f $share]"

if {$share > $limit} {
  puts [format "FAIL slvt_share %.1f%% (at most %s%%)" $share $limit]
  exit 1
}
puts [format "PASS slvt_share %.1f%% (at most %s%%)" $share $limit]
exit 0
