# Scan enable tree, built on the global placement: groups of at most eight pins, split by location

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set fanout 8

# Splits the loads across the longer side of their box, in proportion to the number
# of groups on each side, until each group fits
proc groups {loads fanout} {
  set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set cut [expr {[llength $sorted] * ($count / 2) / $count}]
  return [concat [groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [groups [lrange $sorted $cut end] $fanout]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend found [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

# The root is the port's net, or the net of its input buffer. Stitching kept the
# placer from buffering it, so its loads are the enable pins themselves.
set root [[$block findBTerm scan_en] getNet]
foreach load [loads $root] {
  set inst [[lindex $load 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [$root getITerms]] == 1} {
    $root setDoNotTouch 0
    set root [[$inst findITerm X] getNet]
  }
}
$root setDoNotTouch 0
set loads [loads $root]

# Levels of buffers from the leaves up, each at the middle of the pins it drives
set level 0
set count 0
while {[llength $loads] > $fanout} {
  incr level
  set upper {}
  foreach group [groups $loads $fanout] {
    # Instance and net take different names, since a SPEF name map that gives one
    # name to both loses the net's parasitics.
    incr count
    set inst [odb::dbInst_create $block $buffer "scan_enable_buffer_${level}_$count"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    set input [$inst findITerm A]
    lappend upper [list $input [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  set loads $upper
}
foreach load $loads {
  set iterm [lindex $load 0]
  if {[$iterm getNet] ne $root} {
    $iterm connect $root
  }
}

# The new buffers join the supply nets by the grid's rules
global_connect
puts "scan_enable_tree: $count buffers in $level levels"
