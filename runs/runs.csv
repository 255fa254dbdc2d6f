run,level,stage_reached,rtl,cells,cells_without_buffers,registers,std_cell_area_um2,utilization_pct,wns_clk_ns,tns_ns,hold_wns_ns,overflow,drc,layout_or_synthesis_s,record
first-synthesis,enc_part,synthesis,33ec03f,38772,35873,6341,613623,,,,,,,5,first-synthesis.rst
first-synthesis,enc_top,synthesis,33ec03f,11600,10548,2885,216631,,,,,,,3,first-synthesis.rst
first-placement,enc_part,placement,33ec03f,43310,,6341,731798,80.6,0.513,0.000,-0.642,0.099,,7,first-placement.rst
first-placement,enc_top,placement,33ec03f,13648,,2885,273042,33.3,1.234,0.000,0.295,0.099,,5,first-placement.rst
three-channels,enc_part,placement,6693e8d,32978,27092,4846,556997,63.9,0.335,0.000,-0.639,0.098,,6,three-channels.rst
three-channels,enc_top,placement,6693e8d,11736,9012,2461,233684,29.1,0.180,0.000,0.297,0.100,,5,three-channels.rst
routed,enc_part,placement,6693e8d,32874,,4846,556106,64.4,0.518,0.000,-0.639,0.099,,5,routed.rst
routed,enc_part,scan,6693e8d,32973,,4846,556910,64.5,0.518,0.000,-0.655,,,1,routed.rst
routed,enc_part,clock tree,6693e8d,33764,,4846,569953,65.5,0.514,0.000,-0.626,,,5,routed.rst
routed,enc_part,repair,6693e8d,33796,,4846,572615,65.7,0.514,0.000,0.028,,,6,routed.rst
routed,enc_part,global route,6693e8d,34088,,4846,574711,65.8,0.528,0.000,0.038,0,,8,routed.rst
routed,enc_part,detailed route,6693e8d,34088,,4846,574711,65.8,0.526,0.000,0.065,0,0,5,routed.rst
routed,enc_part,eco,6693e8d,34100,,4846,574802,65.8,0.526,0.000,0.076,0,0,7,routed.rst
routed,enc_part,final,6693e8d,34100,,4846,574802,65.8,0.526,0.000,0.076,0,0,3,routed.rst
routed,enc_top,placement,6693e8d,12000,,2461,236319,47.7,0.273,0.000,0.286,0.099,,2,routed.rst
routed,enc_top,scan,6693e8d,12154,,2461,237703,48.0,0.142,0.000,0.289,,,1,routed.rst
routed,enc_top,clock tree,6693e8d,12559,,2461,243780,49.2,-0.841,-3.392,0.044,,,1,routed.rst
routed,enc_top,repair,6693e8d,12594,,2461,241992,48.8,1.010,0.000,0.048,,,6,routed.rst
routed,enc_top,global route,6693e8d,15886,,2461,263802,53.2,0.254,0.000,0.120,0,,8,routed.rst
routed,enc_top,detailed route,6693e8d,15891,,2461,263829,53.2,-0.635,-5.970,0.128,0,0,5,routed.rst
routed,enc_top,eco,6693e8d,15894,,2461,263905,53.2,0.095,0.000,0.125,0,0,6,routed.rst
routed,enc_top,final,6693e8d,15894,,2461,263905,53.2,0.095,0.000,0.125,0,0,2,routed.rst
signoff-margins,enc_part,placement,6693e8d,32874,,4846,556106,64.4,0.518,0.000,-0.639,0.099,,5,signoff-margins.rst
signoff-margins,enc_part,scan,6693e8d,32973,,4846,556910,64.5,0.518,0.000,-0.655,,,1,signoff-margins.rst
signoff-margins,enc_part,clock tree,6693e8d,33764,,4846,569953,65.5,0.514,0.000,-0.626,,,7,signoff-margins.rst
signoff-margins,enc_part,repair,6693e8d,33792,,4846,572632,65.7,0.514,0.000,0.028,,,6,signoff-margins.rst
signoff-margins,enc_part,global route,6693e8d,34101,,4846,574909,65.9,0.528,0.000,0.021,0,,8,signoff-margins.rst
signoff-margins,enc_part,detailed route,6693e8d,34101,,4846,574909,65.9,0.525,0.000,0.029,0,0,4,signoff-margins.rst
signoff-margins,enc_part,eco,6693e8d,34115,,4846,575005,65.9,0.525,0.000,0.075,0,0,10,signoff-margins.rst
signoff-margins,enc_part,final,6693e8d,34115,,4846,575005,65.9,0.525,0.000,0.075,0,0,4,signoff-margins.rst
signoff-margins,enc_top,placement,6693e8d,12011,,2461,236061,47.6,-0.795,-0.795,0.301,0.100,,3,signoff-margins.rst
signoff-margins,enc_top,scan,6693e8d,12101,,2461,236832,47.8,-0.003,-0.003,0.301,,,0,signoff-margins.rst
signoff-margins,enc_top,clock tree,6693e8d,12535,,2461,243359,49.1,-0.356,-3.635,0.117,,,2,signoff-margins.rst
signoff-margins,enc_top,repair,6693e8d,12715,,2461,243444,49.1,1.469,0.000,0.059,,,6,signoff-margins.rst
signoff-margins,enc_top,global route,6693e8d,15847,,2461,264625,53.4,0.952,0.000,0.112,0,,9,signoff-margins.rst
signoff-margins,enc_top,detailed route,6693e8d,15851,,2461,264647,53.4,0.025,0.000,0.109,0,0,5,signoff-margins.rst
signoff-margins,enc_top,eco,6693e8d,15855,,2461,264761,53.4,0.719,0.000,0.107,0,0,8,signoff-margins.rst
signoff-margins,enc_top,final,6693e8d,15855,,2461,264761,53.4,0.719,0.000,0.107,0,0,2,signoff-margins.rst
leaf-order,enc_part,final,6693e8d,34005,,4846,574107,65.8,0.467,0.000,0.050,0,0,35,leaf-order.rst
leaf-order,enc_top,final,6693e8d,15992,,2461,268437,54.2,0.457,0.000,0.115,0,0,40,leaf-order.rst
fixed-sinks,enc_part,placement,c6a70ca,33031,,4847,557574,64.3,0.518,0.000,-0.639,0.099,,4,fixed-sinks.rst
fixed-sinks,enc_part,scan,c6a70ca,33107,,4847,558200,64.4,0.518,0.000,-0.655,,,0,fixed-sinks.rst
fixed-sinks,enc_part,clock tree,c6a70ca,33966,,4847,572171,65.4,0.448,0.000,-0.699,,,8,fixed-sinks.rst
fixed-sinks,enc_part,repair,c6a70ca,33916,,4847,574212,65.6,0.448,0.000,0.005,,,5,fixed-sinks.rst
fixed-sinks,enc_part,global route,c6a70ca,34252,,4847,576661,65.7,0.445,0.000,0.076,0,,7,fixed-sinks.rst
fixed-sinks,enc_part,detailed route,c6a70ca,34252,,4847,576661,65.7,0.436,0.000,0.077,0,0,4,fixed-sinks.rst
fixed-sinks,enc_part,eco,c6a70ca,34252,,4847,576661,65.7,0.436,0.000,0.065,0,0,7,fixed-sinks.rst
fixed-sinks,enc_part,final,c6a70ca,34252,,4847,576661,65.7,0.436,0.000,0.065,0,0,2,fixed-sinks.rst
fixed-sinks,enc_top,placement,c6a70ca,11946,,2461,235946,47.4,0.501,0.000,0.290,0.099,,2,fixed-sinks.rst
fixed-sinks,enc_top,scan,c6a70ca,12060,,2461,236968,47.6,0.091,0.000,0.289,,,0,fixed-sinks.rst
fixed-sinks,enc_top,clock tree,c6a70ca,12718,,2461,243674,49.0,-0.646,-7.318,-0.057,,,1,fixed-sinks.rst
fixed-sinks,enc_top,repair,c6a70ca,13131,,2461,245746,49.4,1.596,0.000,0.057,,,3,fixed-sinks.rst
fixed-sinks,enc_top,global route,c6a70ca,16363,,2461,267537,53.8,0.076,0.000,0.113,0,,8,fixed-sinks.rst
fixed-sinks,enc_top,detailed route,c6a70ca,16372,,2461,267586,53.8,-0.349,-0.349,0.095,0,0,10,fixed-sinks.rst
fixed-sinks,enc_top,eco,c6a70ca,16402,,2461,267978,53.9,0.716,0.000,0.117,0,0,6,fixed-sinks.rst
fixed-sinks,enc_top,final,c6a70ca,16402,,2461,267978,53.9,0.716,0.000,0.117,0,0,1,fixed-sinks.rst
release-3,enc_part,final,c6a70ca,34252,,4847,576661,65.7,0.436,0.000,0.065,0,0,2,release-3.rst
release-3,enc_top,final,c6a70ca,16402,,2461,267978,53.9,0.716,0.000,0.117,0,0,1,release-3.rst
pin-order,enc_top,final,c6a70ca,16404,,2461,267406,53.8,0.729,0.000,0.104,0,0,1,pin-order.rst
closure,enc_part,placement,5faf635,33016,,4847,553557,,0.518,0.000,-0.651,,,,closure.rst
closure,enc_part,scan,5faf635,33072,,4847,553998,,0.519,0.000,-0.664,,,,closure.rst
closure,enc_part,clock tree,5faf635,33909,,4847,566301,,0.396,0.000,-0.724,,,,closure.rst
closure,enc_part,repair,5faf635,33942,,4847,568624,,0.394,0.000,0.061,,,,closure.rst
closure,enc_part,global route,5faf635,34169,,4847,570458,,0.362,0.000,0.089,,,,closure.rst
closure,enc_part,detailed route,5faf635,34169,,4847,570458,,0.395,0.000,0.066,,0,,closure.rst
closure,enc_part,eco,5faf635,34374,,4847,571950,,0.395,0.000,0.119,,0,,closure.rst
closure,enc_part,final,5faf635,34374,,4847,571950,,0.395,0.000,0.119,,0,,closure.rst
closure,enc_top,placement,5faf635,11973,,2461,236395,,0.878,0.000,0.412,,,,closure.rst
closure,enc_top,scan,5faf635,12029,,2461,236977,,0.727,0.000,0.410,,,,closure.rst
closure,enc_top,clock tree,5faf635,12731,,2461,245425,,0.541,0.000,0.229,,,,closure.rst
closure,enc_top,repair,5faf635,13447,,2461,249473,,1.336,0.000,0.090,,,,closure.rst
closure,enc_top,global route,5faf635,14677,,2461,258167,,1.029,0.000,0.112,,,,closure.rst
closure,enc_top,detailed route,5faf635,14677,,2461,258167,,0.778,0.000,0.088,,0,,closure.rst
closure,enc_top,eco,5faf635,14677,,2461,258167,,0.778,0.000,0.088,,0,,closure.rst
closure,enc_top,final,5faf635,14677,,2461,258167,,0.778,0.000,0.088,,0,,closure.rst
release-1.0,enc_part,final,9e454ea,34374,,4847,571950,,0.395,0.000,0.119,,0,,release-1.0.rst
release-1.0,enc_top,final,9e454ea,14677,,2461,258167,,0.778,0.000,0.088,,0,,release-1.0.rst
record-1.1,enc_part,change global route,b7d89e0,37431,,4847,600929,,-0.004,-0.004,0.117,,,,release-1.1.rst
record-1.1,enc_part,change detailed route,b7d89e0,37455,,4847,601352,,0.192,0.000,0.112,,0,,release-1.1.rst
record-1.1,enc_part,final,b7d89e0,37455,,4847,601352,,0.192,0.000,0.112,,0,,release-1.1.rst
record-1.1,enc_top,final,b7d89e0,14677,,2461,258167,,0.778,0.000,0.088,,0,,release-1.1.rst
release-1.1,enc_part,change global route,a66ba35,37431,,4847,600929,,-0.004,-0.004,0.117,,,,release-1.1.rst
release-1.1,enc_part,change detailed route,a66ba35,37455,,4847,601352,,0.192,0.000,0.112,,0,,release-1.1.rst
release-1.1,enc_part,final,a66ba35,37455,,4847,601352,,0.192,0.000,0.112,,0,,release-1.1.rst
release-1.1,enc_top,final,a66ba35,14677,,2461,258167,,0.778,0.000,0.088,,0,,release-1.1.rst
trial-16,enc_part,synthesis,b3f4cd8,41219,38135,6256,636022,,,,,,,5,trial-placement-16.rst
trial-16,enc_top,synthesis,b3f4cd8,11597,10515,2885,216777,,,,,,,1,trial-placement-16.rst
trial-16,enc_part,placement,b3f4cd8,46037,,6256,750242,75.0,0.278,0.000,-0.653,0.099,,5,trial-placement-16.rst
trial-16,enc_part,scan,b3f4cd8,46113,,6256,750840,75.0,0.309,0.000,-0.669,,,1,trial-placement-16.rst
trial-16,enc_part,clock tree,b3f4cd8,47085,,6256,766457,76.1,0.252,0.000,-0.748,,,6,trial-placement-16.rst
trial-16,enc_part,repair,b3f4cd8,47541,,6256,772243,76.5,0.248,0.000,0.061,,,9,trial-placement-16.rst
trial-16,enc_part,global route,b3f4cd8,47713,,6256,773276,76.6,0.403,0.000,0.090,0,,10,trial-placement-16.rst
trial-16,enc_part,detailed route,b3f4cd8,47713,,6256,773276,76.6,0.387,0.000,0.065,,0,7,trial-placement-16.rst
trial-16,enc_part,eco,b3f4cd8,47942,,6256,774912,76.7,0.387,0.000,0.114,,0,23,trial-placement-16.rst
trial-16,enc_part,final,b3f4cd8,47942,,6256,774912,76.7,0.387,0.000,0.114,,0,8,trial-placement-16.rst
trial-16,enc_top,placement,b3f4cd8,13863,,2885,275003,53.0,-0.455,-0.840,0.411,0.099,,3,trial-placement-16.rst
trial-16,enc_top,scan,b3f4cd8,13938,,2885,275803,53.1,-0.602,-1.539,0.407,,,1,trial-placement-16.rst
trial-16,enc_top,clock tree,b3f4cd8,14442,,2885,284017,54.7,-0.657,-2.761,0.245,,,1,trial-placement-16.rst
trial-16,enc_top,repair,b3f4cd8,15131,,2885,288348,55.5,1.111,0.000,0.090,,,5,trial-placement-16.rst
trial-16,enc_top,global route,b3f4cd8,16844,,2885,300971,59.4,0.857,0.000,0.103,0,,7,trial-placement-16.rst
trial-16,enc_top,detailed route,b3f4cd8,16844,,2885,300971,59.4,0.510,0.000,0.065,,0,4,trial-placement-16.rst
trial-16,enc_top,eco,b3f4cd8,16916,,2885,301504,59.5,0.510,0.000,0.144,,0,12,trial-placement-16.rst
trial-16,enc_top,final,b3f4cd8,16916,,2885,301504,59.5,0.510,0.000,0.144,,0,4,trial-placement-16.rst
trial-16b,enc_part,placement,3084c5b,45845,,6256,748384,74.9,0.520,0.000,-0.651,,,,trial-placement-16.rst
trial-16b,enc_part,scan,3084c5b,45902,,6256,748866,,0.520,0.000,-0.669,,,,trial-placement-16.rst
trial-16b,enc_part,clock tree,3084c5b,47064,,6256,765140,,0.412,0.000,-0.710,,,,trial-placement-16.rst
trial-16b,enc_part,repair,3084c5b,46916,,6256,766905,,0.407,0.000,0.062,,,,trial-placement-16.rst
trial-16b,enc_part,global route,3084c5b,47797,,6256,773428,,0.363,0.000,0.090,0,,,trial-placement-16.rst
trial-16b,enc_part,detailed route,3084c5b,47797,,6256,773428,,0.069,0.000,0.072,,0,,trial-placement-16.rst
trial-16b,enc_part,eco,3084c5b,48042,,6256,775259,,0.304,0.000,0.120,,0,,trial-placement-16.rst
trial-16b,enc_part,final,3084c5b,48042,,6256,775259,76.5,0.304,0.000,0.120,,0,,trial-placement-16.rst
trial-16b,enc_top,placement,3084c5b,13803,,2885,274744,,0.012,0.000,0.414,,,,trial-placement-16.rst
trial-16b,enc_top,scan,3084c5b,13884,,2885,275535,,-0.651,-5.627,0.411,,,,trial-placement-16.rst
trial-16b,enc_top,clock tree,3084c5b,14387,,2885,283672,,-0.926,-7.594,0.223,,,,trial-placement-16.rst
trial-16b,enc_top,repair,3084c5b,15269,,2885,288432,,1.133,0.000,0.071,,,,trial-placement-16.rst
trial-16b,enc_top,global route,3084c5b,16919,,2885,300515,,0.809,0.000,0.126,0,,,trial-placement-16.rst
trial-16b,enc_top,detailed route,3084c5b,16919,,2885,300515,,0.718,0.000,0.121,,0,,trial-placement-16.rst
trial-16b,enc_top,eco,3084c5b,16919,,2885,300515,,0.718,0.000,0.121,,0,,trial-placement-16.rst
trial-16b,enc_top,final,3084c5b,16919,,2885,300515,57.2,0.718,0.000,0.121,,0,,trial-placement-16.rst
outline-16,enc_part,placement,6453f8e,45343,,6256,750385,71.8,0.182,0.000,-0.657,,,,outline-16.rst
outline-16,enc_part,final,6453f8e,47318,,6256,776064,73.4,0.251,0.000,0.120,0,0,,outline-16.rst
outline-16,enc_top,placement,6453f8e,13848,,2885,276126,,0.499,0.000,0.294,,,,outline-16.rst
outline-16,enc_top,final,6453f8e,18051,,2885,309072,73.3,0.583,0.000,0.133,0,0,,outline-16.rst
outline-16b,enc_part,final,8510008,,,6256,771612,73.1,0.382,0.000,0.115,0,0,,outline-16.rst
outline-16b,enc_top,final,8510008,,,2885,311590,,0.162,0.000,0.136,0,0,,outline-16.rst
set-16,enc_part,final,8510008,,,5864,647842,65.1,0.233,0.000,0.110,0,0,,recovery-candidates.rst
recovery-16,enc_part,final,3fe6998,34394,,5864,643849,64.8,0.266,0.000,0.108,0,0,,first-pass-2.0.rst
recovery-16,enc_top,final,3fe6998,18025,,2885,308842,,0.294,0.000,0.131,0,0,,first-pass-2.0.rst
recovery-M1,enc_part,synthesis,3411218,37210,,6256,603117,,,,,,,,recovery-rtl.rst
recovery-C1,enc_part,synthesis,6733b05,37091,,6092,595012,,,,,,,,recovery-rtl.rst
recovery-C2,enc_part,synthesis,30c288d,35855,,6092,586530,,,,,,,,recovery-rtl.rst
recovery-S1,enc_part,synthesis,d3b5236,34096,,6092,572900,,,,,,,,recovery-rtl.rst
recovery-F1,enc_part,synthesis,4db481c,32288,,6092,558783,,,,,,,,recovery-rtl.rst
recovery-R1,enc_part,synthesis,781fd5c,32140,,6060,555621,,,,,,,,recovery-rtl.rst
recovery-P1,enc_part,synthesis,0d6f010,32007,,6028,552777,,,,,,,,recovery-rtl.rst
recovery-L1,enc_part,synthesis,7523830,31685,,6060,550912,,,,,,,,recovery-rtl.rst
recovery-F2,enc_part,synthesis,72e5b69,31449,,5868,541823,,,,,,,,recovery-rtl.rst
recovery-M2,enc_part,synthesis,9c45170,30626,,5820,530577,,,,,,,,recovery-rtl.rst
recovery-M3,enc_part,synthesis,72670e0,29041,,5864,511852,,,,,,,,recovery-rtl.rst
recovery-G1,enc_part,synthesis,3fe6998,28801,,5864,510095,,,,,,,,recovery-rtl.rst
recovery-16b,enc_top,final,01a43d5,18295,,2885,310021,,0.407,0.000,0.014,0,0,,first-pass-2.0.rst
closure-1,enc_part,final,f2b0812,34367,,5864,644894,64.9,0.502,0.000,0.111,0,0,,closure-2.0.rst
closure-1,enc_top,final,f2b0812,,,2885,,,0.482,0.000,0.123,0,0,,closure-2.0.rst
closure-2,enc_part,final,c18bf8b,34367,,5864,644894,64.9,0.502,0.000,0.111,0,0,,closure-2.0.rst
closure-2,enc_top,final,c18bf8b,18202,,2885,309903,,0.433,0.000,0.118,0,0,,closure-2.0.rst
repair-1,enc_part,final,408c402,34748,,5978,654441,65.5,0.521,0.000,0.087,0,0,,repairs-2.0.rst
repair-1,enc_top,final,ece338a,18360,,2885,311217,,0.728,0.000,0.118,0,0,,repairs-2.0.rst
