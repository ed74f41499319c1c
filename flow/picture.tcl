read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers everything at this scale, so it is left out. Cells are only
# drawn when they span a few pixels, hence the fine resolution; make scales it down.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
