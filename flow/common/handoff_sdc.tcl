source flow/common/stage.tcl
source flow/$::env(HANDOFF_DESIGN)/setup.tcl

set view_name $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set work $::env(HANDOFF_WORK)
set views $::env(HANDOFF_OUT)
# A revision of the design is read from its own build folder.
if {[info exists ::env(HANDOFF_BUILD)]} {
  set build $::env(HANDOFF_BUILD)
}
set sdc_file constraints/$design.$mode.sdc
file mkdir $work $views

# SPEED GRADE
# The hand-off is read without the flow's environment, so the grade's period is written in as a number.
set period $::env(CORE_PERIOD)
if {![string is digit -strict $period] || $period == 0} {
  error "handoff: CORE_PERIOD '$period' is no period in ps"
}

# ROUTED LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}
if {$design eq "gongga_mcl"} {
  read_lef $slice_lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [liberty_files [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $library
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/lib/NLDM/$master.lib
  }
  if {$design eq "gongga_mcl"} {
    read_liberty -corner $corner [dict get $slice_libs $corner]
  }
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# CONSTRAINTS
# The flow's stages free scan_en once the constraints are read. Here it stays as the mode sets it, as in sign-off.
set ::clock_tree_built 1
with_output_to_variable messages { source $::sdc_file }
puts -nonewline $messages
if {[regexp {STA-0366|not found} $messages]} {
  error "handoff: a name in $sdc_file matches nothing"
}
set_propagated_clock [all_clocks]

# MEAN ARRIVALS
set constraints [open $sdc_file]
set lines [split [read -nonewline $constraints] \n]
close $constraints

set clocks [lsort -unique [regexp -all -inline {\[at_mean_arrival\s+[^\s\]]+\s*\]} [join $lines \n]]]
set clocks [lsort -unique [lmap call $clocks { lindex [string trim $call {[]}] 1 }]]
if {![llength $clocks]} {
  error "handoff: $sdc_file calls no at_mean_arrival"
}
set pins {}
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "handoff: at_mean_arrival $clock gave '$words', with no register clock pin"
  }
  set name [get_full_name [lindex $words 3]]
  if {[get_full_name [get_pins $name]] ne $name} {
    error "handoff: the name $name does not find its own pin"
  }
  dict set pins $clock $name
  puts "handoff: $mode at [join $corners " and "], at_mean_arrival $clock gives $name"
}

# One corner alone only records its pins, for the note in the hand-off file.
if {[llength $corners] == 1} {
  set out [open $work/$view_name.$mode.$corners.pins w]
  dict for {clock name} $pins {
    puts $out [list $clock $name]
  }
  close $out
  exit
}

set alone {}
foreach corner $corners {
  set record $work/$view_name.$mode.$corner.pins
  if {![file exists $record] || [file mtime $record] < [file mtime $build/6_final.odb]} {
    error "handoff: no pins of the $corner corner alone from this layout in $record"
  }
  set in [open $record]
  foreach line [split [read -nonewline $in] \n] {
    dict set alone [lindex $line 0] $corner [lindex $line 1]
  }
  close $in
}

# HAND-OFF SDC
# The helper's source line and every at_mean_arrival go, and each call's result is written into the commands
# that use it. The slice leaves the driving cells to the top, as its timing views do.
proc words_of {clock} {
  return "-clock $clock -reference_pin \[get_pins {[dict get $::pins $clock]}\]"
}

proc replacement_of {clock} {
  string map {\\ \\\\ & \\&} [words_of $clock]
}

proc comment_lines {text} {
  set lines {}
  set line "#"
  foreach word [split $text] {
    if {$word eq ""} continue
    if {[string length "$line $word"] > 112} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

proc note_of {variable clock} {
  set name [dict get $::pins $clock]
  set means [lmap corner $::corners { format %.1f [mean_clock_arrival $clock $corner] }]
  set text "\$$variable, from \[at_mean_arrival $clock\], is written out as -clock $clock with -reference_pin\
    $name, the register clock pin nearest the mean arrival of $clock at the [join $::corners " and "] corners\
    together ([join $means " and "] ps) on the routed layout with its parasitics and clocks propagated."
  set others [lmap corner $::corners {
    set own [dict get $::alone $clock $corner]
    if {$own eq $name} continue
    string cat "$corner " $own
  }]
  if {[llength $others]} {
    append text " Each corner alone picks another: [join $others {, }]."
  } else {
    append text " Each corner alone picks the same pin."
  }
  return [comment_lines $text]
}

set dropped [expr {$design eq "mcl_slice" ? "set_driving_cell" : ""}]
set variables {}
set kept {}
set period_reads 0
foreach line $lines {
  incr period_reads [regsub -all {\$::env\(CORE_PERIOD\)} $line $period line]
  set command [string trim $line]
  if {[regexp {^source\s+(\S+)$} $command -> helper]} {
    set file [open $helper]
    set body [read $file]
    close $file
    if {![regexp {proc at_mean_arrival } $body]} {
      error "handoff: $sdc_file sources $helper, which the hand-off cannot carry"
    }
    continue
  }
  if {$dropped ne "" && [string match "$dropped *" $command]} {
    if {[string index $command end] eq "\\"} {
      error "handoff: $dropped runs on past its line in $sdc_file"
    }
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\s*\]$} $command -> variable clock]} {
    dict set variables $variable $clock
    lappend kept {*}[note_of $variable $clock]
    continue
  }
  dict for {variable clock} $variables {
    regsub -all [format {\{\*\}\$(\{%1$s\}|%1$s\M)} $variable] $line [replacement_of $clock] line
  }
  foreach clock $clocks {
    regsub -all [format {\{\*\}\[at_mean_arrival\s+%s\s*\]} $clock] $line [replacement_of $clock] line
  }
  lappend kept $line
}

set code [join [lmap line $kept { if {[string match #* [string trim $line]]} continue; set line }] \n]
if {[regexp {at_mean_arrival|mean_clock_arrival|(^|[\n;\[])\s*source\s} $code]} {
  error "handoff: the hand-off text of $sdc_file still calls the helper or sources a file"
}
if {[regexp {env\(} $code]} {
  error "handoff: the hand-off text of $sdc_file still reads the environment"
}
foreach variable [dict keys $variables] {
  if {[regexp [format {\$\{?%s\M} $variable] $code]} {
    error "handoff: \$$variable is used in $sdc_file in a way that is not written out"
  }
}

set sdc $views/$view_name.$mode.sdc
set out [open $sdc w]
set header "Written by flow/common/handoff_sdc.tcl from $sdc_file and $build/6_final.odb with its SPEF"
if {$dropped ne ""} {
  append header ", without $dropped"
}
append header ", for the speed grade with a core period of $period ps"
if {$period_reads} {
  append header ", written in as a number where the constraints read CORE_PERIOD"
}
puts $out [join [comment_lines "$header."] \n]
puts $out [join $kept \n]
close $out
puts "handoff: wrote $sdc"
