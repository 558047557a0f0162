# Scan swap: every flop becomes its scan twin, with SCE on scan_en and SCD open until stitching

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

puts "scan_swap: $swapped flops swapped, $already scan flops from synthesis joined"
if {$other ne ""} {
  error "scan_swap: [llength $other] sequential cells can't join a chain, such as [lrange $other 0 4]"
}
