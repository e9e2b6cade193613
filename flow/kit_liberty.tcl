# Kit cell libraries for timing sessions

# Give the kit's cell libraries of one corner, with the sequential ones as
# run-time copies in copy_dir. The clock gates' clock arcs carry a when
# condition on ENA and SE, and OpenSTA passes no edge through such an arc
# while SE is held at 1. In shift mode every register behind a clock gate
# would then go untimed, so the copies drop the condition from the timing
# arcs and keep it on the power tables.
proc kit_liberty {corner copy_dir} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  file mkdir $copy_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    set source $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $source]
    set lines [split [read $channel] "\n"]
    close $channel
    set group ""
    set dropped 0
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*(\w+)\s*\(\s*\)\s*\{} $line -> opened]} {
        set group $opened
      }
      if {$group eq "timing" && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
        incr dropped
        lappend kept ""
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "kit liberty: no clock gate arc with a when condition in $source"
    }
    set copy $copy_dir/[file tail $source]
    set channel [open $copy.[pid].new w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    file rename -force $copy.[pid].new $copy
    lappend files $copy
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "kit liberty: missing $file"
    }
  }
  return $files
}
