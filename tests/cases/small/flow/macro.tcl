# SRAM at the right edge of the core, pins facing the logic
place_macro -macro_name sram -location {8.424 4.32} -orientation R0
