# ============================================================================
# scan_swap.tcl
# Replaces plain flops by ASAP7 SDFH scan flops
# ============================================================================

# The kit's scan insertion does not work on ASAP7, and odb cannot swap a
# master whose pins differ, so each DFFHQN is rebuilt as the SDFH of the
# same drive and flavour under the same name. Its scan enable joins the
# scan_en net at once, and its scan input is left for the stitcher.

proc scan_swap_excluded { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_swap { enable_port exclude_patterns } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if { $enable_net == "NULL" } {
    error "scan_swap: port $enable_port drives no net"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour] } {
      continue
    }
    set name [$inst getName]
    if { [scan_swap_excluded $name $exclude_patterns] } {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if { $scan_master == "NULL" } {
      error "scan_swap: no scan twin for $master_name"
    }

    # Connections of the plain flop
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    $scan setDoNotTouch $dont_touch
    incr swapped
  }

  utl::info FLW 901 "scan_swap: $swapped flops on scan, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "  kept off the chains: $name"
  }
  return $swapped
}
