#!/usr/bin/env tclsh
# ============================================================================
# manifest.tcl: list of the hand-off views with corner, mode and commit
# ============================================================================

# usage: manifest.tcl VIEWS_DIR DESIGN
# Every file in the folder must have a kind below, or the manifest fails.
lassign $argv folder design

# commit, marked where the working tree differs from it
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} { append commit -dirty }

set kinds [list \
  "^${design}\\.gds\$"                      {gds "layout, cells merged"}          \
  "^${design}\\.def\$"                      {def "placed and routed layout"}      \
  "^${design}\\.lef\$"                      {lef "abstract"}                      \
  "^${design}\\.v\$"                        {netlist "routed"}                    \
  "^${design}_supply\\.v\$"                 {netlist "routed, supply pins"}       \
  "^${design}_(ss|tt|ff)\\.spef\$"          {spef "parasitics"}                   \
  "^${design}_(func|shift)_(ss|tt|ff)\\.lib\$" {liberty "timing model"}           \
  "^${design}_(func|shift)_(ss|tt|ff)\\.sdc\$" {sdc "constraints, stand-alone"}   \
  "^${design}_hold\\.rpt\$"                 {report "hold buffers by class"}      \
]

set rows {}
foreach path [lsort [glob -nocomplain -directory $folder -types f *]] {
  set name [file tail $path]
  if {$name eq "MANIFEST"} { continue }
  set found 0
  foreach {pattern kind} $kinds {
    if {![regexp $pattern $name]} { continue }
    set found 1
    set mode   all
    set corner all
    if {[regexp {_(func|shift)_} $name -> mode]} {}
    if {[regexp {_(ss|tt|ff)\.} $name -> corner]} {}
    lassign $kind type description
    set sha [lindex [exec sha256sum $path] 0]
    lappend rows [list $name $type $mode $corner [file size $path] $sha $description]
    break
  }
  if {!$found} {
    puts stderr "manifest: $name is no known view"
    exit 1
  }
}
if {[llength $rows] == 0} {
  puts stderr "manifest: $folder holds no views"
  exit 1
}

set channel [open [file join $folder MANIFEST] w]
puts $channel "# Hand-off views of $design, written by scripts/views/manifest.tcl"
puts $channel "# commit $commit"
puts $channel [format "%-24s %-8s %-6s %-6s %10s  %-64s  %s" file kind mode corner bytes sha256 contents]
foreach row $rows {
  lassign $row name type mode corner size sha description
  puts $channel [format "%-24s %-8s %-6s %-6s %10d  %-64s  %s" $name $type $mode $corner $size $sha $description]
}
close $channel
puts "manifest: [llength $rows] views, commit $commit"
