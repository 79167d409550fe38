# ============================================================================
# board.sdc : drivers and loads on every pad
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# 10 pF board load, in the library's unit
set_load 10.0 [all_outputs]
