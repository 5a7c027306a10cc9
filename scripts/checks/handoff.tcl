source flow/common/stage.tcl
source flow/gongga_mcl/setup.tcl

set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set slice_folder $::env(CHECK_SLICE_VIEWS)
set top_folder $::env(CHECK_TOP_VIEWS)
set period $::env(CHECK_PERIOD)
set suffix $::env(CHECK_SUFFIX)
set top_name gongga_mcl
if {[info exists ::env(CHECK_TOP_NAME)]} {
  set top_name $::env(CHECK_TOP_NAME)
}

# VIEWS
# The grades share every view but the SDCs, whose names carry the grade's suffix. A revision's top views carry
# its own file name, and the design inside them is still gongga_mcl.
set slice_views [dict create lef mcl_slice.lef gds mcl_slice.gds netlist mcl_slice.v parasitics mcl_slice.spef \
  slow mcl_slice_slow.lib fast mcl_slice_fast.lib typical mcl_slice_typical.lib \
  func mcl_slice$suffix.func.sdc shift mcl_slice$suffix.shift.sdc]
set top_views [dict create gds $top_name.gds netlist $top_name.v parasitics $top_name.spef \
  func $top_name$suffix.func.sdc shift $top_name$suffix.shift.sdc]
dict for {key file} $slice_views {
  dict set slice_views $key $slice_folder/$file
}
dict for {key file} $top_views {
  dict set top_views $key $top_folder/$file
}

foreach path [concat [dict values $slice_views] [dict values $top_views]] {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: missing view $path"
  }
}

# A hand-off SDC must read with the kit and the views alone.
foreach views [list $slice_views $top_views] {
  foreach path [dict values [dict filter $views key func shift]] {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*$|\[\s*source\s.*$} $text line]} {
      error "handoff: $path sources a file: [string trim $line]"
    }
    if {[regexp -line {^[^#]*env\(.*$} $text line]} {
      error "handoff: $path reads the environment: [string trim $line]"
    }
  }
}

# Every step that reads a view keeps its messages, to be searched for names that match nothing.
set messages ""
proc read_view {args} {
  tee -variable text $args
  append ::messages $text
}

# KIT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $kit/lef/$master.lef
}
foreach library [liberty_files [dict get {slow SS fast FF typical TT} $corner]] {
  read_liberty $library
}
foreach master $sram_masters {
  read_liberty $kit/lib/NLDM/$master.lib
}

# SESSIONS
# top: the slice as its abstract and its timing view of the corner. flat: the slice as its netlist, with its
# parasitics read into every instance. slice: the slice by itself, against its own SDC.
switch $session {
  top {
    read_view read_lef [dict get $slice_views lef]
    read_view read_liberty [dict get $slice_views $corner]
    read_view read_verilog [dict get $top_views netlist]
    read_view link_design gongga_mcl
    read_view read_spef [dict get $top_views parasitics]
    set sdc [dict get $top_views $mode]
  }
  flat {
    read_view read_verilog [dict get $slice_views netlist]
    read_view read_verilog [dict get $top_views netlist]
    read_view link_design -hier gongga_mcl
    read_view read_spef [dict get $top_views parasitics]
    foreach slice {0 1 2 3 4 5 6 7} {
      read_view read_spef -path u_slice$slice [dict get $slice_views parasitics]
    }
    set sdc [dict get $top_views $mode]
  }
  slice {
    read_view read_verilog [dict get $slice_views netlist]
    read_view link_design mcl_slice
    read_view read_spef [dict get $slice_views parasitics]
    set sdc [dict get $slice_views $mode]
  }
  default {
    error "handoff: no session $session"
  }
}
read_view read_sdc $sdc

# GRADE
# Only the functional mode runs core_clk at the grade's period.
set clock_period [format %.0f [get_property [get_clocks core_clk] period]]
if {$mode eq "func" && $clock_period != $period} {
  error "handoff: $sdc sets core_clk to $clock_period ps, not to the grade's $period ps"
}

# VERDICT
set unmatched_words {STA-036\d|not found|not connected|no such|unknown|black ?box|matches nothing}
set unmatched [regexp -all -inline -line "^.*(?:$unmatched_words).*\$" $messages]
if {[llength $unmatched]} {
  puts [join [lsort -unique $unmatched] \n]
  error "handoff: names that match nothing in the $session session at $corner with $sdc, listed above"
}
puts "handoff: $session session at $corner with $sdc (core_clk $clock_period ps) reads with every name matched"
