run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
part-unit-288090a,288090a,cwd_cancel_unit,synthesis,,,,,,311727,,part-288090a.rst
part-synth-288090a,288090a,cwd_part,synthesis,,,,,,1002572,,part-288090a.rst
part-place-288090a,288090a,cwd_part,placement,0.000,0.000,-0.452,0,,1136635,64,part-288090a.rst
chip-synth-667e75e,667e75e,cwd_chip,synthesis,,,,,,283692,,chip-667e75e.rst
chip-place-667e75e,667e75e,cwd_chip,placement,0.000,0.000,-0.451,,,356922,89,chip-667e75e.rst
part-unit-a980b17,a980b17,cwd_cancel_unit,synthesis,,,,,,282172,,part-a980b17.rst
part-synth-a980b17,a980b17,cwd_part,synthesis,,,,,,884570,,part-a980b17.rst
part-place-a980b17,a980b17,cwd_part,placement,0.000,0.000,-0.467,0,,997558,64,part-a980b17.rst
part-stitch-a980b17,a980b17,cwd_part,scan stitch,0.000,0.000,-0.466,0,,997855,64,part-a980b17.rst
part-synth-a980b17-one-unit,a980b17 with CANCEL_UNITS 1,cwd_part,synthesis,,,,,,588850,,part-a980b17-one-unit.rst
part-stitch-a980b17-one-unit,a980b17 with CANCEL_UNITS 1,cwd_part,scan stitch,0.000,0.000,-0.473,0,,672103,64,part-a980b17-one-unit.rst
