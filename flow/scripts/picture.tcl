# Pictures of a layout

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 2400 $::env(FLOW_OUT)/chip.png

# The small picture leaves out the wires below the top metals, which would only blur it.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 480 {*}$hidden $::env(FLOW_OUT)/chip_small.png

# The cells alone, with every layer hidden, to show where the placer put the logic
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 900 {*}$hidden $::env(FLOW_OUT)/cells.png
