# picture of the routed block for the documents, supplies hidden
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.35 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
