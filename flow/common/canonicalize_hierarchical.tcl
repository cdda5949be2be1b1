# Yosys hook after the design is read, for synthesis that keeps the hierarchy
# (SYNTH_CANONICALIZE_TCL of scripts/module_counts.sh)

# The same steps as canonicalize.tcl without its flatten. A clock gate's enable
# then enters through the enable port of a cpe_clock_gate instance, so the
# cone starts there too, and it stops at the module's own boundary.

# Every module is kept whatever its size
setattr -mod -set keep_hierarchy 1 {A:blackbox} {A:liberty_cell} %u %n

# Hardened blocks
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach block $::env(SYNTH_BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$block]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $name t:$block
    }
  }
}

# Replicated registers
yosys proc

select -set enable_cone t:ICG*_ASAP7_75t_* {%ci1:+[ENA]} t:cpe_clock_gate* {%ci1:+[enable]} %u w:* %i %cie*
select -set kept_wires w:* a:keep %i
select -set replicated {@enable_cone} {@kept_wires} %u {%ci1:+$dff[Q]} {t:$dff} %i
select -set replicated_outputs @replicated {%co1:+$dff[Q]} w:* %i
techmap -map +/techmap.v @replicated

select -set kept_registers @replicated_outputs {%ci1:+$_DFF_P_[Q]} {t:$_DFF_P_} %i
setattr -set keep 1 @kept_registers

yosys rename -wire @kept_registers
setattr -unset keep @kept_wires
