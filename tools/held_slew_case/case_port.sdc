set_case_analysis 0 [get_ports b_in]
