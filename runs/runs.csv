run,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01_pdn_channels,2026-12-21,1b11caa,floorplan (PDN-0179),,,,,,,
02_sram_liberty,2026-12-21,2276a0c+rtl,place resize (RSZ-0169),,,,,,,24611
03_first_placement,2026-12-21,2276a0c+rtl,detailed placement,-5.00,-801.99,,,,607606,35229
04_pin_registers,2026-12-21,f8c36e2,detailed placement,-5.60,-999.04,-0.66,,,613637,35125
05_not_timing_driven,2026-12-21,f8c36e2,detailed placement,-5.27,-848.43,-0.66,,,613521,35101
05_timing_driven,2026-12-21,f8c36e2,detailed placement,0.97,0.00,-0.72,,,589981,33490
06_ci_timing_driven,2026-12-21,2425022,detailed placement,0.97,0.00,-0.72,874,,589981,33490
07_ci_final,2026-12-21,53cf2be,detailed placement (global route checked),0.97,0.00,-0.71,452,,589493,33474
08_mouth_registers,2026-12-21,53cf2be+variant,detailed placement (global route checked),0.75,0.00,-0.72,1732,,589315,33431
