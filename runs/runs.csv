run,level,stage_reached,rtl,cells,cells_without_buffers,registers,std_cell_area_um2,utilization_pct,wns_clk_ns,tns_ns,hold_wns_ns,overflow,drc,layout_or_synthesis_s,record
first-synthesis,enc_part,synthesis,33ec03f,38772,35873,6341,613623,,,,,,,5,first-synthesis.rst
first-synthesis,enc_top,synthesis,33ec03f,11600,10548,2885,216631,,,,,,,3,first-synthesis.rst
first-placement,enc_part,placement,33ec03f,43310,,6341,731798,80.6,0.513,0.000,-0.642,0.099,,7,first-placement.rst
first-placement,enc_top,placement,33ec03f,13648,,2885,273042,33.3,1.234,0.000,0.295,0.099,,5,first-placement.rst
three-channels,enc_part,placement,6693e8d,32978,27092,4846,556997,63.9,0.335,0.000,-0.639,0.098,,6,three-channels.rst
three-channels,enc_top,placement,6693e8d,11736,9012,2461,233684,29.1,0.180,0.000,0.297,0.100,,5,three-channels.rst
