source [file join [file dirname [info script]] hualien_lex_func.sdc]

# idle stream
# bist runs at wafer sort with no dma traffic, and the controller starts only on an empty data path
set_case_analysis 0 [get_ports s_axis_tvalid]
