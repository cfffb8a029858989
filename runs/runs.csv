run,stage,rtl,depth,logic_cells,std_area_um2,core_um,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
r01,synthesis,rtl of 18:08,8,108047,14981,,,,,,,,r01_first_synthesis.rst
r02,detailed placement,rtl of 18:30,8,108047,14981,206.5 x 206.8,57.5,-423,-747899,14.7 (ideal clocks),,,r02_first_placement.rst
r03,detailed placement,ae2c996,6,,,206.5 x 206.8,54,-24.7,-162,12.8 (ideal clocks),,,r03_second_placement.rst
