# Scan swap: every flop becomes its scan twin, with SCE on scan_en and SCD open until stitching,
# and every clock gate takes test_mode as its test enable

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# Swap by a new instance of the same name, since the scan twin has two pins more
set swapped 0
set already 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set cell [$inst getName]
    $inst rename "${cell}__plain"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $cell]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[string match sg13g2_sdf* $name]} {
    # A scan flop from synthesis joins the chains only if its scan pins are tied off
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && ![tied $enable]} {
      lappend other [$inst getName]
      continue
    }
    foreach pin {SCE SCD} {
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SCE] connect $scan_enable
    incr already
  } elseif {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match sg13g2_slgcp* $name]} {
    lappend other [$inst getName]
  }
}

# A tie cell whose net has no load left goes with its net
proc drop_unloaded_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Clock gates that synthesis inferred come with their test enable tied low. It goes
# to test_mode, which opens every gate in shift mode so that each flop behind one shifts.
set test_mode [[$block findBTerm test_mode] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL" || [tied $net]} {
    if {$net ne "NULL"} {
      $enable disconnect
      drop_unloaded_tie $net
    }
    $enable connect $test_mode
    incr opened
  }
}

puts "scan_swap: $swapped flops swapped, $already scan flops from synthesis joined, $opened clock gates opened by test_mode"
if {$other ne ""} {
  error "scan_swap: [llength $other] sequential cells can't join a chain, such as [lrange $other 0 4]"
}
