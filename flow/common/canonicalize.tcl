# Yosys hook after the design is read (SYNTH_CANONICALIZE_TCL)

# Hardened blocks
# The slang frontend leaves the last values of a black box's genvars on its
# instances as parameters, which OpenSTA's netlist reader rejects. The
# blocks have no parameters, so every one is dropped.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach block $::env(SYNTH_BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$block]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $name t:$block
    }
  }
}

# Replicated registers
# Registers are replicated on purpose: one copy of a port register for each
# lane, and a copy of each gate enable beside its group of gates. Yosys would
# merge the copies (same D, same clock) whatever their keep attribute, so we
# split the registers behind keep wires and those in the cone of an ICG
# enable into single bits and mark the bits keep before the generic passes.
yosys proc

# With SYNTH_HIERARCHICAL (scripts/module_counts.sh) every module is kept
# whatever its size, and nothing is flattened. A clock gate's enable then
# enters through the enable port of a cpe_clock_gate instance, so the cone
# starts there too, and it stops at the module's own boundary.
if {$::env(SYNTH_HIERARCHICAL)} {
  setattr -mod -set keep_hierarchy 1 {A:blackbox} {A:liberty_cell} %u %n
  select -set enable_cone t:ICG*_ASAP7_75t_* {%ci1:+[ENA]} t:cpe_clock_gate* {%ci1:+[enable]} %u \
    w:* %i %cie* {%ci1:+$dff[Q]}
} else {
  flatten
  select -set enable_cone t:ICG*_ASAP7_75t_* {%ci1:+[ENA]} {%ci*:-$dff[D,CLK]}
}

select -set kept_wires w:* a:keep %i
select -set replicated {@enable_cone} {@kept_wires} {%ci1:+$dff[Q]} %u {t:$dff} %i
select -set replicated_outputs @replicated {%co1:+$dff[Q]} w:* %i
techmap -map +/techmap.v @replicated

select -set kept_registers @replicated_outputs {%ci1:+$_DFF_P_[Q]} {t:$_DFF_P_} %i
setattr -set keep 1 @kept_registers

# The registers now carry keep and take their kept wire's name, so the wires
# need keep no longer. A flop maps to DFFHQN, and where the logic reads QN a
# kept wire would hold an inverter that drives nothing. Without the name, a
# register can take that of a module input it feeds (u_rotator.coef_sin).
yosys rename -wire @kept_registers
setattr -unset keep @kept_wires
