# Timing session on a routed or placed layout, one corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Reads the kit's views at one corner, the layout (LAYOUT_DB or LAYOUT_DEF), the
# mode's SDC with the tree built, and extracted parasitics (LAYOUT_SPEF) or an
# estimate (LAYOUT_PARASITICS: placement or global_routing).
proc load_layout {corner} {
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  set nldm $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The flow reads the first issue of each view; a later FF issue of SIMPLE_RVT stands beside it.
      read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
  }
  read_liberty $nldm/[setting HISTORY_MACRO fakeram_256x128].lib

  if {[setting LAYOUT_DB ""] ne ""} {
    read_db $::env(LAYOUT_DB)
  } elseif {[setting LAYOUT_DEF ""] ne ""} {
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
      asap7sc7p5t_28_SL_1x_220121a.lef [setting HISTORY_MACRO fakeram_256x128].lef] {
      read_lef $platform/lef/$lef
    }
    read_def $::env(LAYOUT_DEF)
  } else {
    error "name the layout in LAYOUT_DB or LAYOUT_DEF"
  }

  # The port budgets refer to the built tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc [setting LAYOUT_SDC constraints/func.sdc]
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  # Clock wires are estimated on the tree's layer, as in the flow's clock tree step.
  set_wire_rc -clock -layer M5
  if {[setting LAYOUT_SPEF ""] ne ""} {
    read_spef $::env(LAYOUT_SPEF)
  } else {
    estimate_parasitics -[setting LAYOUT_PARASITICS placement]
  }
}

# Clock pins of the history macros, grouped by slice (macro_s0 to macro_s3)
proc macro_clock_groups {} {
  set groups {}
  foreach cell [get_cells -filter "ref_name == [setting HISTORY_MACRO fakeram_256x128]"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      if {![regexp {u_ram_s(\d+)_[rp]\d+} [get_full_name $pin] -> slice]} {
        error "macro [get_full_name $cell] is not named by slice and row"
      }
      dict lappend groups macro_s$slice $pin
    }
  }
  return $groups
}
