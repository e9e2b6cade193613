# Cell classes for reports and pictures

# The class of an instance. The rules are tried in this order:
#   macro     a block master (tile, SRAM)
#   physical  tap, filler, decap and edge cells, by master type
#   clock     a clock gate (ICG), or any other cell that is not a register
#             and has a pin on a net of signal type CLOCK (tree buffers,
#             delay buffers, CTS dummy loads)
#   hold      hold cells, by name: hold<n> from repair_timing -hold,
#             <stage>_hold_<n> and <stage>_hold_final_<n> from mend_hold,
#             and <port>_bypass_<n> from the shift-mode hold fix of the clock
#             tree stage
#   repair    buffers and clones of the resizer and of the flow's fixes, by
#             name: input<n>, output<n>, wire<n>, place<n>, load_slew<n>,
#             max_cap<n>, max_length<n>, rebuffer<n>, split<n>, clone<n>,
#             fix_<kind>_<n> and eco_split_<n>
#   register  flops and latches, by master name
#   logic     every other cell, tie cells included
proc cell_class {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    return physical
  }
  set register [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master_name]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
      break
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* $master_name] || (!$register && $on_clock)} {
    return clock
  }
  if {[regexp {^([a-z_]+_)?hold(_final)?_?[0-9]+$|_bypass_[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output|wire|place|load_slew|max_cap|max_length|rebuffer|split|clone)[0-9]|^(fix_[a-z]+|eco_split)_[0-9]} $name]} {
    return repair
  }
  if {$register} {
    return register
  }
  return logic
}
