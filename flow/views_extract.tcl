# ============================================================================
# views_extract.tcl: nominal extraction of the routed block from its DEF
# ============================================================================

# Run by the open layout tool from the DEF, with the kit's extraction rules
# and the technology LEF's via resistances, as sign-off extracts; each
# corner's SPEF is this one with its capacitance scaled (spef_scale.py).
set tech_lef $::env(TECH_LEF)
read_lef $tech_lef
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Via resistance of every cut layer as the technology LEF gives it
set handle [open $tech_lef]
set text [read $handle]
close $handle
set layer ""
set type ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER      { set layer [lindex $words 1]; set type "" }
    TYPE       { set type [string trimright [lindex $words 1] ";"] }
    RESISTANCE {
      if {$type eq "CUT" && [string is double -strict [lindex $words 1]]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
        puts "views: via resistance of $layer [lindex $words 1] ohm"
      }
    }
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
