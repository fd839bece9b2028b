# SRAM at the right edge of the core, pins facing the logic
place_macro -macro_name sram -location {13.176 3.24} -orientation R0
