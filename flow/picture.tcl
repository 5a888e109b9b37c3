# ============================================================================
# picture.tcl: layout picture of a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins only: supply straps would hide the rows.
set hidden {}
foreach layer {Metal1 Metal2 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1000 {*}$hidden \
  -display_option {"Misc/Instances/Names" false} \
  -display_option {"Nets/Power" false} \
  -display_option {"Nets/Ground" false} \
  $::env(IMAGE_FILE)
