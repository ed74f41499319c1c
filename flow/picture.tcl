read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 $::env(PICTURE_PNG)
