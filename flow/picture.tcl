# Picture of a stage's layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M8 and M9 straps cover the whole core, so they are hidden to show the cells under them
save_image -resolution 0.3 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/V7 false} \
  $::env(PICTURE)
