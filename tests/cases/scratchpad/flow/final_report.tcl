# Clock tree pictures of the func scenes only
# The final report draws every clock of the func mode in every scene, and the test scenes have
# no clk_div2, which stops the stage with GUI-0074. The pictures come from the func scenes.
if {[info commands ::scratchpad_get_scenes] eq ""} {
    rename ::get_scenes ::scratchpad_get_scenes
    proc ::get_scenes {args} { return [::scratchpad_get_scenes -modes func {*}$args] }
}
