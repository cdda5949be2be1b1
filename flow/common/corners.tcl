# Slow and fast corners in one session, for repair after the tree

# The files are named one by one, because SIMPLE_RVT_FF_nldm_211120 is a link
# to the 250407 release and a glob reads that library twice.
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

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $title $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
