# Slow and fast corners with clock gates that OpenSTA times

# The platform's clock gates make their CLK to GCLK arcs conditional on
# "(ENA) + (!ENA * SE)". OpenSTA then passes no edge through a gate whose SE
# is held at 1 (shift mode), and with SE free it drops the gate's delay from
# the registers behind it. Stages that time gated registers read copies of
# the sequential libraries without that condition, written under build/cells.
proc timed_sequential_liberty {vt corner} {
  global platform_dir
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $platform_dir/lib/NLDM/$name]
  set text [read $channel]
  close $channel
  set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$removed != 40} {
    error "$name: $removed conditional clock gate arcs, 40 expected"
  }
  # Sessions that run side by side write the same copy, so each writes its
  # own file and renames it into place, and none reads a half-written one.
  set path build/cells/liberty/$name
  file mkdir [file dirname $path]
  set channel [open $path.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.[pid] $path
  return $path
}

proc read_timed_corner_libraries {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner slow $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib.gz
      read_liberty -corner fast $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_${release}.lib.gz
    }
    read_liberty -corner slow [timed_sequential_liberty $vt SS]
    read_liberty -corner fast [timed_sequential_liberty $vt FF]
  }
}

# One corner (SS, TT or FF), for checks that follow sign-off a corner a session
proc read_timed_libraries {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
    }
    read_liberty [timed_sequential_liberty $vt $corner]
  }
}
